Tests of release 1.2: framing at a slip and acquisition
=======================================================

Release 1.2 changes the framing at a slip and the verify step of
acquisition. The tests below were written from the specification before
that RTL, and each was run on release 1.1's RTL (tag v1.1), where each must
fail, and then on each RTL change.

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
     - PASS on 5efc906, 0 symbols off at 128 wraps
   * - ``+test=random_acquisition``
     - 48 acquisitions on random data at planned offsets, 0 and 19 among
       them each time. ``LANE_OFFSET`` at every entry into TRACK, the time
       to TRACK against the table and the bound, and no loss.
     - PASS on the bench entry (seed 2, 192 lane acquisitions at a dwell of
       64, none at a wrong offset)
     - PASS on 154d35c, FAIL on 5efc906 (words a slot off)
   * - ``make random-acquisition``
     - The same test for seeds 1 to 20, four at a time.
     - FAIL, 6 of 20 seeds
     - PASS on 154d35c, 20 of 20 seeds
   * - ``make acquisition-unit``
     - 4,000 acquisitions of ``slot_sync`` alone from seed 1, each from a
       reset, counted against the true offset and the bound.
     - FAIL, 5 at a wrong offset
     - PASS on 154d35c, 4,000 of 4,000

Lines printed on release 1.1's RTL
----------------------------------

The Doppler run, from the bench of ``make bench`` (run
``test=doppler,then=full_pair``)::

   119823700 doppler: 180 symbols off by a slot near 128 wraps
   119823700 ERROR: too many symbols off near the slips
   119823700 ERROR: lane 0: 46 symbols off by a slot or erased at 26 of 32 wraps, 5 at the wrap of symbol 13339, the bound is 0 a wrap

From ``make random-acquisition``::

   random_acquisition: seed 1 FAIL (dwell 64, marker period 2180, engines 9, acquisition bound 30 dwells) 192 acquisitions, 2 at a wrong offset, 0 outside the bound, dwells beyond the table: 0:185 4:5 5:1 9:1
   random_acquisition:   100503700 ERROR: acquisition 3: lane 2 entered TRACK at offset 18 after 10.96 us, the symbols start at offset 19
   random_acquisition: 14 passed, 6 failed

The failing seeds are 1, 3, 5, 7, 11 and 13, all at a dwell of 64 symbols
but seed 7 (96). Seed 3 shows the tie at offset 19 at the top level::

   66783700 ERROR: acquisition 2: lane 3 entered TRACK at offset 0 after 8.32 us, the symbols start at offset 19

From ``make acquisition-unit``::

   78391291000 ERROR: acquisition 3993: TRACK at offset 0, the symbols start at offset 19 (10 engines, dwell 64)
   acquisition: 5 at a wrong offset, 0 over the bound, 0 before the table
   acquisition: 3995 passed, 5 failed

The wrong offsets are one slot off either way (18 for 19 twice, 0 for 19,
8 for 9 and 11 for 12). Offset 0 for a true 19 is the tie that goes to the
lower offset when data slot 0 stays empty for a dwell. Release 1.1's verify
rejections cost a search pass and the failed verify dwell on top of the
table, 3 to 10 dwells in all, which the specification's bound allows.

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

Bounds
------

The acquisition tests hold the bound of the specification's section
Acquisition time, ``N = (k + 1) * (ceil(20/n) + 2)`` dwells with k from the
dwell (5 at 64 to 94 symbols, 2 at 96 to 254), each dwell taking ``DWELL``
times 40 ns times 1.0002 plus 22 core cycles and 16 ns. The functions are
``acquisition_rejections``, ``acquisition_bound_dwells`` and
``acquisition_bound_time`` in ``tb/ppmrx_model.sv``. The top-level test adds
0.8 us because it polls the lock states through the register port, and the
unit bench two core cycles for the lane's copy of the enable. No
acquisition may end before the table's ``ceil(20/n) + 1`` dwells.

Under the earlier placeholder, the table plus one search pass, release 1.1's
RTL also failed on time: 36 of the 4,000 unit acquisitions, 7 of 20 seeds of
``make random-acquisition`` at 16 acquisitions a seed, and the bench entry
(lane 2 at offset 19 entering TRACK at 0, and three verify rejections over
the bound). With the specification's bound only the wrong offsets fail, so
the test was lengthened from 16 to 48 acquisitions.

``WRAP_FRAMING_BOUND`` in ``tb/ppmrx_tb.sv`` is 0 symbols framed a slot off
or erased at one transmitter wrap, the bound that the specification, section
Framing at a slip, gives for the Doppler run's steps between 0 and 1/800 slot
per slot.

The bench
---------

``make bench`` on release 1.1's RTL with these tests ran 19 of 20 bench
items to a pass. The one that fails is the tightened Doppler run::

   FAIL  bench        19 of 20 items passed, 60 s
   ERROR coverage     1 of 2 items passed, 65 s
   ERROR mutants      0 of 1 items passed, 82 s

Coverage and mutants were not measured, because the sign-off command
measures them only when every run passes. The run that carries the random
acquisition test passes on release 1.1's RTL
(``192 acquisitions, 0 at a wrong offset, 0 outside the bound``), so the
sign-off bench alone does not show the acquisition fault. The bench still has
twelve runs and every seed of release 1.1, and the random acquisition test
runs after ``+test=acceptance +seed=2`` through ``+then``.

On the new RTL
--------------

The new verify (commit 154d35c) and the new framing at a slip (commit
5efc906) were each merged alone with these tests and run with ``--only
lock,design,bench`` and the two make targets. The two RTL commits change
``slot_sync`` in overlapping lines, so they were not run together.

With the new verify, ``make acquisition-unit`` passed all 4,000
acquisitions, and ``make random-acquisition`` all 20 seeds. The time beyond
the table is now mostly the second verify dwell::

   acquisition: dwell 64, dwells beyond the table: 0:1033 1:169 3:5 4:12 5:20 6:15 7:7 8:2 10:3 11:1 12:1
   acquisition: 0 at a wrong offset, 0 over the bound, 0 before the table

The bench first failed the reacquisitions of ``+test=missed_marker`` there,
which hold lanes on swept data to the table's dwells exactly::

   152583700 ERROR: lanes tracking 4.80 us after the enable in reacquisition 1, 3 dwells take 2.88 us

Lane 0 verified for a second dwell, because the run's decoy markers took
the place of swept symbols and left an edge data slot without a pulse in a
dwell of 24 symbols. The decoys were first held off while the lanes
reacquired. At the merge that change was taken back, and the acquisition
check instead counts in the one extra verify dwell of the specification for
a lane seen in VERIFY for over one and a half dwells, so the run keeps its
decoys and its exact count of dwells. The bench then ran 19 of 20 items to a
pass. Only the Doppler run failed, as the verify leaves the framing as it
was.

With the new framing the Doppler run passed (``0 symbols off by a slot near
128 wraps``, no more than 0 at any wrap of any lane). The bench ran 18 of 20
items to a pass. Both runs with random photon counts failed on words framed
a slot late, with no Doppler rate set::

   103290000 ERROR: decoder port: lane 2: group 16450 word 00000002, sent 00000008 (slot 0 vs 1)
   1144554000 ERROR: decoder port: lane 1: group 62682 word 00000001, sent 00000004 (slot 0 vs 1)

The first line is from ``+test=random_traffic +seed=3`` and the second from
``+test=acceptance +seed=2 +then=random_acquisition``.

Together
--------

The wrap finder was then armed only after three symbols
of one sign (commit debdef4), which cured both failures above. With both RTL
changes merged (commit ac4be52) all twelve runs passed, with lines 99.2%
and branches 98.9% covered and 26 of 30 mutants caught over all modules and
18 of 20 in control logic (``signoff run signoff/ppmrx.toml --only
lock,design,bench,coverage,mutants --out build/bench-int3``). The unit
bench's bad case ``acquisition_leads_ignored.tcl``, a VERIFY that passes
without the leads, fails it with 5 wrong offsets in 4,000 acquisitions.

Survivors of the integrated RTL
-------------------------------

The sign-off draw of the integrated RTL (run ``--out build/base``, commit
e580185) left three survivors that these tests answer. The decided slot of
the delivered word (``framed_three`` and ``framed_one`` in ``slot_sync``) is
formed from every delivered word, not only from words shifted at a slip, and
it feeds only ``marker_detect``. So the stimulus is in the markers and not
near a wrap.

=========================  ==============================================  =====================================================
Survivor                   Test                                            Variant, first failing line
=========================  ==============================================  =====================================================
18, full count in slot 14  ``+test=random_traffic``                        ``bench_framed_three_slot14.tcl``:
of lane 3 not seen         ``+seed=3 +then=marker_counts``                 212586000 ERROR: decoder port: lane 1: group 13455
                                                                           word 00000400, sent 00000800 (slot 5 vs 5), after
                                                                           a shaded decoy was taken for a marker
23, empty slots of lane 2  the same                                        ``bench_framed_one_zero.tcl``:
taken for single photons                                                   274614000 ERROR: decoder port: group 15007:
                                                                           dec_marker 0, expected 1, then LANE_MARKERS 0
                                                                           ... reads 0001, expected 0009
103, no lane error for     ``+test=resets +then=lane_step``                ``bench_phase_outside_lane.tcl`` (lane 2):
m < 0 from +1/8 slot                                                       614783700 ERROR: NCO_PHASE advanced -559 after the
                                                                           step of lane 2, at least 512 expected
=========================  ==============================================  =====================================================

In ``marker_counts`` every marker pulse carries 1 to 3 photons, and the data
symbols between markers are decoy markers back to back. One symbol of each
decoy puts a weaker photon in the marker's slot and a stronger count, or an
equal count in a lower slot, elsewhere, and that other slot runs through all
data slots. Every lane must count each marker once and no decoy (558 decoys
a lane over 8 marker periods). The two variants change every lane, where the
draw changed one, and the test checks every lane.

Survivor 103 changes one lane only. The variant that drops the error in all
lanes (``bench_phase_outside_low.tcl``) still fails ``phase_step``, but a
copy that drops it in one lane passes it, because the common error E of the
other three lanes carries that lane across the half slot. In ``lane_step``
one lane at a time is stepped while the others sit mid-slot, so its own error
is the only push, and the NCO must advance with it. On the RTL NCO_PHASE
gains 3,078 to 3,285 after each step (simulator, ``+test=lane_step``), and on
copies without the error in lane 0, 1, 2 or 3 it falls by 971 to 1,176 after
that lane's step. Each of the four copies fails, and the RTL passes.

A probe found a weakness of the loop here. At rate 0 a lone lane whose pulses
wrap does not slip: its phase approaches +0.496 slot as its error shrinks,
and nothing carries it across. With pulses in every data slot it is worse,
because the edge pulses of the slot-off live framing read m = 0 and hold
the phase near 0.48, and their photons in guard slot 16 send the lane to
LOST at the end of the dwell. ``lane_step`` therefore keeps pulses off the
edge data slots and checks the NCO rather than a slip. No test holds the
single-lane slip, and it is listed as open.

Slow Doppler steps on the RTL
-----------------------------

The framing model claims that a step from rate 0 to 1/1600 or 1/3200 slot
per slot after a long hold at 0 can slip a lane against the drift and leave
its live framing two slots off. ``+test=slow_doppler +rate=N`` holds rate 0
for 900 symbols after alignment (the model's longest hold), steps for 900
symbols and returns to 0 for 900. It runs from ``make slow-doppler`` and is
not in the bench list.

================  ===========  ========================================================  ===================================
Step              Wraps        RTL (simulator, one run of each)                          Model (FM1, 10,002 to 10,019 wraps)
================  ===========  ========================================================  ===================================
0 to +1/1600      11 a lane    12 slips with the drift and 1 against it in every lane    174,775 to 1,129,040 symbols off
0 to -1/1600      11 a lane    lane 2 out of the groups during the step (erasures from   (the four slow rates together)
                               72.7 us), run stopped at the error limit
0 to +1/3200      6 a lane     passes: 6 slips, 0 against, 0 words wrong, no loss
0 to -1/3200      6 a lane     lane 0 out of the groups during the step (erasures from
                               83.0 us), run stopped at the error limit
================  ===========  ========================================================  ===================================

A first probe that ran the four steps one after another in one run, with the
error limit lifted, lost lanes at the first step (``LOCK_STATUS 0ea8`` after
+1/1600) and then counted thousands of mismatched words as the checker lost
step, so only the runs from a fresh start above are figures. The RTL thus
shows the model's fault as slips against the drift and as losses, which the
model cannot show. The specification's bound for these steps counts symbols
of a loop without lock states and says that the receiver can go LOST first,
so no bench check can hold it. ``make slow-doppler`` fails 3 of 4 steps and
is a listed miss.

Sign-off run with these tests
-----------------------------

``signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants
--out build/bench-t2`` on commit f90337b passed every item: bench 20 of 20
(83 s with the build, 20.8 s of simulation by the report), lines 99.31%,
branches 99.06%.

========  ======  ========  ===========  ==========  =====
Draw      Caught  Survived  Equivalent   Caught (%)  Bar
========  ======  ========  ===========  ==========  =====
all       28      2         1            93.3        85
control   19      1         1            95.0        70
========  ======  ========  ===========  ==========  =====

Survivors 18 and 23 are caught by ``test=random_traffic,seed=3,then=marker_counts``
and survivor 103 by ``test=resets,then=lane_step``. The survivors left are the
``reg_port`` capture (14), the vote distance bit (27, which ``make vote-proof``
proves equivalent) and the engine clock-gate enable of lane 2 (107, which
``make engine-gate`` catches).
