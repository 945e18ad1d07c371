Timing loop for release 1.3
===========================

In release 1.2 a lane slips when its loop phase ``p_i`` crosses half a slot.
The dead zone of m = 0 is half a slot wide and ``p_i`` may rest anywhere in
it, so at a change of the measured offset ``p_i`` can lie half a slot from
the pulses. The error, taken the short way round, then drives ``p_i`` across
half a slot the wrong way and the lane slips against its drift. A lane whose
pulses drift against the common rate (its own clock offset, up to 200 ppm)
is followed by its proportional step alone, 2/64 of its error a symbol. At
200 ppm it lags the end of its interval by about 0.13 slot, stands near
0.32 slot when its pulses wrap, creeps towards 0.45 while they lie in
m < 0, and is pulled back to +1/4 once they reach the dead zone. It never
slips, its live framing stays a slot off, and the guard test of TRACK sends
it to LOST. With every lane at its own offset within 200 ppm, the model
loses lanes at every class of rate step.

The fix takes the slips from each lane's own wrap finder in ``slot_sync``.
The finder already sees the transmitter's wrap in the first symbol after it,
so the lane asks for its slip there, whatever the phase does. Three
refinements of the finder and a credit in the guard test make the change
whole. The loop keeps its phases, error, integrator and NCO, with its
latency unchanged, and no longer frames anything.

Model
-----

``scripts/framing_model.cpp`` (``make framing-model``, output in
``build/model/framing_model.txt``) runs the loop bit for bit as the RTL has
it, as release 1.2's model did, and adds the following.

* The lock test of TRACK: a dwell of 160 words (``DWELL`` 64), the total and
  the guard sum of the live framing as ``slot_sync`` masks them, and LOST
  when the guard sum times 32 exceeds the total or the total is below
  ``MIN_PHOTONS``. A lost lane is erased for 506 words (two search dwells
  and a verify dwell) and comes back to TRACK at the transmitter's framing
  with its phase cleared.
* Clock offsets: each lane's words come every 16 ns / (1 + ppm), and its
  pulses drift by ppm * 1e-6 slot per slot on top of the host's rate. The
  grid draws the four offsets within 200 ppm, four times for each pair of
  rates.
* Holds of 300 to 5,000 symbols, and the lone lane: three lanes still at
  rate 0 and one drifting by its own offset until it has wrapped ten times.
* The slip requests as ``timing_loop.sv`` forms them (see below), and the
  step timing: the host's rate reaches the loop from 16 cycles before the
  drift starts to 32 after it.
* ``--replay``, which reads a trace of the RTL and compares every line.

Run LM1 is ``make framing-model`` on the working tree of commit af98d91
with this model, 474 s on 4 threads. Run LM2 (section Release 1.3 in
metal) is the same target with release 1.3's variant and the random walks
added, and gives every figure of LM1 again. A symbol is off when its
delivered framing does not start a sent symbol. A slip goes against the drift when
its kind has neither the sign of the lane's drift nor that of the drift
before a change within the last 100 symbols. Every mechanism below is an
option of the model.

Against the RTL
---------------

``tests/loop/loop_trace_tb.sv`` instantiates the testbench and writes, for
every core edge, the words at each ``slot_sync``, ``DOPPLER`` at the loop,
``tracking``, ``track_start`` and ``frame_start``, and for every symbol its
m, decided slot, framing shift, finder zone, ``lane_phase`` and both slip
requests, with each taken slip and each failed guard test. Since run LT2
it also writes the guard and total sums of every dwell that TRACK judges. It also writes
the transmitter's symbol starts in the lane's slot count. ``make
loop-trace`` runs it in the simulator and replays the words in the model.
Run LT1 on release 1.2 (commit af98d91) gave no difference, and neither did
run LT2, the same runs with the dwell sums also compared.

====================  ==========  =========  =====  ====  ===========
Run                   Bench       Symbols    Slips  LOST  Differences
====================  ==========  =========  =====  ====  ===========
slow_doppler rate 0   FAIL        12,956     52     0     0
slow_doppler rate 1   FAIL        6,051      12     1     0
slow_doppler rate 2   PASS        12,958     24     0     0
slow_doppler rate 3   FAIL        7,074      13     1     0
doppler               PASS        12,631     128    0     0
lane_step (4 resets)  PASS        33,437     0      0     0
====================  ==========  =========  =====  ====  ===========

Release 1.1's RTL and testbench (``git archive 334c481``, probe with
``+define+LOOP_TRACE_LIVE_FRAMING``, model ``--mode=0 --flag-slips``) also
gave no difference over the Doppler run (12,631 symbols, 128 slips), and the
model's score of the testbench's own symbols is 180 off, the bench's "180
symbols off by a slot near 128 wraps". The loop and the score agree, so
release 1.1's gap (3.1 a wrap in the model, 1.4 in the RTL) lies in the
stimulus. The testbench starts the drift as the write of ``DOPPLER_HI`` is
issued, the rate reaches the loop 14 cycles later, and a symbol pops 5 to 6
cycles after it is sent, so the drift leads the rate at the loop by about 8
cycles. Release 1.2's model sent symbols 64 slots ahead and switched the
drift by time, so the queued symbols kept the old drift and it lagged the
rate by about 10 cycles. At 1/800 the 18 cycles between the two put 0.13
slot between the phase and the pulses at each step.

A second difference lay in release 1.2's model itself. It kept the slip
requests as a count that also took off a slip taken in the cycle in which a
crossing back had cancelled its request, and so asked for the opposite slip.
``timing_loop.sv`` drops the request instead (``advance_pending``,
``retard_pending``), and the lane stays a slot off. The model now does what
the RTL does. 400 runs of the testbench's Doppler sequence at 0 ppm, without
lock states:

=====================================  ===================  =====================
Loop                                   Step timing of FM1   Testbench's timing
=====================================  ===================  =====================
Release 1.1                            150,249 (3.13)       62,579 (1.30)
Release 1.2 with FM1's slip count      0                    0
Release 1.2 (RTL's slip count)         59,757               2,404
=====================================  ===================  =====================

Symbols off in 48,000 wraps, per wrap in brackets. With FM1's timing the
runs of release 1.1 have a median of 2.02 a wrap and a 90th percentile of
7.08, and 2 of 400 reach the RTL's 1.41, as FM1 found. With the testbench's
timing the median is 1.17 and the 90th percentile 1.49, and 328 of 400 lie
at or below 1.41. Release 1.2's 2,404 come from the few runs that lose a
slip (5 of 400 exceed 1.41 a wrap, the median run gives 0). The table of
the specification, section Framing at a slip, is therefore not a figure of
the RTL.

Mechanisms
----------

Each variant ran the lone lane (offsets of +-200, +-100 and +-50 ppm, each
lane in turn, 10 wraps), the slow steps (0 to +-1/1600 and +-1/3200 and
back, holds of 5,000 symbols, at least 10,000 wraps at each step to a
nonzero rate, 50,719 in all) and the grid (every step between two of 0,
+-1/3200, +-1/1600 and +-1/800, holds of 300 to 5,000 symbols, at least
10,000 wraps a step including the steps to 0, 1,030,396 in all). Offsets
lie within 200 ppm throughout. Off, erased and against count symbols and
slips, LOST counts losses of lock, and M stands for millions.

=====================  ======================  ===========================  ===============================
Variant                Lone lane (off, LOST,   Slow steps (off, erased,     Grid (off, erased, LOST,
                       against)                LOST, against)               against)
=====================  ======================  ===========================  ===============================
Release 1.2            1,106, 189, 74          250,798, 3.4 M, 16,646,      2,738,502, 33.4 M, 165,354,
                                               6,700                        54,901
(b) DOPPLER's sign     as release 1.2          158,825, 3.3 M, 16,228,      1,971,020, 32.6 M, 161,434,
                                               2,944                        18,663
(c) clear ``integ``    as release 1.2          242,439, 3.3 M, 16,575,      2,535,745, 32.2 M, 159,201,
                                               6,627                        52,223
(c) halve ``integ``    as release 1.2          245,611, 3.4 M, 16,592,      2,522,082, 32.3 M, 159,886,
                                               6,775                        52,096
(d) ``integ`` a lane   811, 152, 123           93,970, 1.5 M, 7,234,        726,586, 10.7 M, 52,835,
                                               3,412                        21,792
(b) (c) (d)            811, 152, 123           87,198, 1.6 M, 7,697,        633,077, 11.8 M, 58,584,
                                               2,430                        15,810
(a) finder's slips     0, 0, 0                 364, 808, 4, 2               10,063, 69,690, 345, 42
(a) and credit         0, 0, 0                 364, 606, 3, 2               9,252, 21,008, 104, 31
(a) refined            0, 0, 0                 38, 202, 1, 0                1,979, 58,984, 292, 3
(a) refined, credit    0, 0, 0                 38, 0, 0, 0                  863, 0, 0, 0
(chosen)
=====================  ======================  ===========================  ===============================

(b), (c) and (d) act on the phase, and the phase still decides the slips.
(b) blocks slips against a nonzero rate but not at rate 0, where a lane's
own offset sets its drift. (c) removes a residual that matters little once
the offsets differ, since most faults come from the dead zone and not from
the integrator. (d) lets each lane follow its own offset and cuts the
losses to a third, but a lane still rests at the far end of its dead zone
after a reacquisition. None gives the lone lane a slip at its wrap. (a) does, at
every wrap, because the finder sees the pulses themselves.

(a) alone leaves three faults of the finder, which the refinements mend.

* A wrap found on an edge pulse (m = 0 in data slot 1 or 14 of the live
  framing) stays tentative over further edge pulses and asks for its slip
  only when a symbol of the new sign confirms it. It is taken back by an
  interior dead-zone symbol, as before. Without the hold the grid loses 94
  lanes, and without the confirmation 26 slips go against the drift.
* After a wrap, a pulse outside the data slots (slot -1 or 16 holding more
  photons than the data slots) turns it back, as it already does before a
  wrap. Without it the grid loses 3 lanes.
* Guard credit: for a symbol whose delivered framing is a slot off the live
  one, the photons of live slot 16 (shift -1) or slot -1 (shift +1) are
  taken out of the guard sum, since they are that symbol's data pulse. The
  live framing is a slot off for the first symbol after each wrap, and at
  1/800 three such pulses in a dwell reach the guard limit. Without the
  credit the grid loses 292 lanes.

Moving the symbol in collection by the slip (``--early-slip``) halves the
losses without the credit (156 against 292). The credit alone removes them,
so it was not taken.

The chosen design over the grid, by class:

=================================  =========  ===  ======  ====  =======  =========  ============
Step class                         Wraps      Off  Erased  LOST  Against  Reversals  Most at one
=================================  =========  ===  ======  ====  =======  =========  ============
Between two rates of one sign      225,034    0    0       0     0        0          0
0 to +-1/800                       240,238    77   0       0     0        1,846      3
0 to +-1/1600 or +-1/3200          186,554    182  0       0     0        3,858      4
From a rate to 0                   60,374     230  0       0     0        5,704      4
From one sign to the other         318,196    374  0       0     0        9,052      5
=================================  =========  ===  ======  ====  =======  =========  ============

A reversal is a step that changes the sign of a lane's drift, which every
sign reversal does and which a step between 0 and a rate does to the lanes
whose offset has the other sign. Every symbol off lies at a reversal (849
within 400 symbols after one, and the one of the other 14 that was traced
came 3,000 symbols after a step to 0 at a lane of -1.7 ppm). Where the pulses
turn back inside a zone, the first symbol of the dead zone can be an edge
pulse, and one symbol cannot tell it from a wrap. The bound that the model
gives is therefore 0 for steps without a reversal and, at a reversal, at
most 5 symbols off (0.042 a reversal on average, 863 in 20,460), with no
lane lost and no slip against the drift. The walks of run LM2, which also
hold lanes at 0 between rates of opposite sign, found one reversal with 6
symbols off in a lane, so 6 is the model's bound for this design. Delivering each symbol one symbol
later, with the shift that the next one confirms (``--late-one``), halves
this to 476 and costs 32 registers a lane and a symbol of latency. It was
not chosen.

RTL copy
--------

The chosen design was written into a copy of ``slot_sync.sv`` in
``build/loop-trace/rtl-variants/finder-slips`` (nothing else changed) and
run through the same probe, with the model at ``--finder-slips
--hold-tentative --confirm-slips --post-guard --guard-credit``. The probe's
``+lone_lane=N +lone_ppm=P`` drifts one lane's pulses from the first aligned
group until the test writes its rate, about 900 symbols.

=========================================  ==================================  ======================================
Run                                        Release 1.2                         Copy
=========================================  ==================================  ======================================
slow_doppler rate 0 (0 to +1/1600)         FAIL, one slip against in every     PASS
                                           lane
slow_doppler rate 1 (0 to -1/1600)         FAIL, lane 2 LOST                   PASS
slow_doppler rate 2 (0 to +1/3200)         PASS                                PASS
slow_doppler rate 3 (0 to -1/3200)         FAIL, lane 0 LOST                   PASS
doppler, lane_step                         PASS                                PASS
Lone lane 1 at +200 ppm (rate 2 after)     no slip at its wrap, LOST (guard    a slip at each of its 4 wraps, no word
                                           6 of 189), run stopped at 41        wrong, no loss
                                           errors
Lone lane 2 at -200 ppm (rate 3 after)     as above                            as above
=========================================  ==================================  ======================================

Every line of every run was equal between the copy and the model. The bench
still fails the two lone-lane runs on its own slip count, which takes in the
lone lane's slips before the step. ``make loop-latency`` on the copy ran the
12 runs of the bench list, each ``BENCH PASS``, with "longest 12 core cycles
over 496790 evaluations of the assertion, limit 12".

Size
----

The change adds to each ``slot_sync`` a 2-bit slip count and a 2-bit guard
credit, all on ``core_clk`` in the lane's region, and the logic beside the
finder. ``make loop-cells`` synthesizes the module alone against a 12 ns
clock.

========================  ===========  ===========  =================
Module (alone)            Release 1.2  Change       Difference
========================  ===========  ===========  =================
``slot_sync`` cells       3,438        3,510        +72 a lane, +288
``slot_sync`` flip-flops  700          704          +4 a lane, +16
``timing_loop`` cells     4,848        4,698        -150 (optional)
``timing_loop`` flops     1,098        1,062        -36 (optional)
========================  ===========  ===========  =================

``timing_loop`` can stay as it is. Its slip test then drives only inputs
that ``slot_sync`` ignores, and because synthesis keeps every register, its
36 registers stay unless the RTL removes them (last two rows, a copy
without the slip test). No register stage is added between a lane word and
the phase update, so the loop latency stays at 12 cycles.

Release 1.3 as built
--------------------

The chosen design needs new ``core_clk`` registers in the lane regions and
changes inside the wrap finder's synthesized logic. Release 1.3 is a change
on release 1.2's routed database that adds gates beside existing pins
(``runs/eco-1.3.rst``) and rebuilds none of that logic, so it leaves the
chosen design's finder refinements for a later change. Release 1.3
(``eco/rtl.patch``) keeps release 1.2's finder as it is and takes each
lane's slips from the finder's registered framing shift instead. ``slot_sync`` asks for an advance when ``shift`` is -1, no wrap is
tentative, ``previous_length`` is 20 (bits 2 and 0) and neither
``stage1_advanced`` nor ``stage1_retarded`` is set, so that a slip decided
in the last two cycles has reached the finder first. A retard is asked for
in the same way with ``shift`` at +1. These requests drive ``frame_length``
and ``slip_apply`` in place of the loop's, which the loop still forms and
nobody reads. The guard sum of TRACK adds a word's stage 2 guard count
only while the registered shift is 0 (``counted_guard``).

The model runs this as ``--metal-eco``, which is ``--shift-slips`` and
``--shift-guard`` together. The request is formed from the lane's shift,
take-back flag and last two decided lengths as the registers hold them in
the cycle of the decision, and each word's guard count is added three
cycles after the word, with the shift of that cycle.

Against the RTL
~~~~~~~~~~~~~~~

``make loop-trace`` takes ``LOOP_TRACE_RTL`` and ``LOOP_TRACE_TB`` for the
folders of the RTL and the testbench (``rtl`` and ``tb`` by default). The
probe now also writes the guard and total sums of every dwell that TRACK
judges, and the model must give the same lines. Run LT2 used
``build/eco/src`` as ``make eco-source`` made it (``eco/rtl.patch``
d2e778c2, ``eco/testbench.patch`` 5dabad38), first with release 1.2's
testbench and runs, then with release 1.3's testbench.

==================  ===========  =======  =======  =====  ====  =====  ===========
Run                 Testbench    Bench    Symbols  Slips  LOST  Dwell  Differences
==================  ===========  =======  =======  =====  ====  =====  ===========
slow_doppler 0      ``tb``       PASS     12,956   44     0     200    0
slow_doppler 1      ``tb``       PASS     12,962   46     0     200    0
slow_doppler 2      ``tb``       PASS     12,958   24     0     200    0
slow_doppler 3      ``tb``       PASS     12,960   24     0     200    0
doppler             ``tb``       PASS     12,631   128    0     196    0
lane_step           ``tb``       PASS     33,437   4      0     512    0
rate_steps          release 1.3  FAIL     208,271  1,722  0     3,252  0
rate_reversals      release 1.3  FAIL     103,040  1,496  1     1,608  0
lone_lane           release 1.3  PASS     47,011   26     0     732    0
doppler             release 1.3  PASS     12,631   128    0     196    0
slow_doppler 0-3    release 1.3  PASS     51,994   138    0     800    0
==================  ===========  =======  =======  =====  ====  =====  ===========

Every symbol, slip, dwell and TRACK failure line was equal. Release 1.2's
own runs through the same probe (LT2, ``make loop-trace``) were equal too,
200, 92, 200, 108, 196 and 512 dwell lines included. Release 1.3's
testbench fails both step runs on its framing bound of 0 a wrap, and
rate_reversals also on the erasures of its lost lane. The model's score of
the bench's symbols gives 1 off in rate_steps and 44 in rate_reversals (one
in lane 0 at the step from -1/800 to +1/1600, 43 in lane 3), from these
events.

* rate_steps, lane 3, -1/1600 to 0 to +1/800: over the hold at 0 the finder
  stays in POST_RETARD, where only m < 0 finds a wrap. The first symbol
  after the transmitter's advance wrap has m = 0 in slot 1, so it is framed
  a slot off, and the next one (m = -1) finds the wrap. One symbol off.
* rate_reversals, lane 3, -1/800 to +1/800: the lane was in ARM_RETARD
  when its pulses turned back. A symbol with m = 0 in slot 14 was taken for
  a retard wrap on an edge pulse, and the next one (m = 0 in slot 0) is
  edge-valid but outside the interior, which in release 1.2's finder
  confirms the wrap. The shift of +1 then asked for a retard slip against
  the new drift. The live framing stayed a slot off with the shift at 0, so
  43 symbols were delivered off until the dwell's guard test failed (guard
  9, total 212) and the lane went to LOST.

Replaying the doppler trace of the patched RTL with ``--shift-slips``
alone (the guard gate left out) gives 11 of 196 dwell lines different, and
the target exits nonzero, so the gate is both exercised and checked.

Figures
~~~~~~~

Run LM2 is ``make framing-model`` with this model, 749 s on 4 threads. It
gives every figure of LM1 above again, line for line, and adds release
1.3's variant, release 1.3 without the guard gate, and random walks. The
grid only steps back and forth between two rates, so it never holds a lane
at 0 between rates of opposite sign. A walk starts at 0 and steps 400
times to a rate drawn from the other six, with holds of 300 to 5,000
symbols, 64 walks each at its own offsets.

=====================  ===============  ===========================  ===============================  ===============================
Variant                Lone lane (off,  Slow steps (off, erased,     Grid (off, erased, LOST,         Walks (off, erased, LOST,
                       LOST, against)   LOST, against)               against)                         against)
=====================  ===============  ===========================  ===============================  ===============================
Release 1.2            1,106, 189, 74   250,798, 3.4 M, 16,646,      2,738,502, 33.4 M, 165,354,      8,892,755, 95.4 M, 472,341,
                                        6,700                        54,901                           141,973
Chosen                 0, 0, 0          38, 0, 0, 0                  863, 0, 0, 0                     2,394, 0, 0, 0
Release 1.3            0, 0, 0          364, 606, 3, 0               9,188, 21,008, 104, 14           24,844, 52,116, 258, 45
Release 1.3 without    0, 0, 0          364, 808, 4, 0               10,462, 81,002, 401, 19          not run
the guard gate
=====================  ===============  ===========================  ===============================  ===============================

The walks hold 3,480,167 wraps. In the lone-lane runs release 1.3 slips at
every wrap of the lone lane (0 wraps without a slip in 24 runs of 10 to 12
wraps), and the other lanes never slip.

A lane reverses at a step when its drift (the rate plus its own offset)
changes sign, or when it now drifts against the direction of its last
wrap, which a hold at 0 between rates of opposite sign can leave behind.
Symbols off at a reversal are those that the lane delivers off from that
step to the next. Release 1.3 over LM2's grid, by class:

=================================  =======  =====  ======  ====  =======  ===========  ===========  ============  ======================
Step class                         Wraps    Off    Erased  LOST  Against  Steady lane  Lane         Kept lanes    Lost lanes (off before,
                                                                          steps, off   reversals    1, 2, 3 off   most in one lane)
=================================  =======  =====  ======  ====  =======  ===========  ===========  ============  ======================
Between two rates of one sign      225,034  0      0       0     0        6,328, 0     0            0, 0, 0       0
0 to +-1/800                       240,238  1,140  2,626   13    1        1,842, 0     1,846        63, 5, 1      13 (1,064, 161)
0 to +-1/1600 or +-1/3200          186,554  1,861  4,242   21    1        3,694, 0     3,858        172, 19, 3    21 (1,642, 164)
From a rate to 0                   60,374   2,267  4,848   24    9        5,536, 0     5,704        229, 16, 2    24 (2,000, 222)
From one sign to the other         318,196  3,920  9,292   46    3        0            9,052        355, 30, 5    44 (3,490, 199)
=================================  =======  =====  ======  ====  =======  ===========  ===========  ============  ======================

Erasures are charged to the step at which the lane was lost (506 words,
202 symbols a loss). Every reversal in the grid changes the sign of the
drift. The walks add the other kind, and the testbench's lanes have no
clock offset, so LM2 also runs release 1.3 at 0 ppm.

==================  =========  ======  ======  ====  =======  ===========  ===========================  ===========================
Run                 Wraps      Off     Erased  LOST  Against  Steady lane  Sign changes (lanes, most    Against the last wrap
                                                              steps, off   off kept, lost, most off     (lanes, most off kept, lost,
                                                                           before a loss)               most off before a loss)
==================  =========  ======  ======  ====  =======  ===========  ===========================  ===========================
Walks               3,480,167  24,844  52,116  258   45       43,631, 0    58,546, 3, 245, 318          223, 1, 0
Grid at 0 ppm       580,977    3,148   8,080   40    3        10,088, 0    8,368, 3, 37, 162            none
Walks at 0 ppm      3,389,098  22,991  47,268  234   78       51,436, 0    43,452, 5, 187, 407          7,512, 3, 37, 206
Chosen, walks       3,480,167  2,394   0       0     0        43,631, 0    58,546, 6, 0                 223, 1, 0
==================  =========  ======  ======  ====  =======  ===========  ===========================  ===========================

Lanes counts lane reversals, lost counts those in which the lane lost its
lock. At 0 ppm a lane at rate 0 has no drift, so every step from 0 to a
rate against the lane's last wrap is a reversal of the second kind, and
7,512 of them arise in the walks. The most symbols off at one step over
all four lanes together is 318 in the walks and 407 in the walks at 0 ppm,
both from a lane that was lost.

Every fault of release 1.3 lies at a reversal. Where the pulses turn back
inside an arming zone, the finder of release 1.2 can take an edge pulse for
a wrap and confirm it with any edge-valid symbol outside the interior, as
in rate_reversals above. The lane then slips once against its new drift and
is framed a slot off with its shift at 0, which the finder cannot see. With
the data pulses in slots 0 and 15 the only ones in the guard slots, the
guard test of TRACK fails within one to a few dwells, and the lane is
erased until it reacquires. This happens at about one lane reversal in 200
(102 of 20,460 in the grid, 245 of 58,769 in the walks, 224 of 50,964 in
the walks at 0 ppm). The chosen design avoids it through its confirmation
rule and guard credit and keeps every lane.

Earlier runs of the RTL at these steps, outside this record and not
repeated here, found no fault at any step between two rates of one sign or
between 0 and a rate (192 runs, holds of 300 to 5,000 symbols), none in 12
runs of 20,000 symbols at +-1/800, a slip at every wrap of a lone lane, 1
to 3 symbols off in a lane in 33 of 144 runs with a reversal and a lane
lost in 2 of them, and the single symbol off of rate_steps above. The
model agrees with each of these. It gives no fault at a step without a
reversal, a slip at every lone wrap, at most 3 symbols off in a lane that
keeps its lock at the grid's reversals at 0 ppm, and a loss at 0.4 % of
lane reversals there (37 of 8,368). If those runs held one reversal of
four lanes each, these rates predict about 23 runs with a lane off and 2
or 3 with a lane lost. The walks at 0 ppm also find the rarer cases that 144
runs would not reach: 4 and 5 symbols off at a sign reversal (4 of 43,452
lane reversals), and losses at a step from 0 against the last wrap (37 of
7,512).

The bound that the specification can state for release 1.3 is therefore 0
symbols off or erased and no lane lost for every step without a
reversal, steps between two rates of one sign and from and to 0 included.
At a reversal, whether the drift changes sign or turns against the lane's
last wrap after a hold at 0, a lane that keeps its lock delivers at most 5
symbols off (3 at the offsets of 200 ppm, 5 at 0 ppm), and a lane can be
lost. A lost lane has no bound on the symbols it delivers off before the
guard test of TRACK catches it (up to 407 in the model) and is then
erased for 506 words. The slips counted against the drift (14 in the
grid, 78 in the walks at 0 ppm) were not traced one by one. A wrong slip
at a turn counts as against only when it comes more than 100 symbols after
the step.

Size
~~~~

The patch adds no register. The requests and the guard gate are
combinational on registers that release 1.2 already has (``shift``,
``tentative``, ``previous_length`` bits 2 and 0, ``stage1_advanced``,
``stage1_retarded`` and ``stage2_track_guard``). The logic is 17 gates a
lane. As ``eco/lanes.tcl`` stands, lane 0's entries are 25 new cells on
filler sites, 17 gates (seven AND2, five NOR2, three NAND2, an OR2 and an
inverter) and eight buffers that copy the registers read, and the header
of ``eco/change.tcl`` says that the lane regions' spare gates could not
carry these nets within the slew limit, so the change is not metal-only
(``runs/eco-1.3.rst``, section Metal-only attempts).

Commands
--------

``tests/loop/finder-slips.patch`` holds the change to ``slot_sync.sv`` and
``tests/loop/loop-without-slips.patch`` the optional removal from
``timing_loop.sv``. ``make loop-variants`` applies each to a copy of
``rtl/`` in ``build/loop-trace/rtl-variants``.

::

   make framing-model        # LM2: every model figure above, 749 s on 4 threads
   make loop-trace           # LT2: release 1.2 against the model, 6 of 6 equal
   make eco-source           # build/eco/src, release 1.3's RTL and testbench
   make loop-trace LOOP_TRACE_RTL=build/eco/src/rtl LOOP_TRACE_DIR=build/loop-trace/metal-eco-r12 \
     LOOP_TRACE_MODEL=--metal-eco                                     # release 1.2's runs, 6 of 6 equal
   make loop-trace LOOP_TRACE_RTL=build/eco/src/rtl LOOP_TRACE_TB=build/eco/src/tb \
     LOOP_TRACE_DIR=build/loop-trace/metal-eco-r13 LOOP_TRACE_MODEL=--metal-eco \
     LOOP_TRACE_RUNS="+test=rate_steps +test=rate_reversals +test=lone_lane +test=doppler \
       +test=slow_doppler,+rate=0 +test=slow_doppler,+rate=1 +test=slow_doppler,+rate=2 \
       +test=slow_doppler,+rate=3"                                   # release 1.3's runs, 8 of 8 equal
   make loop-trace LOOP_TRACE_RTL=build/eco/src/rtl LOOP_TRACE_DIR=build/loop-trace/metal-eco-bad \
     LOOP_TRACE_MODEL=--shift-slips LOOP_TRACE_RUNS=+test=doppler   # guard gate left out, fails
   make loop-trace LOOP_TRACE_RTL=build/loop-trace/rtl-variants/finder-slips \
     LOOP_TRACE_DIR=build/loop-trace/finder-slips \
     LOOP_TRACE_MODEL="--finder-slips --hold-tentative --confirm-slips --post-guard --guard-credit" \
     LOOP_TRACE_RUNS="+test=slow_doppler,+rate=0 +test=slow_doppler,+rate=1 +test=slow_doppler,+rate=2 \
       +test=slow_doppler,+rate=3 +test=doppler +test=lane_step \
       +test=slow_doppler,+rate=2,+lone_lane=1,+lone_ppm=200 \
       +test=slow_doppler,+rate=3,+lone_lane=2,+lone_ppm=-200"       # the copy, 8 of 8 equal
   make loop-trace LOOP_TRACE_DIR=build/loop-trace/lone \
     LOOP_TRACE_RUNS="+test=slow_doppler,+rate=2,+lone_lane=1,+lone_ppm=200 \
       +test=slow_doppler,+rate=3,+lone_lane=2,+lone_ppm=-200"       # release 1.2's lone lane
   make loop-cells           # slot_sync alone, release 1.2 and the copy
   make loop-cells LOOP_CELLS_TOP=timing_loop LOOP_CELLS_MODULES="ppmrx_pkg.sv timing_loop.sv" \
     LOOP_CELLS_VARIANT=build/loop-trace/rtl-variants/loop-without-slips LOOP_CELLS_DIR=build/loop-trace/cells-loop
   make loop-latency LOOP_DIR=build/loop-trace/latency THREADS=1 \
     RTL_FILES="<design.json's files under build/loop-trace/rtl-variants/finder-slips>" \
     LOOP_PACKAGE_SOURCE=build/loop-trace/rtl-variants/finder-slips/ppmrx_pkg.sv \
     LOOP_PACKAGE=build/loop-trace/rtl-variants/finder-slips/ppmrx_pkg.sv

Release 1.1's trace used ``git archive 334c481 rtl tb design.json`` into
``build/loop-trace/release-1.1`` and ``make loop-trace`` with
``LOOP_TRACE_SOURCES`` set to its files,
``LOOP_TRACE_DEFINES=+define+LOOP_TRACE_LIVE_FRAMING`` and
``LOOP_TRACE_MODEL="--mode=0 --flag-slips"``.

Release 1.3's figures are in ``build/model/framing_model.txt``, after the
lines ``variant metal-eco``, ``walks metal-eco`` and ``release 1.3 at 0
ppm``. Each comes from one call of the model, which can be run alone, for
example the walks at 0 ppm:

::

   build/model/framing_model --rates=0,3200,-3200,1600,-1600,800,-800 --hold=300-5000 \
     --walk=400 --walks=64 --ppm=0 --threads=4 --metal-eco

The comparison was seen to fail on a model that does not match the RTL.
``make loop-trace LOOP_TRACE_DIR=build/loop-trace/bad-input
LOOP_TRACE_RUNS=+test=doppler LOOP_TRACE_MODEL=--finder-slips`` reports 206
of 231 slip lines and 7,884 of 12,660 symbol lines different and exits
nonzero.

Release 1.3 with the finder's refinements
-----------------------------------------

The first release 1.3 lost lanes at turns because it kept release 1.2's
finder. The chosen design's refinements of the finder need no register of
their own: only its slip count and guard credit do. Release 1.3 therefore
takes two of them into ``eco/rtl.patch`` and keeps its slips from the
settled framing shift and its guard gate.

* A wrap found on an edge pulse stays tentative over a further edge pulse
  (m = 0 outside slots 2 to 13) in the zone after the wrap. A symbol of the
  dead zone takes it back, as before, and a symbol of either sign confirms
  it. Since no slip is asked while a wrap is tentative, the lane slips only
  once the wrap is confirmed.
* After a wrap, with the shift at 0, a pulse beside the data slots (slot
  -1 after an advance wrap, slot 16 after a retard wrap) turns the wrap
  back, as it finds a wrap before one.

The model runs this as ``--metal-eco --hold-tentative --post-guard``
(variant ``release-1.3``, ``MODEL_RELEASE`` in ``scripts/scripts.mk``). Run
LM3 is ``make framing-model`` on the tree of the commit that adds the
variant, 750 s on 4 threads. It gives every figure of LM2 again and adds
the variant, also at 0 ppm, where the testbench's lanes are.

=====================  ===============  ===========================  ===============================  ===============================
Variant (run LM3)      Lone lane (off,  Slow steps (off, erased,     Grid (off, erased, LOST,         Walks (off, erased, LOST,
                       LOST, against)   LOST, against)               against)                         against)
=====================  ===============  ===========================  ===============================  ===============================
Chosen                 0, 0, 0          38, 0, 0, 0                  863, 0, 0, 0                     2,394, 0, 0, 0
First release 1.3      0, 0, 0          364, 606, 3, 0               9,188, 21,008, 104, 14           24,844, 52,116, 258, 45
Release 1.3            0, 0, 0          38, 0, 0, 0                  863, 0, 0, 0                     2,394, 0, 0, 0
Release 1.3 at 0 ppm   not run          not run                      339, 0, 0, 0 (580,977 wraps)     2,114, 0, 0, 0 (3,389,098)
=====================  ===============  ===========================  ===============================  ===============================

Release 1.3 gives the chosen design's figures line for line on every step
class. Every symbol off lies at a step that turns a lane's pulses back:
steps that keep a lane's direction give 0 off in every class of the grid
and the walks, at 200 ppm and at 0 ppm. The most symbols off that one lane
delivers from a turning step to the next are 5 in the grid and 6 in the
walks at 200 ppm, and 4 and 5 at 0 ppm. No lane is lost, none erased, and
no slip goes against the drift. The specification (section Bound at a turn)
takes 6 as ``TURN_FRAMING_BOUND``, and the bench holds each turning step of
``rate_steps`` and ``rate_reversals`` to it and every other step to 0.

``make loop-trace`` on the patched RTL and testbench with
``LOOP_TRACE_MODEL="--metal-eco --hold-tentative --post-guard"`` (run LT3)
replayed ``rate_reversals``, ``rate_steps``, ``lone_lane``, ``doppler`` and
the four ``slow_doppler`` runs with 0 lines different in every one. The
model's score of the bench's own symbols is 3 off in ``rate_reversals``
(lane 0 one at -1/800 to +1/1600, lane 3 two at -1/1600 to +1/1600) and 1
in ``rate_steps`` (lane 3 at 0 to +1/800 after -1/1600), all at turns.

The bench's combined run ``test=reg_reset,then=lane_reset+rate_steps``
passes, but its replay differs in one symbol line, the first after the
lane reset (``RTL (none)`` against the model's symbol 10960 of lane 3). The
same line differs with the first release 1.3 testbench, so it lies in the
model's replay of a lane reset, not in the change. It stays open.

What was not run
----------------

* ``rtl/`` is unchanged. The copy was run on the runs above and the bench
  list only, not on the coverage, the mutants or the sign-off, and the
  whole block was not synthesized or laid out with it. The new paths (the
  slip count into ``frame_length`` and the credit in the stage 3 guard sum)
  were not timed.
* ``make slow-doppler`` was not run on the copy. Its runs are the four
  ``slow_doppler`` runs of the table above, which passed through the probe.
* The model leaves out the testbench's markers and random photon counts,
  acquisition's own failures (a lost lane comes back at the right offset
  after 506 words) and the rejoin at the next marker, so its erasures are
  a lower bound.
* A finer phase detector was not modelled. The testbench's pulses give m
  only three values, and the ends of the dead zone are already what the
  detector uses.
* The lone-lane runs of the RTL last about 900 symbols, four wraps.
* The specification's table of symbols off (section Framing at a slip) and
  the slow Doppler row of ``runs/tests-1.2.rst`` still give release 1.2's
  first model's figures.
* Release 1.3's RTL went through the probe on the 14 runs of its table
  only. No RTL run steps from a hold at 0 against a lane's last wrap often
  enough to show the losses that the walks find there (37 of 7,512 at 0
  ppm), and the RTL run with a lost lane is a sign reversal.
* The earlier RTL figures quoted with the model's were not run again here.
* The walks ran for release 1.2, the chosen design and release 1.3 only,
  and release 1.3 without the guard gate ran on the lone lane, the slow
  steps and the grid only.
* The size of release 1.3 was taken from the patch and from
  ``eco/lanes.tcl``. It was not synthesized here, and its placement and
  timing belong to the change's own runs.
