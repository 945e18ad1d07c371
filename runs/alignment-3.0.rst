Release 3.0: alignment by frame
===============================

The lane alignment paired markers because they were pending, not because
they belonged to the same frame and position. Five faults of release 3.0
(commit ae96f51) came from that one cause:

#. At a ``MARKER_PERIOD`` below 2 x ``RANGE_LIMIT`` the initial alignment
   paired a lane's marker with a later lane's marker of the previous frame.
#. An initial alignment by the age rule left the delays near
   ``RANGE_LIMIT``, so a lane ahead could never join.
#. A lane that came back late was paired with the next frame's marker.
#. A lane shifted by more than about two symbols was never realigned,
   because S held only the markers pending at the read.
#. One front end that withheld its words stopped every group.

The mends, stated in the specification (sections Sync marker, Initial
alignment, Realignment, Rejoin, Kept place, Late return and Leaving the
groups):

* ``MARKER_PERIOD_MIN`` is 512, at least 2 x ``RANGE_LIMIT``, so that
  markers of adjacent frames in two lanes within the range arrive more than
  ``RANGE_LIMIT - MARKER_LENGTH`` symbols apart.
* Every lane of an initial alignment takes the age of the youngest marker
  less ``FLOOR_MARGIN`` as its surplus, and the reads drain the excess once.
* A lane out of the groups keeps a signed 16-bit place, counted from its
  symbols, its words and, during a restart, core cycles, less the groups
  read. With a known place it joins only the aligned marker within 256
  symbols of its prediction, and the Late return hold uses the place.
* A marker group is held until every aligned lane's marker has arrived, with
  the Late return hold's end.
* An aligned lane that has written nothing for 128 core cycles leaves with a
  range error when another lane reaches ``STALL_LIMIT``.

Runs
----

The cases were rebuilt as scratch stimulus on a copy of the testbench, kept
out of the repository, and run in the simulator on the sources of ae96f51
and of the new RTL (one seed each). The committed tests are written
separately from the documents.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case and stimulus
     - ae96f51
     - New RTL
   * - 1: write 100 to ``MARKER_PERIOD``; five seeds of four lanes with random skews up to 150 symbols at a period of 512, enabled after the latest lane's marker
     - stores 256 (the testbench's ``registers`` test)
     - stores 512; every seed aligned with no group error
   * - 2: lanes 0 and 2, lane 2 150 symbols ahead and in TRACK 100 symbols after its marker, period 3788
     - ``LOCK_STATUS`` 0122, ``EVENTS`` 0040, lane 0 at 245 for good
     - ``LOCK_STATUS`` 0522, ``EVENTS`` 0000, occupancies 2 and 152
   * - 3: period 512, skews 0 to 15 symbols, lane 2 dark for 424 symbols, then 350 symbol times withheld
     - rejoined a frame off, 4,123 group errors in 8 periods
     - kept out with a range error (``EVENTS`` 0440), no group error
   * - 3, with 100 symbol times withheld
     - rejoined at its frame
     - held, rejoined at its frame, no group error
   * - 4: period 640, lane 2 100 symbols ahead loses 120 slots 40 symbols before its marker
     - no realignment, 1,267 group errors after the marker
     - one realignment, lane 2 from 103 to 109 symbols, no group error after the marker
   * - 4: period 512, equal delays, lane 1 gains 5 symbols
     - no realignment, 1,047 group errors after the marker
     - one realignment, no group error after the marker
   * - 5: period 640, skews 0 to 150 symbols, the latest lane withholds its words for 300 us
     - 6 groups in 300 us, lanes 0 to 2 out (``EVENTS`` 0070), then rejoined a frame off
     - lane 3 leaves with a range error (``EVENTS`` 0080), 7,069 groups in 280 us, no group error

Every new assertion was seen to fail once, each on a copy of the RTL with
its rule broken: the marker check (hold without the full-marker term), the
youngest marker (oldest taken), the initial floor (20 symbols high), the
kept place (candidates without the frame match), the silent lane (no leave
on eviction) and the register minimum (no clamp).

In the bench runs of ``acceptance`` and ``random_traffic`` (seed 3) an
aligned lane went at most 4 core cycles without a write, against the silent
limit of 128.

Bench and sign-off checks
-------------------------

The checks of ``make bench`` on commit 7f7eb51 (``signoff run
signoff/ppmrx.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/bench-after``, 15 minutes) fail on two runs whose tests assume the old
rules, so coverage and mutants were not measured on it:

::

   FAIL  bench        18 of 20 items passed, 860 s
         fail run/test=removed_symbol,then=deskew_range+rate_reversals,...
         fail run/test=registers,then=phase_step+lone_lane: ... MARKER_PERIOD
         below the minimum (05) reads 0200, expected 0100

``registers`` expects the old minimum of 256. ``deskew_range`` reads the
occupancies while the excess of its alignment by the age rule is still
draining (lane 2 at 127 against 104 from the skew), and it expects lane 0,
2% fast, to leave the range within three markers, which it did only from a
delay near ``RANGE_LIMIT``; from its new delay of about 22 symbols it needs
about 11,500 symbols. On a copy of the tree whose testbench expects 512 and
lets ``deskew_range`` wait 5 us before the occupancies and 16 markers for
the leave, the same command on commit 5e29695 passed (38 minutes):

===================  =======================  ===========================
Check                Run C32 (ae96f51's RTL)  Copy of 5e29695, bench as
                                              above
===================  =======================  ===========================
Bench                passed                   20 of 20 items, runs 45 s
Lines / branches     98.6 / 97.8%             98.7 / 97.9%
Mutants all /        93.3 / 95.0%             86.7 / 90.0% (26 of 30, 18
control                                       of 20)
===================  =======================  ===========================

The new mutant survivors lie in the new logic: an aligned lane 3 taken as
having a marker in the marker check, the clear of lane 3's place when no
lane is aligned, bit 12 of lane 1's place, and the saturation of lane 1's
gap count. The bench has no test that reaches them.

Synthesis
---------

``make synth THREADS=4`` on commit 5e29695 and on ae96f51:

============  ==========  ==========  ============
Figure        ae96f51     5e29695     Change
============  ==========  ==========  ============
Cells         31,159      31,548      +389
Flops         7,288       7,384       +96
Cell area     349,564     355,597     +6,033 um2
============  ==========  ==========  ============

The cell area leaves out the SRAM macros (1,901,004 um2). Synthesis
estimates the core clock met with 0.04 ns to spare (0.01 ns before).

Not checked
-----------

* The place count's error was measured only on these cases. The late
  return at a lag of 100 symbols held and rejoined, and a lag of 350 stayed
  out, as the rule gives.
* A lane that gains more symbols than a hold can wait for is held again at
  its own late marker and flagged twice. No run reached it.
* A lane without a kept place (not aligned since the last initial
  alignment) still pairs with any pending marker, so one more than
  ``MARKER_PERIOD`` - ``RANGE_LIMIT`` symbols late joins a frame off.
* No layout or timing run was made. The place count and the new holds add
  logic beside the deskew occupancy counters, the paths that limited
  release 3.0's setup.

Lanes shut out and lanes left shifted
=====================================

Three faults of the alignment above kept a lane out of the groups, or
shifted, for good. Each came from a rule that acted once and was then spent
or misled.

#. The returning mark, which lets a lane behind the reads make one marker
   group wait, was cleared by any marker group read while the lane's place
   was behind. After an alignment by the age rule the first group's markers
   are old already, so it cannot wait, yet it took the mark of a lane whose
   first marker was broken. That lane's later markers came after their
   groups and expired with a range error at every frame.
#. A lane reset was counted at 6 slots a core cycle, as if the front end
   kept presenting words through it. A front end that withheld them brought
   the lane back about 20 symbols behind a place of +8 or +9, which is not
   behind, so no group waited for it.
#. A hold ends when a marker is ``RANGE_LIMIT - MARKER_LENGTH`` symbols old
   or a lane reaches ``STALL_LIMIT``. A lane that lost more symbols than
   that brought its marker alone; with no mismatch in S the read went ahead
   with the marker flag, and when the other lanes' markers came the shifted
   lane had none and kept its alignment.

The mends, stated in the specification (sections Realignment, Kept place,
Late return and Leaving the groups):

* The mark is cleared only by a marker group that waited for the lane,
  counted from the cycles in which the hold alone stopped a read.
* The symbol times counted for lane resets since the leave are kept as the
  place's doubt, and a lane counts as behind while its place less the doubt
  is at most ``PLACE_MARGIN``. A front end that keeps time through a long
  lane reset can therefore make one group wait that it did not need.
* When a hold runs out with no more due lanes than lanes without a marker,
  the due lanes leave the groups with a range error before the group is
  read, and join again at their next marker when their delay is in range.
  Otherwise the lanes without a marker have missed it, as before.

A first form kept the early lane's marker pending past the read, as
overdue, to be measured when the others came due. It failed on the bench's
case of 96 symbols lost at an occupancy of 153: the hold had raised every
lane's occupancy by its 92 symbols, the other markers came due only after
that drained, and by then the early marker was past ``RANGE_LIMIT``. A lane
can only be realigned by what the buffer still holds, so beyond a hold's
reach it now leaves, and its next marker places it.

Layout trials
-------------

The mends first met layout in run C39 (three trials, in a scratch copy of
the tree) and C40. Each trial's detailed route missed the core clock on a
path that a mend had lengthened or that the new netlist's placement
stretched, and each fix kept the behaviour:

=========  ==========================================  ========  ============================================
Trial      Worst path at detailed route                Slack     Fix
=========  ==========================================  ========  ============================================
C39a       lane 3 write strobe, eviction at a hold's   -0.35 ns  eviction of early lanes from a register
           end, lane 1's place
C39b       lane 0 aligned flag, early-lane count in    -3.12 ns  the count registered, like the range test
           the read decision, lane 2's surplus                   that ends a hold
C39c       lane 3 restart, slot adder and the place's  -0.115 ns counted symbol time through a register
           increment
C40a       lane 1 write strobe, change decision,       -1.04 ns  place count without the leave in its enable;
           lane 2's leave into its place; the read               marker record on a flop of its own
           into lane 0's occupancy (-0.76 ns)
C40        lane 3's read flag through sixteen full     -0.163 ns the place's increment and decrement formed
           adders into its place (after the ECO                  from the place alone, the flags only select
           stage)
=========  ==========================================  ========  ============================================

The figures are the flow's own timing at ss, after detailed routing but
for C40's, which is after its ECO stage. Run C41, with all of these, met
setup with 0.561 ns to spare after detailed routing and 0.712 ns after its
ECO stage (``runs/signoff-3.0.rst``, section Layouts of the alignment
mends). Trial
C39b's ECO stage was still running when C39c started in the same folder, so
neither trial's ECO stage counts; their detailed-route reports were written
by their own stages.

Markers missed in half the lanes
--------------------------------

The rule above judged a hold that ran out by a count: the due lanes were
early unless they outnumbered the aligned lanes without a marker. A
background photon in a lower data slot than a marker's pulse breaks that
marker, about 2% of each lane's markers, so two broken markers in one frame
of four lanes (or one of two) came out as a tie, and the lanes whose
markers had come on time left the groups with a range error for a frame
(``EVENTS`` 0x40a0, ``LOCK_STATUS`` 0x05aa for lanes 0 and 2 broken at
occupancies 20, 3, 3 and 16). A count cannot tell lanes that lost symbols
from lanes whose markers came on time while others missed theirs.

The skew estimator now counts the groups read since the last marker group
against ``MARKER_PERIOD`` (commit 5a928e4). Markers that come due at the
frame's group are on time, the lanes without one have missed theirs, and the
read goes ahead with their alignment kept. Markers due at any other group
are off the frame, and their lanes leave with a range error as before: a
lane shifted beyond a hold's reach by lost symbols at its early marker, and
one shifted by gained symbols at its late marker, which comes due alone.
The count restarts at each marker group and at a frame whose markers every
aligned lane missed. It is a 16-bit down count with registered flags for one
and no group left, so the read path sees one flop in place of the old
registered count.

The twelve bench runs of ``design.json`` pass on the mended sources with
seed 1. With seeds 2 and 3 they also pass, but for ``far_reset_200`` in its
chain (seeds 2 and 3) and ``far_reset_0`` (seed 3), which fail alike on
commit 9559bae: lane 2's reacquisition falls back from VERIFY to SEARCH once
and tracks after the marker at which the bench's plan expects it to join.
That was not followed further, and it stands in ``signoff/pending``.
