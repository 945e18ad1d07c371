Tests of release 1.3: the timing loop at rate steps
===================================================

Release 1.3 changes the timing loop so that every lane slips only with its
drift and frames every symbol exactly at any step of the Doppler rate, slow
steps and reversals included, and so that a lone lane slips at its own wraps
with ``DOPPLER`` at 0. ``VERSION`` reads 0x0103. The tests below were written
from the specification of the loop (sections Timing loop, Slips and Framing
at a slip) and the requirements of release 1.3, before that RTL. Each new
test was run on release 1.2's RTL, where it must fail, and every test of
release 1.2 was run again with the new testbench.

The testbench of release 1.3 is ``eco/testbench.patch``, which ``patch -p1``
applies to ``tb/ppmrx_tb.sv`` in a copy of the repository. The bench list is
``eco/bench_plusargs.json``. ``tb/ppmrx_model.sv`` is unchanged.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 46 24 12

   * - Test
     - What it checks
     - Release 1.2's RTL
     - First release 1.3 RTL, bound 0 at every step
   * - ``+test=rate_steps``
     - Every step between two of the rates 0, 1/3200, 1/1600 and 1/800 slot
       per slot that does not reverse the sign (24 steps, the slow steps from
       and to 0 first), each after 300 to 5,000 symbols at its first rate, with the
       lane clocks at -180, +200, -60 and +130 ppm. No symbol framed a slot
       off or erased at any wrap, no erasure, ``LOCK_STATUS`` 0x0FAA at
       every poll, ``LANE_LOSS_COUNT`` 0, ``EVENTS`` 0, no slip against the
       drift, and slips equal to wraps each way at every hold at 0.
     - FAIL at the first step, 0 to +1/3200 after 5,000 symbols at 0
     - FAIL, 2 symbols off after 0 to +1/800
   * - ``+test=rate_reversals``
     - Every step from one sign to the other (18 steps), between a step from
       0 to +1/800 and one back, with the same holds, clocks and checks.
       The slip counts may differ by one each way for each reversal.
     - FAIL, a symbol off at -1/800 to +1/1600, then lane 0 a slot late
       after +1/1600 to -1/1600
     - FAIL, 2 symbols off, then lane 3 out of the groups at -1/1600 to
       +1/1600
   * - ``+test=lone_lane``
     - ``DOPPLER`` at 0 and all lane clocks at 0 ppm. Each lane in turn
       drifts alone (+200, -200, +100 and -150 ppm, 8, 8, 4 and 6 wraps)
       and stops mid-slot. It must slip once at each wrap, the others never,
       with no symbol off, no loss and ``LOCK_STATUS`` 0x0FAA.
     - FAIL, lane 0 lost just after its first wrap
     - PASS, one slip at each of 26 wraps, 0 symbols off
   * - ``+test=doppler`` (tightened)
     - The slips of each phase equal the wraps exactly, with none against
       the drift, where release 1.2 allowed two either way and one against.
       The bound of 0 symbols off stays.
     - PASS, 16 slips for 16 wraps in every lane and phase
     - PASS
   * - ``+test=slow_doppler +rate=N``
     - The step of ``make slow-doppler``, now through the same sequence and
       checks as ``rate_steps``, with 900 symbols at each rate.
     - FAIL for N = 0, 1 and 3, PASS for N = 2
     - PASS for N = 0 to 3
   * - ``VERSION``
     - 0x0103 in ``registers`` (twice) and ``resets`` (once).
     - FAIL, as intended
     - PASS

Slip counts
-----------

The slip counters are read at the end of every hold, and that read must show
no slip against the hold's rate (at 0, against the rate before). At the end
of a hold at rate 0 the pulses stand still on one side of the half-slot
point, and the lane phase must lie in the interval that their measured
offset allows, so no slip can be pending there. The sums since the start of
the steps must then equal the wraps of the lane's transmitter each way.

A reversal is the one place where a lane can honestly end one slip short or
over in both directions at once. A slip of the old rate still pending at the
step is undone when the pulses cross back, or one taken just ahead of a wrap
that never comes is taken back with the new rate. ``rate_reversals``
therefore allows a difference of one each way for each reversal, with the
net count exact, and it reads the old rate's counter right after each
reversal, so that a slip of the old rate that lands just after the step is
not counted against the new rate. The register reads take about 0.6 us each,
so that read spans some tens of symbols.

In ``doppler`` the counts are read 75 symbols after the return to rate 0. A
slip still pending there would be taken later against the drift of the next
phase, or never, so the exact count loses nothing.

The ``+-2`` that ``doppler`` and ``slow_doppler`` allowed in release 1.2 is
kept nowhere. The first release 1.3 testbench held every step to 0 symbols
off a wrap (``STEP_FRAMING_BOUND`` and ``REVERSAL_FRAMING_BOUND``). Since
the specification gives ``TURN_FRAMING_BOUND`` (section Bound at a turn),
each lane is judged from one step to the next: 0 at a step that keeps the
direction of its wraps, and at most 6 at one that turns its pulses back
(see `At a turn`_ below).

The lone lane's clock offset moves its pulses by that many millionths of a
slot in each slot, 1/5,000 slot per slot at 200 ppm, which gives one wrap in
5,000 slots (250 symbols). That is slower than the slowest Doppler rate of
the steps, 1/3200. Its lane clock stays at 0 ppm like the others.

Lines printed on release 1.2's RTL
----------------------------------

From ``signoff run build/tb-eco/signoff-1.2.toml --only design,bench --out
build/tb-eco/signoff-r12b``. The configuration names a design description
with the patched copy of the testbench, release 1.2's RTL and the bench list
of ``eco/bench_plusargs.json``. Each new test runs last in its run, so the
tests before it were checked too.

``rate_steps`` (run ``test=reg_reset,then=lane_reset+rate_steps``) loses lane
3 at the first step::

   442503700 rate_steps: DOPPLER 007ae148, 0.000313 slot per slot after 5000 symbols at 0
   460434000 ERROR: decoder port: lane 3: erasure in group 17369, sent 00000003
   462054000 rate_steps: stopped after 41 errors
   BENCH FAIL

``rate_reversals`` (run ``test=removed_symbol,then=deskew_range+rate_reversals``)::

   566023700 ERROR: 1 symbols off by a slot or erased near 12 wraps at +1/1600 after the step from -1/800
   582870000 ERROR: decoder port: lane 0: group 18864 word 0001c000, sent 00007000 (slot 7 vs 6)
   584418000 rate_reversals: stopped after 41 errors
   BENCH FAIL

``lone_lane`` (run ``test=registers,then=phase_step+lone_lane``) loses lane 0
at its first wrap::

   346023700 lone_lane: lane 0 pulses drift 200 ppm, 0.00020000 slot per slot, for 8 wraps
   351383700 lone_lane: lane 0 transmitter wraps at symbol 12632
   353670000 ERROR: decoder port: lane 0: erasure in group 12638, sent d0000000
   355206000 lone_lane: stopped after 41 errors
   BENCH FAIL

``slow_doppler`` ran in the simulator with the plusargs of ``make
slow-doppler``, one run for each N, on the same copy. The +1/1600 step slips
twelve times ahead and once back for eleven wraps in two lanes, as release
1.2's record found::

   138103700 ERROR: lane 0 slipped 3 ahead and 1 back at 0 after the step from +1/1600, 1 against the drift
   138103700 ERROR: lane 0 slipped 12 ahead and 1 back for 11 wraps ahead and 0 back over 0 reversals, at 0 after the step from +1/1600

At -1/1600 lane 0 leaves the groups (``108558000 ERROR: decoder port: lane 0:
erasure in group 13782``), and at -1/3200 lane 1 frames its symbols a slot
late (``74970000 ERROR: decoder port: lane 1: group 12942 word 00007000, sent
00001c00 (slot 6 vs 5)``).

The bench stops a run at 40 errors, so on release 1.2's RTL each new test
shows only its first failing step. A copy of the testbench with the limit
lifted (not part of the patch) ran the whole sequences in the simulator.
After the first failing step nearly every hold showed errors (24 of 25 in
``rate_steps``, 16 of 21 in ``rate_reversals``, up to 1,489 symbols off in
one hold), mostly because lanes lost at one step were still out of the
groups or a slot off at the next, so only the first failing step of each
test is a finding. In ``lone_lane`` every lane failed. Each lost lock 3 or 4
times, and none slipped with its wraps (lane 0, no slip for 8 wraps ahead,
lane 3, 1 slip ahead and 2 back for 6 wraps back).

Release 1.2's tests with the patch
----------------------------------

On release 1.2's RTL the sign-off bench ran 16 of 20 items to a pass. Eight
runs pass whole. In the four that fail, every release 1.2 test passes except
the ``VERSION`` checks, which release 1.3 changes on purpose:

* ``test=resets,then=lane_step``, in ``resets``:
  ``156023700 ERROR: VERSION right after the core reset (01) reads 0102, expected 0103``
* ``test=registers,then=phase_step+lone_lane``, in ``registers``:
  ``1863700 ERROR: VERSION (01) reads 0102, expected 0103`` and the same for
  ``VERSION after a write``

``lane_step``, ``phase_step``, ``removed_symbol``, ``deskew_range``,
``reg_reset`` and ``lane_reset`` print no error in those runs, and the
tightened ``doppler`` passes. The same runs in the simulator gave the same
verdicts.

The bench
---------

The bench keeps its twelve runs and every test and seed of release 1.2. A run
may now name several further tests, as ``+then=A+B``, each started from all
resets with its own plan. The new tests follow short runs:

=============================================================  =============================
Run                                                            Added
=============================================================  =============================
``+test=removed_symbol +then=deskew_range+rate_reversals``     ``rate_reversals``
``+test=registers +then=phase_step+lone_lane``                 ``lone_lane``
``+test=reg_reset +then=lane_reset+rate_steps``                ``rate_steps``
=============================================================  =============================

``make slow-doppler`` still runs ``slow_doppler`` for each N, and
``rate_steps`` covers its four steps in the bench.

On release 1.3's RTL
--------------------

The RTL of release 1.3 is release 1.2's with ``eco/rtl.patch`` of 23:23 UTC
(sha256 ``d2e778c2``), as ``build/eco/src`` holds it. The same bench ran on
it (``signoff run build/tb-eco/signoff-1.3.toml --only design,bench --out
build/tb-eco/signoff-r13b``), and bench 18 of 20 items passed. Every release
1.2 test passes, ``VERSION`` included, and so does ``lone_lane``.
``rate_steps`` and ``rate_reversals`` fail and stay in the bench. An
earlier copy of ``build/eco/src`` with only the ``VERSION`` change (run
``build/tb-eco/signoff-pre13``) failed the three new tests as release 1.2
does.

``rate_steps`` runs its whole sequence. In this run (seed 1) every slow
step and every step between rates of one sign keeps all lanes exact, with
slips equal to wraps at each hold at 0, no loss and no event. Two symbols
are off, each the symbol just after the first wrap of its lane after the
step from 0 to +1/800. The pulses had stood for 2,000 symbols at 0 at +0.47
to +0.49 slot, so that wrap came one or two symbols after the step::

   1467743700 ERROR: 2 symbols off by a slot or erased near 488 wraps at +1/800 after the step from 0
   2303983700 ERROR: lane 2: 1 symbols off by a slot or erased at 1 of 430 wraps over the steps, 1 at the wrap of symbol 37674, the bound is 0 a wrap
   2303983700 ERROR: lane 3: 1 symbols off by a slot or erased at 1 of 430 wraps over the steps, 1 at the wrap of symbol 37720, the bound is 0 a wrap

``rate_reversals`` puts one symbol off at -1/800 to +1/1600 and one at
+1/3200 to -1/1600, and lane 3 leaves the groups at once after -1/1600 to
+1/1600, its twelfth reversal::

   566023700 ERROR: 1 symbols off by a slot or erased near 12 wraps at +1/1600 after the step from -1/800
   1306383700 ERROR: 1 symbols off by a slot or erased near 29 wraps at -1/1600 after the step from +1/3200
   1313982000 ERROR: decoder port: lane 3: erasure in group 37137, sent 0000000d
   1315518000 rate_reversals: stopped after 41 errors

In ``lone_lane`` each lane slipped once for each of its wraps, the way of
its drift, and the other lanes did not slip::

   449183700 lone_lane: lane 0: 8 wraps ahead and 0 back, 8 slips ahead and 0 back with lane 0 drifting alone
   556943700 lone_lane: lane 1: 0 wraps ahead and 8 back, 0 slips ahead and 8 back with lane 1 drifting alone
   664503700 lone_lane: lane 2: 4 wraps ahead and 0 back, 4 slips ahead and 0 back with lane 2 drifting alone
   772263700 lone_lane: lane 3: 0 wraps ahead and 6 back, 0 slips ahead and 6 back with lane 3 drifting alone

The four steps of ``slow_doppler`` passed in the simulator.

The new tests were also run alone in the simulator with seeds 2 to 6, which
move the lane clock phases, the pulse data and so the phase of the pulses at
each step:

==================  ===========================  =====================================================
Test                Release 1.2's RTL            Release 1.3's RTL
==================  ===========================  =====================================================
``rate_steps``      FAIL, 5 of 5 seeds           FAIL for seeds 3, 4 and 5, 1 or 2 symbols off at one
                                                 wrap after 0 to -1/3200 (seeds 3 and 5), 0 to +1/800
                                                 or 0 to -1/800; PASS for seeds 2 and 6
``rate_reversals``  FAIL, 5 of 5 seeds           FAIL, 5 of 5 seeds
``lone_lane``       FAIL, 5 of 5 seeds           PASS, 5 of 5 seeds
==================  ===========================  =====================================================

Every symbol off in ``rate_steps`` on release 1.3's RTL lies at a wrap that
came within a few symbols of a step from 0, and the slip counts stay exact.
The step from 0 to a slow rate is therefore not yet free of symbols off,
although seed 1 shows none there.

At a reversal, release 1.3's RTL also frames words a slot off away from any
wrap, the same words as release 1.2's RTL for seed 4 (after +1/1600 to
-1/1600)::

   302010000 ERROR: decoder port: lane 1: group 18622 word 00000003, sent 0000000c (slot 0 vs 1)

The data slot 0 pulse of such a word suggests an edge pulse taken for a wrap,
which the specification (section Framing at a slip) names as the hazard of a
reversal. The model counts symbols off only within five symbols of a
transmitter wrap, so these words are errors of the model and not symbols
within ``REVERSAL_FRAMING_BOUND``. If the specification derives a bound for
the reversals, the model's window must also be widened at each reversal
(``near_slip_after`` of the transmitter, as ``phase_step`` does) before that
bound can take effect.

The runs took 43 s together by the sign-off report, over the 40 s that
``design.json`` gives the bench, which the report notes as slowing gatesim
and mutants. The machine was shared and loaded, and the same runs of release
1.2's tests took from 1.3 to 8.3 s here. The longest runs were ``acceptance
+seed=2`` with ``random_acquisition`` (8.3 s) and ``reg_reset`` with
``rate_steps`` (8.3 s, 2.3 ms simulated). ``registers`` with ``lone_lane``
took 3.6 s and ``removed_symbol`` with ``rate_reversals`` 5.2 s.
``rate_reversals`` stopped early here, and a full run adds about 1.5 s.

At a turn
---------

With the finder's refinements in ``eco/rtl.patch`` the symbols off lie only
at steps that turn a lane's pulses back, as the model predicts (run LM3 of
``runs/loop-model-1.3.rst``). The testbench therefore decides for each lane
at each step whether it turns: the direction of the lane's last wrap, from
its transmitter's long and short symbols, against the sign of the new rate.
The lanes have no clock offset of their own, so a hold wraps a lane one way
at most, and the testbench fails its own plan otherwise. From that step to
the next the lane may deliver ``TURN_FRAMING_BOUND`` = 6 symbols decoded
one slot early or late, near a wrap or not. A word one slot off away from a
wrap is marked near a slip for its own check only while its lane turns, so
that the model does not count it as a word wrong, and outside a turn it
stays one. Erasures, losses, slips against the drift and any other wrong
word still fail at every step, and every step that keeps a lane's
direction stays at 0.

The bench's two runs with these tests and the tests alone, in the
simulator on ``build/eco/src`` (``make loop-trace`` with the model at
``--metal-eco --hold-tentative --post-guard``, run LT3 and its seeds):

=============================================================  ========  ===============================================
Run                                                            Verdict   Symbols off at a turn (lane:count)
=============================================================  ========  ===============================================
``+test=removed_symbol +then=deskew_range+rate_reversals``     PASS      as ``rate_reversals``
``+test=reg_reset +then=lane_reset+rate_steps``                PASS      as ``rate_steps``
``+test=rate_reversals`` (seed 1)                              PASS      0:1 at -1/800 to +1/1600, 3:2 at -1/1600 to
                                                                         +1/1600, of 18 turns a lane
``+test=rate_steps`` (seed 1)                                  PASS      3:1 at 0 to +1/800 after -1/1600, of 3 turns
``+test=rate_reversals +seed=2`` to ``6``                      PASS      at most 4 (seed 6, lane 0), 1 to 6 a run
``+test=rate_steps +seed=2`` to ``6``                          PASS      3:2 (seed 3), none in the others
``+test=lone_lane``, ``doppler``, ``slow_doppler +rate=0..3``  PASS      no turn; 0 off
=============================================================  ========  ===============================================

Every replay was equal to the RTL line for line, except the one symbol
line after the lane reset of the combined ``rate_steps`` run, which
``runs/loop-model-1.3.rst`` explains. The two combined runs took 2.4 and
3.0 s in the simulator alone.

The check was seen to fail. With ``TURN_FRAMING_BOUND`` at 0 both runs
fail at their turns::

   299703700 ERROR: lane 0: 1 symbols off by a slot or erased at +1/1600 after the step from -1/800, which turned its pulses back, the bound at a turn is 0
   1264263700 ERROR: lane 3: 1 symbols off by a slot or erased at +1/800 after the step from 0, which turned its pulses back, the bound at a turn is 0

With every step taken as one that keeps the direction, ``rate_reversals``
fails with "which kept the direction of its wraps, the bound is 0" and the
word ``lane 3: group 37145 word c0000000, sent 30000000 (slot 15 vs 14)``.
On release 1.2's RTL both runs still stop at 40 errors (``359790000
ERROR: decoder port: lane 0: erasure in group 20068`` and ``256986000
ERROR: decoder port: lane 3: erasure in group 17491``), and on the first
release 1.3 RTL ``rate_reversals`` stops after lane 3 leaves the groups at
-1/1600 to +1/1600 (``1042806000 ERROR: decoder port: lane 3: erasure in
group 37137``). ``rate_steps`` passes on that RTL under the new rule, since
its one symbol off lies at a turn.

What was not run
----------------

The bench runs use seed 1, and seeds 2 to 6 were run in the simulator
only. The sections above the last two describe the first release 1.3 RTL
(``eco/rtl.patch`` of 23:23 UTC). Coverage, mutants and gatesim of the
bench on release 1.3's RTL are measured by the sign-off runs
(``runs/signoff-1.3.rst``).
