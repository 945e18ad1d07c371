Tests of release 3.0: alignment, framing and the loop check
============================================================

Release 3.0's RTL (``VERSION`` 0x0300) pairs lanes a frame or a few symbols
off without a flag, loses or misframes lanes under light that the documents
allow, stops every group when one front end withholds its words, and stops
on its own loop latency assertion when a lane cycle carries no word. The
tests below were written from the specification, the interface and the
outcomes that those documents require, one test for each fault, and each
was run on release 3.0's RTL as it stands (``rtl/`` of commit ``ae96f51``),
where it must fail. The testbench's transmitter also puts light in the guard
slots now, and every run of the bench was repeated with it.

The tests were run alone in the simulator with seed 1, each with the loop
latency probe of ``tests/loop`` bound in, from commit ``73d8855``.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 16 38 30 16

   * - Test
     - What it drives
     - What it checks
     - Release 3.0's RTL
   * - ``align_frame``
     - ``MARKER_PERIOD`` written as 256 after the core reset and read back,
       and the transmitters' frames set to the period read back. Lanes 0
       and 2 only, at 0 ppm, lane 2's stream 150 symbols ahead, with a swept
       preamble and ``DWELL`` 128. Both are enabled so that they track about
       110 symbols after lane 2's marker of a frame and 40 before lane 0's
       marker of the same frame.
     - Both lanes reach the groups within three periods, and every group
       holds their symbols of one index k, with ``dec_marker`` on the marker
       groups. Lane 2's occupancy is lane 0's plus 150 (within 3),
       ``LOCK_STATUS`` 0x0522, ``REALIGN_COUNT`` 0, no loss or realignment
       in ``EVENTS``.
     - FAIL, 256 reads back and lane 2 is paired a frame off
   * - ``align_age``
     - The same pair at the reset period of 3788, through two of lane 2's
       later markers.
     - As ``align_frame``, and lane 0, the later lane, at an occupancy of
       1 to 8.
     - FAIL, lane 0 aligned alone at 245, lane 2 never joins
   * - ``late_lag``
     - Four lanes at a period of 512, skews of 0, 5, 10 and 15 symbols
       (0 to 300 slots), 0 ppm. Lane 2 dark for 424 symbols until it is
       lost, then ``lane2_valid`` low for 350 symbol times with its
       transmitter held, so that its stream comes back 350 symbols late, then
       its light again. It tracks before its own marker.
     - Three periods later lane 2 is either aligned with every word at its
       own k, or out of the groups with its range bit in ``EVENTS``. The
       other lanes stay aligned, only lane 2's loss and range bits are set,
       ``REALIGN_COUNT`` 0 and one loss, of lane 2.
     - FAIL, lane 2 joins with its symbol of k - 512
   * - ``shift_realign``
     - Four lanes at a period of 512, 0 ppm, lane 2 100 symbols ahead of the
       others. Lane 2's transmitter leaves out six whole symbols (120
       slots), 40 symbols before its next marker.
     - Lane 2 runs six ahead until its marker, and the group of its marker
       holds every lane's marker. ``REALIGN_COUNT`` 1, ``EVENTS`` 0x2000,
       lane 2's occupancy six symbols larger, ``LOCK_STATUS`` 0x0FAA, no
       erasure.
     - FAIL, lane 2's marker six groups early, never realigned
   * - ``gain_realign``
     - Four lanes at equal delay, and lane 1's transmitter sends the five
       symbols before one 40 symbols ahead of its marker again, so that its
       stream gains five.
     - Lane 1 runs five behind until its marker, then at its own k.
       ``REALIGN_COUNT`` 1, ``EVENTS`` 0x2000, the other lanes' occupancy
       five above lane 1's, ``LOCK_STATUS`` 0x0FAA, no erasure.
     - FAIL, an ordinary symbol in lane 1's place of its marker
   * - ``silent_lane``
     - Four lanes at a period of 512, skews of 150 (lane 0), 0, 50 and 100
       symbols. Lane 0's front end holds ``lane0_valid`` low for 200 us with
       its clock running and its transmitter held. From all resets, lane 1,
       the earliest, does the same for 100 us (``+silent_from=1`` runs this
       part alone).
     - From 20 us after the silence starts, at least 90% of a group a symbol
       time in every 20 us, lanes other than the silent one tracking and
       aligned with no range or loss bits, no erasure of theirs, and the
       three in the groups through the next marker.
     - FAIL, 6 groups in 182 us, the three others out with range errors
   * - ``guard_light``
     - Four lanes aligned at the reset ``DWELL`` and ``MIN_PHOTONS``, random
       symbols of 1 to 3 photons (2 or 3 where the neighbouring slot is lit)
       and no background. The pulses drift by +200, -200, +200 and -200 ppm
       of their own for 500 us with ``DOPPLER`` at 0.
     - ``LOCK_STATUS`` 0x0FAA at every poll (4 us), ``LANE_LOSS_COUNT`` 0,
       ``EVENTS`` 0, no erasure away from a wrap.
     - FAIL, lane 2 lost 357 us into the drift
   * - ``background_tie``
     - Four lanes aligned at ``DWELL`` 512. Lane 1's pulses held 0.35 slot
       early, and three of its symbols, 150 apart, with 2 photons in data
       slot 8 and 2 in slot 7.
     - No word a slot off or erased, near a wrap or away from one, no loss
       and ``LOCK_STATUS`` 0x0FAA.
     - FAIL, each tie leaves a slot off, with three slips each way
   * - ``background_false_wrap``
     - As above, lane 1's pulses 0.45 slot late and drifting by -1/5000 slot
       per slot of their own. The first symbol within a quarter slot of its
       centre has 3 photons in data slot 0 and one in the slot before it.
       The pulses stop near the centre.
     - As ``background_tie``.
     - FAIL, lane 1 framed a slot late from that symbol on
   * - ``background_missed_wrap``
     - As above, lane 2's pulses 0.3 slot early and drifting by -1/5000
       slot per slot toward a retard wrap. Two symbols before the wrap,
       2 photons in data slot 8 and one each in slots 7 and 9. The pulses
       stop near the centre after the wrap.
     - As ``background_tie``.
     - FAIL, lane 2 a slot off from the wrap on
   * - ``idle_cycles``
     - Lane 0 alone at 0 ppm, lanes 1 to 3 dark, lane 0 moved to framing
       offset 8 before the enable. Once it is aligned, single lane cycles
       with ``lane0_valid`` low and the transmitter held, one every 200 to
       600 ns for 100 us.
     - No assertion, ``LOCK_STATUS`` 0x0102, ``LANE_LOSS_COUNT`` 0,
       ``EVENTS`` 0 and at least 90% of a group a symbol time.
     - FAIL, the loop latency assertion, 51 times

``late_lag`` and ``silent_lane`` hold the words with the transmitter
stopped, because a cycle with ``laneN_valid`` low carries no slots and
leaves no gap in the stream (interface, Lane words). The stream then resumes
late by the length of the hold.

At framing offset 8 every other symbol's slots, from the one before data
slot 0 to guard slot 16, span four lane words, the longest count of the loop
latency (specification, Loop latency). The offset is set because at the
offsets of seed 1 (and seeds 3 to 5) an idle cycle never brought the count
past 11, while seed 2 reached 13. With offset 8 the assertion fired in seeds
1 to 4 alike.

Lines printed on release 3.0's RTL
----------------------------------

``align_frame`` reads back 256, and the groups of lanes 0 and 2 match no
sent sequence at one index::

   2263700 align_frame: MARKER_PERIOD 256 written, 256 read back
   24103700 align_frame: tracking at symbol 5751 of lane 2 and 5601 of lane 0, the marker of frame 22 ends at symbol 5639
   30366000 ERROR: decoder port: the group stream matches no sent sequence (2 groups, keep 0101)

``align_age``::

   472703700 ERROR: lanes 0 and 2 not both in the groups 315.0 us after they track (LOCK_STATUS 0122, EVENTS 0040, occupancy 245 and 0)

``late_lag``, where lane 2 joins at its own marker of the frame before::

   107358000 ERROR: decoder port: lane 2: group 12789 holds a symbol that was never sent
   107742000 checker: lane 2 runs -512 symbols from the others

``shift_realign``::

   47383700 shift_realign: lane 2 loses symbols 11743 to 11748 before its marker 11783, realignment expected at index 11777
   66810000 ERROR: decoder port: lane 2: group 11777 word 00000c00, sent 03000000 (slot 5 vs 12)
   66810000 ERROR: decoder port: group 11777: dec_marker 1, expected 0

``gain_realign``::

   67062000 ERROR: decoder port: lane 1: group 11783 word 00000003, sent 00000c00 (slot 0 vs 5)
   67518000 checker: lane 1 runs -5 symbols from the others

``silent_lane``, and with ``+silent_from=1`` for the earliest lane::

   87743700 ERROR: 0 groups in 20 us, 41 us after lane 0 fell silent (LOCK_STATUS 01aa, EVENTS 00e0)
   228503700 silent_lane: 6 groups in 182 us since lane 0 fell silent, LOCK_STATUS 01aa, EVENTS 00e0
   87743700 ERROR: 0 groups in 20 us, 41 us after lane 1 fell silent (LOCK_STATUS 02aa, EVENTS 00d0)

The loop latency assertion also fires once in each part of ``silent_lane``
(``timing_loop: lane 0 update reached the lane phases 178 cycles after its
first word``, 151 cycles for lane 1), since the hold falls inside a symbol.

``guard_light``::

   84503700 guard_light: pulses drift 200 -200 200 -200 ppm for 500 us
   441354000 ERROR: decoder port: lane 2: erasure in group 29699, sent 0000d000
   442023700 ERROR: LOCK_STATUS 0b8a with the lanes drifting

``background_tie`` frames the first tie symbol a slot late, and lane 1
slips three times each way with no wrap::

   85734000 ERROR: decoder port: lane 1: group 38010 word 000a0000, sent 00028000 (slot 8 vs 7)
   103063700 background_tie: lane 1: 0 wraps, 3 slips ahead and 3 back, 0 words a slot off near a wrap and 0 erased after the ties

``background_false_wrap`` erases the symbol with its pulse in data slot 0
and frames the next ones a slot late::

   85338000 ERROR: decoder port: lane 1: erasure in group 38000, sent 00000003
   85386000 ERROR: decoder port: lane 1: erasure in group 38001, sent 00000003
   85422000 ERROR: decoder port: lane 1: group 38002 word 00000c00, sent 00003000 (slot 5 vs 6)

``background_missed_wrap`` (wrap at symbol 37970), from the first symbol
outside the five that the model allows on each side of a wrap::

   84378000 ERROR: decoder port: lane 2: group 37976 word 000001c0, sent 00000700 (slot 3 vs 4)
   84414000 ERROR: decoder port: lane 2: group 37977 word 00007000, sent 0001c000 (slot 6 vs 7)

``idle_cycles``::

   ERROR: rtl/timing_loop.sv:375: timing_loop: lane 0 update reached the lane phases 13 cycles after its first word
   loop_latency: 3470 checks, longest 13 core cycles, limit 12

The testbench's own last line in ``idle_cycles`` is BENCH PASS, since the
lane tracks and delivers every group. The run fails on the assertion's
error, which sign-off counts as a failed run.

Each test was also run with its fault taken out, on the same RTL, to see
that the checks pass where the RTL is right: a lag of 100 symbols in
``late_lag``, one symbol removed in ``shift_realign``, two gained in
``gain_realign``, offset 1 in ``idle_cycles``, lane 2 tracking 30 symbols
before its marker in ``align_age`` (both aligned at one k, occupancies 3 and
154), and no background photon in the three framing tests. All passed, and
so did ``guard_light``, run for 1 ms with the guard photon dropped (100
wraps and 100 slips a lane, no word off).

Light in the guard slots
------------------------

A pulse more than a quarter slot from its slot centre puts one of its
photons in the neighbouring slot (specification, Photon statistics, and the
measured offsets of section Lane error). The transmitter put that photon in
a data slot only and dropped it beside data slot 15 or 0. It now puts it in
guard slot 16 after a late pulse in data slot 15, and in the slot before
data slot 0, the previous symbol's last, for an early pulse in data slot 0.
Each symbol is emitted while that slot is still queued, and a lane with
shaped counts is emitted one word earlier than before, so that the
testbench always shapes the symbol. Full pairs keep the guard slots dark,
and under random counts a pulse that lights its neighbour keeps 2 or 3
photons.

The twelve runs of the bench, in the simulator with seed 1, before and after
the change, with the new tests taken out of the chains for the column
before:

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 42

   * - Run
     - Old light
     - New light
     - First failure with the new light
   * - ``workload``
     - PASS
     - PASS
     -
   * - ``acceptance`` then the reset drifts and ``far_reset_200``
     - PASS
     - FAIL
     - ``reset_drift_ahead``, ``lane 1: erasure in group 13397``
   * - ``removed_symbol`` then ``deskew_range``, ``rate_reversals``
     - PASS
     - FAIL
     - ``rate_reversals``, ``LOCK_STATUS 0ea8 at -1/800 after the step
       from +1/800``
   * - ``lane_loss`` then ``stopped_clock``, the loss drifts and
       ``far_loss_200``
     - PASS
     - FAIL
     - ``loss_drift_ahead``, ``lane 1: erasure in group 13395``
   * - ``resets`` then ``lane_step``
     - PASS
     - PASS
     -
   * - ``registers`` then ``phase_step``, ``lone_lane``
     - PASS
     - FAIL
     - ``phase_step``, ``lane 3: erasure in group 12948``
   * - ``doppler`` then ``full_pair``, ``far_reset_0``
     - PASS
     - FAIL
     - ``full_pair``, ``lane 3: erasure in group 12948``
   * - ``missed_marker`` then ``early_return``
     - PASS
     - PASS
     -
   * - ``reg_reset`` then ``lane_reset``, ``rate_steps``
     - PASS
     - FAIL
     - ``rate_steps``, ``lane 3: erasure in group 17689``
   * - ``acceptance +seed=2`` then ``random_acquisition``
     - PASS
     - PASS
     -
   * - ``random_traffic +seed=3`` then ``marker_counts``
     - PASS
     - PASS
     -
   * - ``fade``
     - PASS
     - PASS
     -

A run stops at 40 errors, so the tests after the first failure of a chain
were run alone with the new light as well. ``doppler``, ``lone_lane`` and
``lane_step`` pass. ``reset_drift_back``, ``loss_drift_back``,
``far_loss_200`` and ``far_reset_0`` fail with lanes lost or framed off
(``far_loss_200``: ``lane 2: 35 symbols off by a slot and 35 erased after
its loss in drift``). ``far_reset_200`` fails its own plan: lane 2 misses the
marker that the test places it before and rejoins one period later
(``testbench plan: lane 2 rejoined at symbol 14724, not at the marker of
symbol 14087``).

Every failure above is a lane lost while its pulses lie beyond a quarter
slot, in a run that drifts them or holds them there (the Doppler steps, the
ramp of ``phase_step`` and ``full_pair`` to 0.36 to 0.39 slot, the drifts of
the reacquisition runs). A copy of the new transmitter that drops the guard
photon again, with the early emission kept, passes all six failing runs.

The bench
---------

The bench keeps its twelve runs. The new tests follow existing runs:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Run
     - Added
   * - ``+test=resets +then=lane_step+silent_lane``
     - ``silent_lane``
   * - ``+test=registers +then=phase_step+lone_lane+background_tie+background_false_wrap+background_missed_wrap``
     - the three framing tests
   * - ``+test=missed_marker +then=early_return+align_frame+shift_realign+gain_realign+late_lag``
     - ``align_frame``, ``shift_realign``, ``gain_realign``, ``late_lag``
   * - ``+test=random_traffic +seed=3 +then=marker_counts+align_age+idle_cycles``
     - ``align_age``, ``idle_cycles``
   * - ``+test=fade +then=guard_light``
     - ``guard_light``

On release 3.0's RTL, in the simulator, ten of the twelve runs fail and
``workload`` and ``acceptance +seed=2`` pass. The six runs of the light
model fail as in the table, and the four others fail at their first new
test. The three framing tests are not reached in the bench, because
``phase_step`` stops their run first.

Sign-off ran the bench on commit ``73d8855`` (``signoff run
signoff/ppmrx.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/bench``, the command of ``make bench`` with four cores). It passed 10
of 20 bench items: ``workload``, ``acceptance +seed=2`` and the eight checks
of the clocks, resets and top. The other ten runs fail as in the simulator,
except that sign-off's simulator stops at the loop latency assertion, so
the runs with ``silent_lane`` and ``idle_cycles`` end there::

   fail run/test=resets,then=lane_step+silent_lane: %Error: timing_loop.sv:375: Assertion failed in ppmrx_tb.dut.u_timing_loop.unnamedblk9: timing_loop: lane 0 update reached the lane phases 36 cycles after its first word
   fail run/test=random_traffic,seed=3,then=marker_counts+align_age+idle_cycles: %Error: timing_loop.sv:375: Assertion failed in ppmrx_tb.dut.u_timing_loop.unnamedblk9: timing_loop: lane 0 update reached the lane phases 13 cycles after its first word

Coverage and mutants stopped at their first step, since they need every run
to pass with no mutant on. The workload figure stays at 1.2002 symbols per
cycle.

With the faults taken out the new tests simulate about 2.4 ms together
(about 0.3 ms each for ``align_age`` and the three framing tests, 0.5 to
0.6 ms for ``silent_lane`` and ``guard_light``, and 0.1 to 0.16 ms for the
others), against 11.4 ms for the twelve runs before them. Sign-off's
simulator ran 225 to 350 us a second here, so the bench can be expected to
take some 45 s once every run passes, above the 40 s that ``design.json``
gives it.

Mutant survivors
----------------

Sign-off's mutant check on commit ``537793f`` caught 25 of 30 mutants in
the draw "all" (83.3 %, below the limit of 85 %), and two mutants of the
draw "control" survived. Four tests were added for them, written from the
specification (Realignment, Kept place, Late return and Framing at a
slip). They run after existing tests, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - What it checks
     - Survivor that it catches
   * - ``gain_realign_3``
     - Lane 3 gains five symbols, so its marker comes last. One realignment
       moves it on by five, and every group holds one k.
     - 3, lane 3's marker taken as always present in the marker check
   * - ``late_lag_3``
     - Lane 3 comes back 350 symbols behind its place. It stays out with a
       range error or joins at its own k.
     - 17, lane 3's place never known
   * - ``late_join_1``
     - Lane 1 comes back 100 symbols behind its place. The hold must take
       it back at its own k, with no range error.
     - 99, bit 12 of lane 1's place stuck at 0
   * - ``background_open_wrap``
     - Lane 2's finder finds a wrap by the sign, an edge pulse keeps it
       open and a late pulse takes it back. Only the first of the three
       symbols leaves a slot off, and the lane does not slip.
     - 105, the sign of an open wrap forgotten

The first three run after ``far_reset_0`` and the fourth after
``background_missed_wrap``. ``late_lag_3`` and ``late_join_1`` return the
light 480 symbols before the marker, not 300 as ``late_lag`` does, because
lane 3 took 361 symbols to track at 300 and then tracked after its marker.

Each survivor was applied by hand to a copy of the RTL, in its own lane
only, and the new test run on it in the simulator (seed 1). On the
unchanged RTL every new test and both extended runs pass.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Survivor
     - Test
     - On the copy
   * - 3
     - ``gain_realign_3``
     - fails, 21 errors, lane 3's words from group 11783 on belong to
       other symbols (``slot 0 vs 5``)
   * - 17
     - ``late_lag_3``
     - fails, 20 errors, lane 3 joins a frame away (``group 12790 holds a
       symbol that was never sent``)
   * - 99
     - ``late_join_1``
     - fails, lane 1 out with a range error (``LOCK_STATUS 0daa, EVENTS
       0220``)
   * - 105
     - ``background_open_wrap``
     - fails, the edge pulse leaves a slot off (``slot 0 vs 1``)

Each new test passes on the copies that it was not written for. The copy
with survivor 26 (below) passes all twelve runs.

Three survivors were left without a test. Survivor 14 (the register port's
capture) is known. Survivor 31 holds lane 3's vote for lane 2's distance at
0. Lane 2 then has the same distance and the full count of votes, so it wins
whenever lane 3 should, and the lowest winner sets the distance and the
lanes to move. No outcome changes, and the mutant is taken as equivalent.
Survivor 26 inverts the sign of a tentative wrap in a branch of the retard
arming, where no wrap is open. The sign is read only while a wrap is open,
and each new wrap writes it, so this mutant too is taken as equivalent.
Neither argument was checked by a proof, and the site of survivor 26 was
read from its description in the table of mutants.

What was not run
----------------

No RTL with the faults mended was available, so no test has been seen to
pass on a right design. The runs with each fault taken out (above) are the
only evidence that the checks accept right behaviour. Seeds other than 1
were run for ``idle_cycles`` only (seeds 1 to 4). The loop trace
(``make loop-trace``) and its cycle model were not run with the new light,
and the model does not put photons in the guard slots. ``guard_light``
drifts for 500 us and ``silent_lane`` holds lane 0 for 200 us, where the
faults were first found over 1 ms and 300 us, to keep the bench short. A
period of 256 with a lane 1,750 symbols late was not tested, because
``align_frame`` makes the period read back and only 512 and above remain
once the minimum is raised.

Tests of the sign rules
-----------------------

Two tests join the registers run after ``background_open_wrap``, for the
rules of commit db6764c (``runs/framing-background.rst``, section
Background after the mends). Each was run in the simulator (seed 1) on the
RTL of commit e561eb7 and on db6764c, in ``build/fw2``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - What it checks
     - Commit e561eb7, then db6764c
   * - ``background_false_wrap_twice``
     - Lane 1's pulses 0.45 slot late drift early; the first two symbols
       within a quarter slot each hold a background photon before the
       pulse. Only the first leaves a slot off, and the lane does not slip.
     - fails, the wrap is confirmed and every word after it is a slot off
       (``slot 13 vs 14``, stopped after 41 errors); then passes, 1 word
       off, no slip
   * - ``background_rearm``
     - Lane 2's pulses 0.3 slot early drift to a retard wrap; two
       background photons after the pulse two symbols before the wrap give
       a wrap by the sign, which the next symbol takes back. No word is
       off, and the lane slips back once.
     - fails, the wrap is missed and every word after it is a slot off
       (``slot 6 vs 7``); then passes, 0 off, one slip back

The chain ``registers`` to ``background_rearm`` passed in one run on
db6764c. ``background_open_wrap``'s slip check read the read-clear slip
counters after ``finish_framing`` had cleared them, so it could not fail;
the three tests now judge the slips that ``finish_framing`` reads.

Tests of lanes shut out, shifted lanes and an edge pulse after a sign wrap
-------------------------------------------------------------------------

Eight tests cover three faults of commit 6b266e7's sources: a lane behind the
reads that misses its one marker hold stays out of the groups, a lane
shifted by more symbols than a marker hold can wait for stays shifted, and
one background photon before a pulse frames a word a slot late. They were
written from the specification (sections Photon statistics, Framing at a
slip, Initial alignment, Realignment, Rejoin, Kept place, Late return and
Leaving the groups) and the interface (Lane words, Decoder port).

.. list-table::
   :header-rows: 1
   :widths: 16 38 30 16

   * - Test
     - What it drives
     - What it checks
     - Commit 6b266e7
   * - ``broken_first_marker``
     - ``MARKER_PERIOD`` 512 after a core reset, 0 ppm, skews 40, 100, 60
       and 20 symbols, so that lane 1 is the latest, lane 2 is 40 symbols
       ahead of it and lanes 0 and 3 a further 20 and 40. Every lane tracks
       before the first marker, and lane 1's first marker has one symbol in
       a wrong slot.
     - Lanes 0, 2 and 3 align without lane 1. Lane 1 is in the groups from
       its next marker on, with every word at its own index, after exactly
       one held group (a pause of the port over 10 symbol times). Then
       ``LOCK_STATUS`` 0x0FAA, the occupancies follow the skews, ``EVENTS``
       0x4000 (the missed marker alone) and ``REALIGN_COUNT`` 0.
     - FAIL, lane 1 never joins, ``EVENTS`` 0x4020
   * - ``withheld_reset``
     - Four lanes aligned at ``MARKER_PERIOD`` 512, 0 ppm, skews 0, 75, 30
       and 50. Lane 1's front end holds ``lane1_valid`` low from 100 ns
       before a 600 ns lane reset to the fifth ``lane1_clk`` rising edge after
       it, with its transmitter waiting, so that its stream resumes about 19
       symbols later. Three trials, each just after a marker, the reset
       moved by 4.7 ns against the lane clock from one to the next.
     - In each trial lane 1 tracks before its next marker, is back in the
       groups from that marker with one held group, and the occupancies
       follow the skews with lane 1's lag added. At the end only lane 1's
       loss is in ``EVENTS``, ``REALIGN_COUNT`` 0, no word dropped.
     - FAIL in the first trial, lane 1 never rejoins, ``EVENTS`` 0x0220
   * - ``far_loss``
     - ``MARKER_PERIOD`` 512, 0 ppm, lane 2 150 symbols ahead of the other
       three (occupancy 153). Lane 2's transmitter leaves out 96 symbols,
       ending 40 before its marker.
     - One realignment: ``REALIGN_COUNT`` 1, ``EVENTS`` 0x2000,
       ``LOCK_STATUS`` 0x0FAA and lane 2's occupancy 96 symbols higher. The
       model checks each group, with one marker flag a frame. Lane 2 may run
       ahead until its marker, and in the n groups before the other lanes'
       marker it may also be erased, run on shifted with its own marker
       unflagged, or read its older words again at the realignment's
       distance. From the marker group on its words are at their own index.
     - FAIL, lane 2's marker flagged 96 groups early, and lane 2 stays
       shifted
   * - ``far_loss_range``
     - As ``far_loss``, with 110 symbols lost, so that the new occupancy
       would be 263.
     - Lane 2 leaves the groups with its range bit in ``EVENTS`` (and
       perhaps the realignment bit, nothing else) and stays out through the
       next frame. The other lanes stay aligned at their skews, with one
       marker flag a frame.
     - FAIL, as ``far_loss``
   * - ``far_loss_239``
     - As ``far_loss``, with lane 2 236 symbols ahead (occupancy 239) and
       13 symbols lost, so that the new occupancy would reach
       ``RANGE_LIMIT``.
     - As ``far_loss_range``.
     - FAIL, lane 2's marker flagged 13 groups early, lane 2 stays shifted
   * - ``far_gain``
     - ``MARKER_PERIOD`` 512, 0 ppm, lane 0 150 symbols ahead of lanes 1 to
       3. Lane 1's transmitter sends its 96 symbols before the one 40
       symbols ahead of its marker again.
     - As ``far_loss``, with lane 1 96 symbols further behind. In the 96
       groups from the marker group, lane 1 may be erased or still run
       behind, and from then on its words are at their own index.
     - FAIL, lane 1's marker flagged 96 groups late, and lane 1 stays
       behind
   * - ``edge_after_sign``
     - Four lanes aligned at ``DWELL`` 512, ``DOPPLER`` 0. Lane 1's pulses
       lie 0.45 slot late and drift by -1/5000 slot per slot. Symbol k, the
       first within a quarter slot of its centre, has 3 photons in data
       slot 0 and one in the slot before it (guard slot 19 of symbol
       k - 1), and symbol k + 1 has 3 photons in data slot 1 and nothing
       beside them.
     - No word off and none erased in any lane up to k + 200 (symbol k's
       word 0x00000003), no slip, no loss, ``LOCK_STATUS`` 0x0FAA.
     - FAIL, symbol k's word 0x00000000, a slot late
   * - ``edge_after_sign_retard``
     - The mirror: pulses 0.45 slot early drifting by +1/5000 slot per
       slot, symbol k with 3 photons in data slot 15 and one in guard slot
       16, symbol k + 1 with 3 photons in data slot 14.
     - As ``edge_after_sign`` (symbol k's word 0xC0000000).
     - FAIL, symbol k's word 0x00000000, a slot early

The checker model takes the new windows from two calls: ``note_settling``
names the groups in which a realigned lane may be erased, run on shifted
or read its older words again, and a marker found at another index there
sets no expected marker flag. Outside the windows every word must be the
lane's symbol of the group's index, as before.

Each test was run alone in the simulator with seed 1, from the sign-off
bench's build of commit 6b266e7's sources with these tests. Lines printed:

``broken_first_marker``::

   74383700 ERROR: lane 1 not in the groups 41.4 us after the alignment (EVENTS 4020)

``withheld_reset``, at its first trial::

   68182631 withheld_reset: trial 0: lane 1 reset with 48 words withheld, its stream 19 symbols later, next marker at 12295
   118263700 ERROR: trial 0: lane 1 not back in the groups 41.4 us after it tracked (EVENTS 0220)

``far_loss``, where lane 2's marker is flagged 96 groups early and lane 2
still runs 96 symbols ahead at the other lanes' marker::

   50583700 far_loss: lane 2 at occupancy 153 loses symbols 11647 to 11742 before its marker 11783, a realignment expected
   66810000 ERROR: decoder port: group 11687: dec_marker 1, expected 0
   70806000 ERROR: decoder port: lane 2: group 11783 word 00000003, sent 00000c00 (slot 0 vs 5)

``far_loss_range`` and ``far_loss_239`` fail alike (``group 11673:
dec_marker 1`` and ``group 11770: dec_marker 1``, lane 2 at occupancy 239
in the second). ``far_gain``, where lane 1's marker comes 96 groups late::

   74658000 ERROR: decoder port: lane 1: group 11879 word 00000c00, sent 00c00000 (slot 5 vs 11)
   74658000 ERROR: decoder port: group 11879: dec_marker 1, expected 0

``edge_after_sign`` (the retard form prints the same with ``c0000000``)::

   85302000 ERROR: decoder port: lane 1: erasure in group 38000, sent 00000003
   98583700 edge_after_sign: lane 1 symbol 38000 delivered as 00000000, sent as 00000003

The sign-off bench on these sources (``signoff run signoff/ppmrx.toml -j 2
--only lock,design,bench``) gave OPEN, 16 of 20 bench items passed, with
the four runs below failing at the first new test and listed in
``tb/pending``. The runs took 55 s in all.

The tests join four runs of the bench, so that the bench keeps twelve runs
and no run grows past the longest ones (``reg_reset`` and ``removed_symbol``
at about 2.3 and 1.9 ms simulated):

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Run
     - Added
     - Simulated before
   * - ``+test=acceptance +then=...+far_reset_200``
     - ``far_loss``, ``far_loss_range``
     - 671 us
   * - ``+test=lane_loss +then=...+far_loss_200``
     - ``broken_first_marker``, ``withheld_reset``
     - 642 us
   * - ``+test=registers +then=...+background_rearm``
     - ``edge_after_sign``, ``edge_after_sign_retard``
     - 1,367 us
   * - ``+test=missed_marker +then=...+late_lag``
     - ``far_loss_239``, ``far_gain``
     - 772 us

Each new test simulates about 0.1 ms, and ``withheld_reset`` with its
three trials 0.24 ms. The four runs fail on commit 6b266e7's sources and
stand in ``tb/pending``.

Against the mends
~~~~~~~~~~~~~~~~~

The tests were also run alone (seed 1) on the RTL of the framing mend
(commit c5c4e10) and of the alignment mend (commit 53e3e07), each built with
these tests and the worktree's ``rtl/`` left as it was:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Result
   * - ``edge_after_sign``, ``edge_after_sign_retard``
     - Pass on c5c4e10, symbol k delivered as 00000003 and c0000000, no
       slip. On the same RTL ``background_open_wrap`` fails (``only symbol
       37961 a slot off expected``, 0 off), since its symbol A is now right.
   * - ``broken_first_marker``
     - On 53e3e07 lane 1 joins at its next marker after one held group,
       ``EVENTS`` 0x4000. The test failed there only on lane 1's occupancy
       of 0 (``latest lane 1 occupancy 0``). A lane taken back by a hold
       rejoins at a distance of 0 (specification, section Late return), so
       the bound of 1 to 8 for the latest lane, which is an initial
       alignment's, was dropped from the check after the join.
   * - ``withheld_reset``
     - On 53e3e07 lane 1 rejoins at its next marker in all three trials, one
       held group each, ``EVENTS`` 0x0200. As above, it failed only on
       lane 1's occupancy of 0 after the first trial, and the same check
       was changed.
   * - ``far_loss_range``, ``far_loss_239``
     - Pass on 53e3e07, ``EVENTS`` 0x0040.
   * - ``far_loss``, ``far_gain``
     - Fail on 53e3e07. The shifted lane leaves the groups with a range
       error (erasures from group 11783, and from 11879 in ``far_gain``),
       where the tests expect one realignment with the new occupancy of
       about 249 in range. The mend's specification now takes a lane out
       whenever a hold runs out before the other markers come, and lets it
       join at its next marker.

The change of the two occupancy checks was not built or run again, for
lack of time. ``shift_realign`` and ``gain_realign`` pass on 53e3e07. The
later alignment commits (4aff6c0 and 8e405d5) were not run.

Tests against the mended sources
--------------------------------

The mends changed rules that some tests still held in their old form. These
tests now follow the specification as it stands, and every run of the bench
passes on the mended RTL (``rtl/`` of commit ``25a80d0``, the same tree as
main's).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Change and reason
   * - ``far_loss``, ``far_loss_range``, ``far_loss_239``, ``far_gain``
     - The expected outcome is derived from the hold's reach,
       ``RANGE_LIMIT - MARKER_LENGTH`` less the earliest lane's occupancy
       (91 symbols with a lane at 153, 5 at 239). Beyond it the shifted lane
       must leave with its range error at its early marker, or at its late
       marker when it gained symbols, with no realignment and no marker flag
       off the other lanes' frame. It must then rejoin at its next marker
       with its new delay, or stay out with a range error in each of the
       next two frames (specification, sections Realignment, Rejoin, Late
       return and Leaving the groups). The old tests expected one
       realignment.
   * - ``far_loss_94`` (new, acceptance run)
     - Lane 2 at 153 loses 94, beyond the hold's reach and in range, and
       must rejoin. It does, at group 12292 before its marker at 12295, with
       an occupancy of 247.
   * - ``early_return``
     - A lane that kept time through a lane reset longer than its place
       counts as behind once (specification, sections Kept place and Late
       return). The test expects exactly the held groups that this rule
       gives (one here, with a reset of about 334 symbols and a place of
       153), a pause within the hold's reach, and still the rejoin at the
       next marker with the other lanes' delays kept.
   * - ``background_open_wrap``
     - The finder takes a tentative wrap back on an edge pulse in the
       wrap's own slot (specification, section Framing at a slip), so
       symbol A is no longer allowed a slot off and no word may be off.
   * - ``rate_steps``, ``rate_reversals``, reacquisition tests
     - The bench's ``TURN_FRAMING_BOUND`` is now 1 and
       ``REACQUIRE_FRAMING_BOUND`` 0, the specification's figures (sections
       Bound at a turn and Reacquisition). No run of ``design.json`` sets
       them by plusarg.

``far_loss`` leaves lane 2 at a delay of 249, within three symbols of
``RANGE_LIMIT``. A rejoin's new occupancy also counts the symbols written
while the reads wait for the change, so the lane stays out with seed 1 and
rejoins at 249 with seed 3. The test accepts either there and holds the lane
to the outcome it took, and ``signoff/pending`` lists the band. ``far_loss_239``
had failed on these sources in its run of the bench, where the lane stood at
238 and the old test expected a realignment.

Every changed check was seen to fail on the RTL of commit ``6b266e7``
(before the mends), built with these tests:

::

   ERROR: decoder port: lane 2: group 37961 word 0000d000, sent 00034000 (slot 7 vs 8)
   ERROR: 0 held groups while lane 0 returned, 1 expected
   ERROR: lane 1 left the groups at group -1, not at its shifted marker's group 11879
   ERROR: group 11879 flagged as a marker group, lane 0's marker ends at 12295
   ERROR: EVENTS 0000 after the shift, lane 2's range error alone expected
   ERROR: group 11687 flagged as a marker group, lane 0's marker ends at 11783

The lines are from ``background_open_wrap``, ``early_return``, ``far_gain``
and ``far_loss``, the last four with the bench's error limit lifted in a
copy built for that check, so that the run reaches the test's own checks. On the mended RTL::

   far_loss: lane 2 left the groups at group 11687, its early marker at group 11687
   far_gain: lane 1 left the groups at group 11879, its late marker at group 11879
   far_gain: EVENTS 0020, LOCK_STATUS 0daa up to group 13408
   far_loss_94: occupancy 3 3 247 3 (after the rejoin)
   early_return: 1 held groups, longest pause of the decoder port 5232 ns, ending at 300726 ns

Each run of ``design.json`` was run in the simulator with seed 1 (the runs
that set their own seed kept it), on commit ``5ceb8bc``. The changed tests
were also run alone with seeds 2 and 3, where they pass.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Run
     - Result
   * - ``+test=workload``
     - PASS
   * - ``+test=acceptance +then=...+far_loss+far_loss_range+far_loss_94``
     - PASS
   * - ``+test=removed_symbol +then=deskew_range+rate_reversals``
     - PASS
   * - ``+test=lane_loss +then=...+broken_first_marker+withheld_reset``
     - PASS
   * - ``+test=resets +then=lane_step+silent_lane``
     - PASS
   * - ``+test=registers +then=...+edge_after_sign+edge_after_sign_retard``
     - PASS
   * - ``+test=doppler +then=full_pair+far_reset_0+...+late_join_1``
     - PASS
   * - ``+test=missed_marker +then=early_return+...+far_loss_239+far_gain``
     - PASS
   * - ``+test=reg_reset +then=lane_reset+rate_steps``
     - PASS
   * - ``+test=acceptance +seed=2 +then=random_acquisition``
     - PASS
   * - ``+test=random_traffic +seed=3 +then=marker_counts+align_age+idle_cycles``
     - PASS
   * - ``+test=fade +then=guard_light``
     - PASS

The sign-off bench on the same commit (``signoff run signoff/ppmrx.toml
--only lock,design,bench``) gave PARTIAL with bench PASS, 20 of 20 items.
Its runs took 83 s in all, over the 40 s that keeps gate simulation and
mutants short (55 s before these tests were added), which is left open.

Tests of a marker hold that runs out
------------------------------------

A lane whose marker is broken by a background photon has missed it, and a
missed marker does not change the alignment (specification, sections Sync
marker, Photon statistics and Realignment). Two tests hold the receiver to
this when as many aligned lanes miss a marker as bring it, so that the hold
runs out with no count of lanes to decide it. They run after ``far_gain`` in
the missed-marker run, so the bench keeps its twelve runs.

In each broken marker the second symbol carries a pulse of one photon in its
marker slot (12) and one background photon in data slot 4. The tie decides
the lower slot, so the lane sees a data symbol there and finds no marker.
Every other marker is whole, and no lane gains or loses a symbol. The
testbench's transmitter now judges a marker by the decided slot of such a
symbol, so the checker expects no marker from the lanes that miss it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - What it drives
     - What it checks
   * - ``half_missed``
     - ``MARKER_PERIOD`` 512, four lanes at 0 ppm aligned at occupancies
       20, 3, 3 and 16. Lanes 0 and 2 miss the marker ending at symbol
       11783, the second after the alignment, and lanes 1 and 3 bring it.
     - Every word of every lane at its own index with no erasure, checked
       by the model through the next marker. ``LOCK_STATUS`` 0x0FAA at each
       of 52 polls about 0.76 us apart, no lane leaving the groups, ``EVENTS``
       0x4000, ``REALIGN_COUNT`` 0, ``LANE_MISSED_MARKERS`` 1 for lanes 0 and
       2 and 0 for the others, the occupancies within 2 of those before, and
       the broken symbols delivered as sent.
   * - ``half_missed_pair``
     - As above with lanes 0 and 2 dark, so that lanes 1 and 3 align alone
       at occupancies 27 and 2. Lane 3 misses the marker ending at 11783.
     - As ``half_missed``, with ``LOCK_STATUS`` 0x0A88 and lane 3's missed
       marker alone.

Both tests were run alone in the simulator with seeds 1, 2 and 3, on the RTL
of commit ``9559bae`` and on the mended RTL of commit ``5a928e4`` (the tree
of ``0e8c2dd``, which merges it).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Test
     - ``9559bae``, seeds 1 to 3
     - ``5a928e4``, seeds 1 to 3
   * - ``half_missed``
     - FAIL, lanes 1 and 3 erased from group 11783, ``LOCK_STATUS`` 0x05AA
     - PASS, one held group of 9.11 to 9.12 us
   * - ``half_missed_pair``
     - FAIL, lane 1 erased from group 11783
     - PASS, one held group of 8.68 to 8.69 us

On ``9559bae`` the run stops at the bench's limit of 40 errors, a few groups
after the hold ends::

   76158000 ERROR: decoder port: lane 1: erasure in group 11783, sent 00000c00
   76158000 ERROR: decoder port: lane 3: erasure in group 11783, sent 00000c00
   76423700 ERROR: LOCK_STATUS 05aa at group 11798, 0faa expected

With the error limit lifted in a copy of the testbench (seed 1), the tests
reach their own checks. Lanes 1 and 3 (lane 1 in ``half_missed_pair``) stay
out until their next marker and rejoin there, with 1,010 and 514 errors in
all::

   89743700 ERROR: lane 1 left the groups at group 11783
   89743700 ERROR: lane 3 left the groups at group 11783
   93303700 ERROR: EVENTS 40a0 after the missed markers, expected 4000 under mask ffff
   76423700 ERROR: LOCK_STATUS 0888 at group 11828, 0a88 expected
   93303700 ERROR: EVENTS 4020 after the missed markers, expected 4000 under mask ffff

``REALIGN_COUNT``, the missed-marker counts and the occupancies were right
on ``9559bae`` as well. With the transmitter of ``9559bae``, which takes the
broken marker as whole, ``half_missed`` fails its plan check on the mended
RTL (``testbench plan: lane 0's marker at symbol 11783 still whole``).

On ``5a928e4`` the held group lasts as long as the oldest pending marker
needs to reach ``RANGE_LIMIT - MARKER_LENGTH``, which is 228 symbol times in
``half_missed`` (lane 3 at 16) and 217 in ``half_missed_pair`` (lane 1 at
27)::

   89743700 half_missed: 1 held groups, longest pause of the decoder port 9120 ns, ending at 76134 ns, 52 polls
   93303700 half_missed: EVENTS 4000 after the missed markers

The existing tests of a shift beyond a hold's reach and of held groups were
run alone on ``5a928e4`` as well, with seeds 1, 2 and 3. All pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Result on ``5a928e4``
   * - ``far_loss``
     - PASS, lane 2 leaves at its early marker (group 11687), stays out with
       seeds 1 and 2 and rejoins with seed 3
   * - ``far_loss_94``, ``far_loss_range``, ``far_loss_239``
     - PASS, lane 2 leaves at groups 11689, 11673 and 11770
   * - ``far_gain``
     - PASS, lane 1 leaves at its late marker (group 11879)
   * - ``early_return``, ``broken_first_marker``, ``withheld_reset``
     - PASS, one held group each

The twelve runs of ``design.json`` were run in the simulator with seed 1 (the
runs that set their own seed kept it) on the tree of ``0e8c2dd``, and all
pass. The missed-marker run, which also passes with seeds 2 and 3, now
simulates 1,214 us, below ``reg_reset`` at 2,304 us.

The sign-off bench on commit ``0e8c2dd`` (``signoff run signoff/ppmrx.toml
-j 2 --only lock,design,bench``) gave PARTIAL with bench PASS, 20 of 20
items, and both new tests passed in its simulator with one held group each
(9,156 and 8,688 ns). Its runs took 51 s in all, still over the 40 s of
``design.json``. Coverage and mutants were not run.
