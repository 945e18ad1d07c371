Tests of release 1.2: framing at a slip and acquisition
=======================================================

Release 1.2 changes the framing at a slip and the verify step of
acquisition. The tests below were written from the specification before
that RTL, and each was run on release 1.1's RTL (tag v1.1), where each must
fail. The results on the new RTL are added once it is merged.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 42 26 14

   * - Test
     - What it checks
     - Release 1.1's RTL
     - Release 1.2's RTL
   * - ``+test=doppler`` (tightened)
     - No wrap of a lane has more symbols framed a slot off or erased than
       the bound, ``WRAP_FRAMING_BOUND``, and the sum over the run stays
       within the bound times the wraps. Every other check of the run stays.
     - FAIL, 180 symbols off near 128 wraps, up to 5 at one wrap
     - not run yet
   * - ``+test=random_acquisition``
     - Sixteen acquisitions on random data at planned offsets, 0 and 19
       among them each time. ``LANE_OFFSET`` at every entry into TRACK, the
       time to TRACK against the table and the bound, and no loss.
     - FAIL on the bench entry (seed 2), offset 0 for 19 and three
       acquisitions over the bound
     - not run yet
   * - ``make random-acquisition``
     - The same test for seeds 1 to 20, four at a time.
     - FAIL, 7 of 20 seeds
     - not run yet
   * - ``make acquisition-unit``
     - 4,000 acquisitions of ``slot_sync`` alone from seed 1, each from a
       reset, counted against the true offset and the bound.
     - FAIL, 5 at a wrong offset, 36 over the bound
     - not run yet

Lines printed on release 1.1's RTL
----------------------------------

The Doppler run, from the bench of ``make bench`` (run
``test=doppler,then=full_pair``)::

   119823700 doppler: 180 symbols off by a slot near 128 wraps
   119823700 ERROR: too many symbols off near the slips
   119823700 ERROR: lane 0: 46 symbols off by a slot or erased at 26 of 32 wraps, 5 at the wrap of symbol 13339, the bound is 0 a wrap

The random acquisition run, from the same bench (run
``test=acceptance,seed=2,then=random_acquisition``)::

   554703700 ERROR: acquisition 6: lane 1 tracking 21.40 to 21.84 us after the enable in 1 entries, 4 to 7 dwells allow 10.24 to 20.12 us
   574343700 ERROR: acquisition 7: lane 2 entered TRACK at offset 0 after 10.96 us, the symbols start at offset 19
   912983700 random_acquisition: 64 acquisitions, 1 at a wrong offset, 3 outside the bound, dwells beyond the table: 0:61 4:2 5:1

From ``make random-acquisition``::

   random_acquisition: seed 1 FAIL (dwell 64, marker period 760, engines 9, acquisition bound 7 dwells) 64 acquisitions, 2 at a wrong offset, 2 outside the bound, dwells beyond the table: 0:62 5:2
   random_acquisition:   100503700 ERROR: acquisition 3: lane 2 entered TRACK at offset 18 after 10.96 us, the symbols start at offset 19
   random_acquisition: 13 passed, 7 failed

The failing seeds are 1, 2, 3, 5, 10, 11 and 15, all at a dwell of 64
symbols. From ``make acquisition-unit``::

   78391291000 ERROR: acquisition 3993: TRACK at offset 0, the symbols start at offset 19 (10 engines, dwell 64)
   acquisition: 5 at a wrong offset, 36 over the bound, 0 before the table
   acquisition: 3964 passed, 36 failed

The wrong offsets are one slot off either way (18 for 19 twice, 0 for 19,
8 for 9 and 11 for 12). Offset 0 for a true 19 is the tie that goes to the lower offset
when data slot 0 stays empty for a dwell. The acquisitions over the bound
are verify rejections, which cost a search pass and the failed verify
dwell on top of the table.

Acquisition times on release 1.1's RTL
--------------------------------------

``make acquisition-unit`` counts the whole dwells that each acquisition
took beyond the table.

=========  ============  =====================================
Dwell      Acquisitions  Dwells beyond the table (count)
=========  ============  =====================================
64         1,316         0 (1,289), 3 to 10 (27)
80         672           0 (665), 3 to 7 (7)
96         692           0 (690), 4 (2)
128        674           0 (674)
192        646           0 (646)
=========  ============  =====================================

Of the 4,000 acquisitions, 1,100 were at offset 0 and 1,096 at 19.

Bounds taken as placeholders
----------------------------

Two figures of the specification were not yet written when these tests
were run, and the tests hold these values until they are:

* ``WRAP_FRAMING_BOUND`` in ``tb/ppmrx_tb.sv`` is 0 symbols framed a slot off
  or erased at one transmitter wrap, the aim for the framing at a slip.
* ``acquisition_bound_dwells`` in ``tb/ppmrx_model.sv``, which both
  acquisition tests use, is the table's ``ceil(20/n) + 1`` dwells plus one
  search pass of ``ceil(20/n)`` dwells, the allowance of release 1.1's
  specification for a failed pass. It does not yet count a verify rejection
  (``ceil(20/n) + 1`` dwells) or the extra verify dwell of release 1.2.

On top of the bound, each acquisition is allowed 200 ns a dwell and 800 ns
for the register port and the pipeline, as the acquisition-time check of
release 1.1 allows.

The bench
---------

``make bench`` on release 1.1's RTL with these tests ran 18 of 20 bench
items to a pass. The two that fail are the tightened Doppler run and the
run that carries the random acquisition test::

   FAIL  bench        18 of 20 items passed, 71 s
   ERROR coverage     1 of 2 items passed, 74 s
   ERROR mutants      0 of 1 items passed, 95 s

Coverage and mutants were not measured, because the sign-off command
measures them only when every run passes. The bench still has twelve runs
and every seed of release 1.1, and the random acquisition test runs after
``+test=acceptance +seed=2`` through ``+then``.

Not yet run
-----------

None of the tests has run on the new RTL, and the two placeholders above
still wait for the specification's figures. The unit bench has no case in
``tests/cases/``. Its bad input is release 1.1's ``slot_sync``, which fails
it above.
