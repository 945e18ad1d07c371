Edge light, background photons and the loop latency check
=========================================================

Three faults of release 3.0's lanes were found with input that the
documents allow. A pulse in an edge slot lying beyond a quarter slot puts
its neighbour photon in a guard slot, and TRACK's guard test counted it and
lost lanes in steady drift. One background photon beside a pulse framed a
lane a slot off in the wrap finder, in three forms (a tie, a false wrap and
a missed wrap). And the loop latency assertion counted the front end's idle
lane cycles as the design's own and stopped simulations on legal input.
This record gives the cause and fix of each, the cycle model runs that
chose the finder's rule (FM21 to FM26, on from ``runs/framing-3.0.rst``),
the loop trace, the latency runs (LL1 to LL4), the bench and synthesis.

Guard light of an edge pulse
----------------------------

TRACK adds the guard slots of each word to G and drops the lane when G x 32
exceeds T at the end of a dwell. For a pulse in data slot 15 lying late, or
in data slot 0 lying early, the neighbour photon falls in guard slot 16 or
in the previous symbol's last guard slot, and only words framed with a
shift other than 0 were left out of G. The cycle model put that photon
nowhere, so it never showed the fault. It now puts it in the guard slot
(``--data-light`` keeps the old placement), and the present RTL's rule
then lost lanes at every drift: 18 losses in the lone-lane run and 4,633
at steps that keep the direction in the grid (FM24).

The fix credits the photon back. When a symbol's decided slot is data slot
15 and guard slot 16 holds fewer photons than it, or its decided slot is 0
and the slot before holds fewer, those photons leave the dwell's G (down to
0) three cycles after the word, gated by the shift as the guard count is.
The same credit takes out the pulse in the slot before data slot 0 from
which the finder finds a retard wrap, which an earlier word had counted
while the shift was 0. Without that second credit a quick grid with
background (1,500 wraps a step) lost 3 lanes, and the one traced was lost
on a dwell that held two such wraps. With it the same grid lost none. A
framing a slot off still leaves whole pulses in its guard slots. The cycle
model's option is ``--edge-guard``. SEARCH and VERIFY still count the
neighbour photon in their engines' guard sums (below).

A photon beside a pulse in the wrap finder
------------------------------------------

The finder armed on three symbols of one sign, and then took one symbol of
the other sign as a found wrap, the next symbol of the first sign as a wrap
back, and one symbol of the dead zone as the end of the arming. One
background photon beside a pulse does each of these:

* A tie: a pulse of 2 photons beside 2 in the slot before it moves the
  decided slot a slot early and turns the sign.
* A false wrap: the first pulse of the dead zone with a photon before it
  reads m < 0.
* A missed wrap: a pulse with its neighbour photon on one side and a
  background photon on the other reads m = 0 and clears the arming.

The fix leaves unjudged a symbol whose pulse ties with a slot beside it, or
that has photons on both sides with m = 0, and makes a wrap seen by the
sign alone tentative. The next judged symbol of the same sign, or a pulse
beside the data slots, confirms it, and a symbol of m = 0 or of the first
sign takes it back, with the kept symbol. An edge pulse in the slot that
the wrap leaves the pulses in keeps it open. That exception is needed by
the testbench, whose transmitter still drops the neighbour photon of an
edge pulse: without it 13 of the 14 loop-trace runs failed the bench (about
50 to 100 symbols off each), since a true wrap was taken back by such a
pulse. The cycle model's option is ``--two-symbols``.

The alternative that confirms a sign wrap on a symbol of either sign, and
so frames a wrap and a wrap back at once with no symbol off, was tried on
the quick grid. It framed 0 symbols off at turns without background, but
with background a false wrap followed by a turn was confirmed, and one lane
stayed 59 symbols off. Taking the wrap back on the first sign costs the
symbol between a wrap and a wrap back at once: 90 symbols off at turns in
FM22's grid against 4 with the credit alone (FM25), at most 1 in a lane.

Runs
----

Every FM run is ``make framing-model-turn`` at run LM3's sizes with one
variant of ``MODEL_LIGHT_VARIANTS``, on 2 threads, two runs side by side,
on the model source with sha256 53c6d6ac... (commit 3987d5b), for example::

   make framing-model-turn MODEL_TURN_DIR=build/model-frame/FM21 MODEL_TURN_THREADS=2 \
     'MODEL_TURN_VARIANTS=$(filter two-symbols-bg=%,$(MODEL_LIGHT_VARIANTS))'

The eight runs of release 3.0 now have a ninth, ``forms``, which sends each
form 100 times on one lane with the other lanes at the slot centre.

=====  ========================  ===========================================  =========
Run    Variant                   Rules                                        Wall time
=====  ========================  ===========================================  =========
FM21   ``two-symbols-bg``        both fixes, background 1 in 1,024 slots      7 min 3 s
FM22   ``two-symbols``           both fixes, no background                    5 min 12 s
FM23   ``rsp-keep1-back-bg``     release 3.0, background 1 in 1,024 slots     7 min 11 s
FM24   ``rsp-keep1-back``        release 3.0, no background                   5 min 27 s
FM25   ``edge-guard``            guard credit only, no background             5 min 42 s
FM26   ``data-light``            release 3.0 with the old photon placement    5 min 7 s
FM27   ``make loop-trace``       14 runs, both fixes                          about 2 min
=====  ========================  ===========================================  =========

FM26 gives FM10's figures again exactly in all eight runs (14, 82, 11 and
43 symbols off at turns in the grids and walks, 2 and 0 after the
reacquisitions), so the new options leave the old model unchanged. FM25,
the guard credit alone, loses no lane and frames nothing off at steps that
keep the direction, and 4, 46, 8 and 28 symbols off at turns (at most 1 in
the grids and 2 in the walks), but it fails the three forms as release 3.0
does (300, 9,109 and 9,220 symbols off).

Symbols off per step class, in all lanes, with the most in one lane from
one step to the next in parentheses, then lanes lost. *Keep* is the steps
that keep every lane's direction, *turn* the turning steps:

===================  =========================  ==========  ============================  ======================
Run and class        FM24 release 3.0           FM22 fixed  FM23 release 3.0, background  FM21 fixed, background
===================  =========================  ==========  ============================  ======================
Lone lane            0, 18 lost                 0, 0 lost   100 (96), 26 lost             1 (1), 0 lost
Slow, keep           1,172 (187), 549 lost      0           10,300 (416), 906 lost        30 (2)
Slow, turn           745 (126), 626 lost        1 (1)       7,770 (511), 1,007 lost       24 (1)
Grid 200, keep       6,215 (314), 4,633 lost    0           169,115 (571), 9,152 lost     552 (3)
Grid 200, turn       7,503 (305), 5,742 lost    90 (1)      181,995 (398), 10,823 lost    728 (3)
Walks 200, keep      17,434 (432), 10,465 lost  0           507,160 (550), 21,913 lost    2,029 (343), 2 lost
Walks 200, turn      24,949 (314), 14,071 lost  453 (2)     679,930 (521), 29,696 lost    2,985 (208), 2 lost
Grid 0, keep         1,964 (125), 2,552 lost    0           91,523 (404), 5,115 lost      403 (72), 1 lost
Grid 0, turn         2,168 (190), 1,862 lost    70 (1)      99,996 (601), 4,033 lost      413 (3)
Walks 0, keep        8,048 (250), 13,097 lost   0           484,477 (1,571), 26,033 lost  1,937 (253), 4 lost
Walks 0, turn        13,554 (252), 10,436 lost  497 (2)     655,191 (565), 24,301 lost    2,861 (93), 3 lost
Reacquired, 200 ppm  1,526 (252), 777 lost      2 (1)       40,452 (347), 1,685 lost      145 (2), 30 against
Reacquired, 0 ppm    0, 86 lost                 0           5,243 (239), 234 lost         18 (1), 4 against
===================  =========================  ==========  ============================  ======================

No run erased a symbol at a turn. FM22 slipped no lane against its drift.
FM21 slipped lanes against their drift 14 times in the grids and walks and
35 times in the reacquisition runs. The three forms, 100 runs each:

=============  ===============  ============  ================  ============
Form           FM24             FM22          FM23              FM21
=============  ===============  ============  ================  ============
Tie            288 off          0             281 off           0
False wrap     6,646 off        12 off        7,148 off         8 off
Missed wrap    8,204 off        0             7,940 off         0
=============  ===============  ============  ================  ============

The false wrap's remaining symbols off come from the exception for an edge
pulse: when the next pulse of the dead zone falls in the slot that the
false wrap would leave the pulses in, the wrap stays open and the kept
symbol leaves at its offset, one symbol each time.

The fixed finder's turn bound is unchanged without background:
``TURN_FRAMING_BOUND`` = 2 and ``TURN_ERASE_BOUND`` = 0 (FM22), and
``REACQUIRE_FRAMING_BOUND`` = 1 at 200 ppm and 0 at 0 ppm. The data delay
of the keep is unchanged (2 to 5 core cycles, mean 3.33, FM22), and so is
the loop latency.

Background left open
--------------------

With background the fixed finder is far better than release 3.0 but not
clean (FM21). About 1 symbol in 1,700 wraps leaves a slot off at steps that
keep the direction: the first symbol after a wrap with a background photon
opposite its neighbour photon is unjudged and leaves at the shift from
before the wrap, and one symbol cannot tell on which side of the wrap it
lies. The long runs off (up to 343 symbols in a lane from one step to the
next in the walks at 200 ppm) come from two background photons, each just
before the pulse, in the two symbols that enter the dead zone. Walks 3 and 4
at 200 ppm, traced alone, each held one such run (107 and 208 symbols off),
and walk 3's began so::

   bg 2209700 0 slot -1 pulse 0 phase 0.243
   bg 2209703 0 slot 6 pulse 7 phase 0.238
   sym 2209711 0 m -1 k 0 shift -1 zone 11
   sym 2209714 0 m -1 k 7 shift -1 zone 3 adv 1 ret 0
   slip 2209715 0 21

The false wrap is confirmed and slipped, and the lane stays a slot off
until its next wrap or its loss. A keep of two symbols would need the
second symbol to agree too, and it was not tried. The turning classes with
background reach 3 symbols off in a lane in the grids, so the bench's turn
bound of 2 holds only for runs without background.

Loop latency check
------------------

The assertion stamped a symbol when ``slot_sync`` received its first word
and required the update in ``p_i`` within ``LOOP_LATENCY_LIMIT`` (12) core
cycles of that stamp. A cycle with ``laneN_valid`` low between the symbol's
words added to the count. It now stamps the word that completes the symbol
and adds the 5 cycles that the specification's table allows from the
first word to the last, so the count is the design's own 7 cycles plus 5.
The latency probe reads the same count.

The runs used ``+test=lone_lane`` on the bench, a copy of the bench whose
lanes withhold 2% of their lane cycles at random (the word is held, not
dropped), and a copy of the RTL with one more register between
``measured_offset`` and ``err_valid``, ``err_offset`` and ``err_stamp``,
in ``build/scratch-latency``:

=====  ========================  ============  ==================================  =============
Run    RTL and bench             Probe         Assertion                           Bench
=====  ========================  ============  ==================================  =============
LL1    release 3.0, gaps         longest 14    fired, 39 times ("13 cycles")       BENCH PASS
LL2    fixed, gaps               longest 12    never                               BENCH PASS
LL3    fixed, bench              longest 12    never, 47,007 checks                BENCH PASS
LL4    fixed, one more register  longest 13    fired at every symbol (47,007)      BENCH PASS
=====  ========================  ============  ==================================  =============

The simulator exited with status 1 in LL1 and LL4 and 0 in LL2 and LL3.

Loop trace
----------

``make loop-trace`` (FM27, model options of ``MODEL_MENDED``) gave 14
passed with 0 lines different in every run, every bench run ``BENCH PASS``
and a score of 0 symbols off in each. Replaying the same traces with the
model's release 3.0 options differs in every run (for example 121,674 of
127,778 ``sym`` lines in ``rate_reversals``), and replaying
``rate_steps`` without ``--edge-guard`` differs in 42 of its 3,252 dwell
lines, so the trace sees both rules.

``make loop-latency`` on the fixed RTL (``build/loop-latency-frame``, 2
threads) gave 14 passed, every bench run ``BENCH PASS`` with the assertion
silent::

   loop_latency: pass loop latency: longest 12 core cycles over 951509 evaluations of the assertion, limit 12

Bench and synthesis
-------------------

The bench (``signoff run ... --only lock,design,bench,coverage,mutants``,
2 cores) on release 3.0 (``build/bench-before``) and on the fixed RTL
(``build/bench-after``):

==============================  ==========================  ==========================
Item                            Release 3.0                 Fixed
==============================  ==========================  ==========================
Bench runs                      20 of 20 passed             20 of 20 passed
Lines covered                   98.64 % (1,450 of 1,470)    98.55 % (1,493 of 1,515)
Branches covered                97.81 % (537 of 549)        97.69 % (549 of 562)
Mutants caught                  93.3 % (28 of 30)           90.0 % (27 of 30)
Control mutants caught          95 % (19 of 20)             90 % (18 of 20)
Survivors                       14, 28, 109                 14, 25, 29, 104, 110
==============================  ==========================  ==========================

Survivors 14, 29 and 110 are release 3.0's 14, 28 and 109 renumbered. The
two new ones reach only the sign bit of a tentative wrap
(``tentative_sign_next``): 25 inverts a term of the armed retard zone
(``slot_sync.sv`` line 981), and 104 sticks a term of the settling of a
tentative wrap at 0 (line 946). The bench has no background photon at the
first pulse of a dead zone and no wrap with a wrap back at once, so a
sign wrap behaves there as a confirmed one, and it cannot tell either
mutant. The loop trace compares the finder's zone and shift at every
symbol, but it is not part of the bench. Each mutant was written again by
hand as read from its note and put through ``make loop-trace``
(``build/loop-trace-mut25`` and ``build/loop-trace-mut104``). Mutant 25,
read as the sign bit of a retard wrap found by the sign held at 0, failed
11 of the 14 runs while all 14 benches passed::

   loop_trace: rate_steps: 174658 cycles replayed from 0 resets, 3252 dwell lines, 0 differ; 2371 slip lines, 1298 differ; 208368 sym lines, 154305 differ

Mutant 104, read as the settling of a sign wrap by the edge rule, passed
all 14. As read it changes nothing: a sign wrap that the take-back did not
settle is confirmed by either rule exactly when a symbol of the wrap's sign
or a pulse beside follows. Whether the tool's mutant is that one was not
checked.

Synthesis with the project's script (1 thread, ``ss_100C_1v60``, 12.0 ns),
on release 3.0 (``build/syn-before``) and the fixed RTL (``build/syn``):

====================================  ===============  ===============  ===========
Figure                                Release 3.0      Fixed            Change
====================================  ===============  ===============  ===========
Cells                                 31,159           31,882           +723
Registers                             7,288            7,308            +20
Area, SRAM macros included            2,250,568 um2    2,256,564 um2    +5,996 um2
``slot_sync`` a lane (hierarchical)   2,471, 25,052    2,700, 26,568    +229, +1,516
Estimated slack at 12.0 ns            0.01 ns          0.03 ns
====================================  ===============  ===============  ===========

Of the lane's +1,516 um2, the guard credit alone gives about +647 um2
(commit d73eabd's ``slot_sync``, ``build/syn-c6``, synthesized on 2
threads, where the thread count alone moves the area by hundreds of um2),
and the rest is the finder's. The 20
registers are 5 a lane: the sign bit of a tentative wrap and two 2-bit
credits. The keep's data delay and the loop latency are unchanged. Release
3.0's layout already missed the area cap of 475,495 um2 by 3,897 um2 and
the cell cap of 37,000 by 2 cells (``runs/area-3.0.rst``), and this change
adds to both. No layout was made.

Not run or open
---------------

* SEARCH and VERIFY still count the neighbour photon of an edge pulse in
  the engines' guard sums. Crediting it there needs a decided slot for
  every engine's offset and was not done. With pulses held beyond a
  quarter slot, the right offset's guard sum rises by about one photon in
  16 symbols, against a limit of T / 32, so a pass or a verify dwell is
  rejected now and then. The acquisition model was not run on it.
* The cycle model's pulses carry 3 photons and always show their neighbour
  photon beyond a quarter slot, and its dwell is 64 symbols. The fixed
  finder takes a sign wrap back on a symbol of m = 0, so a pulse beyond a
  quarter slot that shows no neighbour photon would take back a true wrap.
* The runs above used a testbench transmitter that dropped the neighbour
  photon of an edge pulse. The transmitter now lights the guard slot beside
  an edge pulse (``runs/tests-3.0.rst``), and the bench's ``guard_light``
  run holds the guard credit's main case; the loop trace and the bench were
  run again on the joined sources (``runs/signoff-3.0.rst``, run C35).

Background after the mends
--------------------------

Run FM21 left two causes of long runs off with background, and a trace of
the one lane lost at 0 ppm in run FM30 showed a third:

* Two background photons beside the pulses of the two symbols that enter
  the dead zone: the first gives a wrap by the sign, the second confirms
  it by its sign, and the lane stays a slot off until its next wrap (up to
  343 symbols in a lane).
* A wrap by the sign taken back by a symbol of the sign before it left the
  finder unarmed. The lane that was lost at 0 ppm in FM30 had such a
  take-back three symbols before its true wrap at 1/800 slot per slot,
  could not arm again before the wrap, missed it and framed 72 symbols off
  before it was lost (pair 0 and +1/800 of the grid at 0 ppm, traced
  alone).
* The model drew background twice for the slot before data slot 0 (once
  as the last slot of the symbol before, once for the symbol itself), so
  that slot saw two photons at about twice the odds of the specification's
  background. The take-back above came from two photons there.

Two rules mend the first two in ``slot_sync`` and in the model:

* A wrap by the sign is confirmed by the second judged symbol of its sign
  after it, not the first (or by a pulse beside the data slots, as
  before). Two photons then leave only the first symbol a slot off, which
  leaves before the third symbol takes the wrap back; three photons are
  needed to confirm a false wrap. Model option ``--sign-twice``; one
  register a lane.
* A take-back by a symbol of the sign before the wrap leaves the finder
  armed for the same wrap (``--sign-rearm``). A take-back by a symbol of
  m = 0 still ends the arming.

The model now draws the slot before data slot 0 once;
``--background-before`` gives the old draw, and the figures of FM21 and
FM23 need it. Runs FM28 to FM34 are ``make framing-model-turn`` with the
variant named, 2 to 6 threads, two or three runs side by side. FM28, FM29,
FM30 and FM32 first ran on the working model before the draw was mended;
FM29, FM30 and FM32 were run again on the model of commit db6764c with
``--background-before`` added (``build/model-frame/check``) and gave the
same figures in every line. FM31, FM33 and FM34 ran on that model. The
forms run now has a fourth form, ``false wrap 2``, with a photon before the
pulse of each of the first two symbols within a quarter slot of the
centre.

=====  ====================  ================================================  ==============
Run    Variant               Rules and background                              Background draw
=====  ====================  ================================================  ==============
FM28   ``sign-twice``        FM22's and ``--sign-twice``, no background        none
FM29   ``sign-twice-bg``     FM22's and ``--sign-twice``                       twice before 0
FM30   ``two-symbols-bg``    FM21's, with the new form                         twice before 0
FM31   ``rearm``             ``MODEL_MENDED``: both rules, no background       none
FM32   ``rearm-bg``          both rules                                        twice before 0
FM33   ``rearm-bg``          both rules                                        once
FM34   ``two-symbols-bg``    FM21's (the sources of commit e561eb7)            once
=====  ====================  ================================================  ==============

*Twice before 0* is the old draw, ``--background-before``.

FM30 gives FM21's figures again in every run but the forms, so the new
form and the model's new options leave the old rules unchanged. FM31
equals FM28 in every figure: without background no take-back by the sign
before a wrap comes early enough for the arming to matter. Symbols off at
steps that keep the direction in the slow steps, grids and walks (8,531,357
wraps), with the most in one lane from one step to the next, and lanes
lost in all runs but the forms:

=========================  ===================  ==================  ===================  ==================
Figure                     FM30 (as FM21)       FM32                FM34                 FM33
=========================  ===================  ==================  ===================  ==================
Rules                      before               both                before               both
Background draw            twice before 0       twice before 0      once                 once
Off at keep steps          4,951 (343)          4,131 (4)           4,846 (343)          4,098 (4)
Off at turns, most         3 grids, 208 walks   3 grids, 46 walks0  3 grids, 208 walks   3 grids, 46 walks0
Lanes lost                 13                   1                   11                   1
After reacquisitions       663 and 87           586 and 87          661 and 87           584 and 87
Slips against the drift    49                   34                  38                   25
=========================  ===================  ==================  ===================  ==================

The reacquisition figures are the symbols off over every period of those
runs at 50 to 200 ppm and at 0 ppm. Of FM33's 584 at 50 to 200 ppm, 145
come in the reacquisitions themselves (at most 2 in a lane) and 18 of the
87 at 0 ppm (at most 1). The forms, 100 runs each:

=============  ===================  ================  ================
Form           FM30 (as FM21)       FM31 (no bg)      FM33
=============  ===================  ================  ================
Tie            0                    0                 0
False wrap     8 off                12 off            8 off
Missed wrap    0                    0                 0
False wrap 2   9,045 off, 95 lost   106 off           102 off
=============  ===================  ================  ================

The second false wrap leaves its first symbol off in every run (100), and
the rest come from the edge-pulse exception of the first form.

Without background (FM31) the keep steps stay at 0 symbols off, no lane is
lost or slips against its drift, and the reacquisitions frame 2 symbols
off at 200 ppm (at most 1 in a lane) and none at 0 ppm, as in FM22. The
turning classes frame more: 2, 158, 691, 126 and 738 symbols off in the
slow steps, grids and walks at 200 ppm and 0 ppm (FM22: 1, 90, 453, 70 and
497), at most 1 in a lane from one step to the next in the grids and 2 in
the walks, as before, so ``TURN_FRAMING_BOUND`` = 2 and
``TURN_ERASE_BOUND`` = 0 hold. The added symbols are those framed while a
sign wrap waits for its second symbol at a turn, when the turn then takes
it back. A wrap by the sign stays open up to 3 symbols before a take-back
(walks), and the keep's delay is unchanged (2 to 5 core cycles, mean 3.33).

What remains with background is mostly the first symbol after a wrap whose
background photon stands opposite its neighbour photon. Its photons lie
alike before and after the wrap (one on each side of a pulse of two), so
no rule on the photons can place it, and it leaves at the shift from before
the wrap. The one lane lost in FM32 and FM33 came at a turn from +1/800 to
-1/1600 slot per slot in walk 5 at 0 ppm, traced alone with a scratch copy
of the model of commit db6764c that prints each background photon and runs
one walk: the pulses turned back at about a
quarter slot, the finder, still armed, took an edge pulse in data slot 0
as a wrap, a background photon after the next pulse gave it the sign
before the wrap (which confirms an edge wrap and opens a wrap back), and a
symbol of m = 0 then took the wrap back away, so the advance wrap stood.
The lane framed 46 symbols off and was lost. It is left open.

Loop trace and bench
--------------------

``make loop-trace`` on the RTL of commit db6764c with ``MODEL_MENDED``
(``build/loop-trace-rearm``, 3 jobs) gave 14 passed, every bench run
``BENCH PASS`` and 0 lines different in each. Replayed with FM22's options
(no ``--sign-twice``) the traces differ in all 14 runs (for example 2,778
of 3,111 slip lines and 186,108 of 208,461 symbol lines in
``rate_steps``, and 8 of 8 slip lines in ``lane_step``), since a sign
wrap's slip now comes a symbol later.
Replayed without ``--sign-rearm`` they differ in no line: the bench has no
background, and the rearm rule acts only after a take-back by the sign
before a wrap. The bench test ``background_rearm`` holds it.

Two tests join the bench's registers run, written from the rules above,
and each failed on the sources of commit e561eb7 and passed on db6764c
(``build/fw2``, one simulator run each):

* ``background_false_wrap_twice``: lane 1's pulses 0.45 slot late and
  drifting early, and the first two symbols within a quarter slot each
  with a background photon before the pulse. Only the first may leave a
  slot off, and the lane may not slip. Before: the wrap was confirmed, the
  lane slipped and framed every word a slot off (41 errors, ``BENCH
  FAIL``). After: 1 word off, no slip, ``BENCH PASS``.
* ``background_rearm``: lane 2's pulses 0.3 slot early and drifting to a
  retard wrap; two symbols before the wrap, two background photons after
  the pulse give a wrap by the sign, which the next symbol takes back. No
  word may be off, and the lane must slip back once. Before: the wrap was
  missed and every word after it was a slot off (``BENCH FAIL``). After: 0
  off, one slip back, ``BENCH PASS``.

The open wrap test's slip check read the read-clear slip counters after
``finish_framing`` had read and cleared them, so it compared two zeros and
could not fail. ``finish_framing`` now keeps the slips it reads since
``start_framing``, and the three tests judge those; the first run of
``background_rearm`` with the old reading failed on the counters alone
(``slipped 0 ahead and 0 back``) while its note showed the one slip.

A pulse of the dead zone in a wrap's edge slot
----------------------------------------------

A lane whose pulses lay 0.45 slot late and drifted early at ``DOPPLER`` 0
framed one word a slot off when the first symbol within a quarter slot of
the centre had a background photon before its pulse and the next pulse fell
in data slot 1. The first symbol gave a wrap by the sign. The next pulse,
of m = 0, lay in data slot 0 of the wrap's framing, and the take-back test
counted it as the wrap's own edge pulse and kept the wrap open, so the kept
symbol left at the tentative shift. The symbol after it took the wrap back,
a symbol too late.

The exception dates from a transmitter that dropped the neighbour photon of
an edge pulse. A pulse more than a quarter slot off centre keeps at least
two photons in its slot and puts one beside it, so after a true wrap every
pulse shows its neighbour photon, and a judged pulse of m = 0 lies within a
quarter slot of its centre and has not wrapped. The same exception acted in
three rules, each counting such a pulse as a wrap's own:

* the take-back of a wrap by the sign, advance (data slot 0 of the wrap's
  framing) and retard (data slot 15);
* the take-back of a wrap found on an edge pulse, both ways, which left an
  edge wrap open over a second pulse of the dead zone in the same slot;
* the keep, which moved a kept edge pulse (m = 0 in data slot 1 or 14) with
  a wrap found on the next symbol, though under the pulses above that wrap
  can only be false.

The fix takes a tentative wrap back on every judged symbol of m = 0, and the
keep moves a symbol only when its wrap is taken back. The RTL loses the
own-edge select and the two registers a lane of the kept edge pulse. The
model's option ``--edge-back`` gives the new take-back, and ``MODEL_MENDED``
adds it and drops ``--keep-back``. ``MODEL_REARM`` keeps the rules of runs
FM31 to FM33.

Runs
~~~~

Runs FM35 to FM38 are ``make framing-model-turn`` with the variant named, on
the model of commit c5c4e10 (sha256 d2a90776...), 2 threads, two runs side
by side:

=====  =======================  ======================================================  ===========
Run    Variant                  Rules and background                                    Wall time
=====  =======================  ======================================================  ===========
FM35   ``edge-back``            ``MODEL_MENDED``, no background                         5 min 47 s
FM36   ``edge-back-bg``         ``MODEL_MENDED``, 1 in 1,024 slots                      7 min 24 s
FM37   ``edge-back-kept-bg``    FM33's and ``--edge-back``, 1 in 1,024 slots            7 min 15 s
FM38   ``rearm-bg``             FM33's rules, 1 in 1,024 slots                          7 min 15 s
=====  =======================  ======================================================  ===========

FM38 gives FM33's figures again in every run, so the new option leaves the
old rules unchanged. Without background (FM35 against FM31):

==================================  ====================  ====================
Class                               FM31                  FM35
==================================  ====================  ====================
Keep steps, every run               0                     0
Lone lane                           0                     0
Turning, slow steps                 2 (1)                 2 (1)
Turning, grid at 200 ppm            158 (1)               156 (1)
Turning, walks at 200 ppm           691 (2)               662 (1)
Turning, grid at 0 ppm              126 (1)               121 (1)
Turning, walks at 0 ppm             738 (2)               730 (1)
Reacquired, 50 to 200 ppm           2 (1)                 0
Reacquired, 0 ppm                   0                     0
False wrap form                     12                    0
False wrap 2 form                   106                   100
==================================  ====================  ====================

The most in a lane from one step to the next is in parentheses. No run
erased a symbol, lost a lane or slipped one against its drift. A tentative
wrap stayed open over at most 2 symbols before its take-back (3 in FM31),
and the keep's delay is unchanged (2 to 5 core cycles, mean 3.33). The
largest turning figure is now 1 in a lane in every class, and the
reacquisitions frame none off at any drift. Dropping ``--keep-back``
changed nothing here: the same rules with it, run on the working model
before commit c5c4e10 (``build/model-frame/x-eb``), gave the same figures
in all nine runs. With background:

=========================  =================  =================  =================
Figure                     FM38 (as FM33)     FM37               FM36
=========================  =================  =================  =================
Rules                      before             take-back mended   both mended
Off at keep steps          4,098 (4)          3,745 (3)          3,453 (3)
Off at turns, most         3 grids, 46 w0     3 grids, 46 w0     3 grids, 46 w0
Lanes lost                 1                  1                  1
After reacquisitions       584 and 87         527 and 78         471 and 73
In the reacquisitions      145 (2), 18 (1)    126 (2), 18 (1)    109 (2), 17 (1)
Slips against the drift    25                 25                 25
Forms                      110                100                100
=========================  =================  =================  =================

*46 w0* is the lane lost at a turn in the walks at 0 ppm, which FM32 traced
and which is left open. The keep steps are the slow steps, grids and walks,
over 8,531,357 wraps. At steps of one sign FM36 framed 230 symbols off in
225,034 wraps in the grid at 200 ppm and 1,030 in 1,125,526 in the walks,
about one in 1,024 wraps: the odds of a background photon in the one slot
opposite the neighbour photon of the first symbol after a wrap. The forms
leave only the first symbol of ``false wrap 2``, once in each of its 100
runs.

One pair of the grid was traced alone (``--only=3,5 --wraps=20000
--trace``, steps between +1/1600 and +1/800 at 200 ppm, both keep steps),
with a scratch copy of the model of commit c5c4e10 that also prints each
background photon (``build/model-frame/trace``). It framed 78 symbols off
in 62,823 wraps. Every one of them had a background photon opposite the
neighbour photon of a pulse beside a wrap, in 70 cases of a pulse within
0.04 slot of the half slot. In 65 it was the only background photon of
the lane in the 20 cycles before the symbol left, and 3 had a second one
beside a pulse. The other steps were not traced.

RTL, loop trace and bench
~~~~~~~~~~~~~~~~~~~~~~~~~

``make loop-trace`` on commit c5c4e10 with ``MODEL_MENDED``
(``build/loop-trace-edge``, 4 jobs) gave 14 passed, every bench run ``BENCH
PASS`` and 0 lines different. Replayed with ``MODEL_REARM`` the same traces
differ in no line either: the bench's runs hold no pulse of m = 0 in a
wrap's edge slot while a wrap is open. The trace compares the live shift,
not the shift at which the kept symbol leaves.

Five inputs were run on the bench, from a scratch copy of it with one test
added (``build/scratch-case3``, not committed), on the RTL of commit
6b266e7 and of c5c4e10, through the loop trace. Every input has lane 1
held to no word off or erased, at ``DWELL`` 512, ``DOPPLER`` 0 and drift
of 1/5000 slot per slot toward the centre; symbol k is the first within a
quarter slot of it:

=======  ===================================================  ====================  =========
Input    Symbols k and k + 1 (k + 2)                          6b266e7               c5c4e10
=======  ===================================================  ====================  =========
1        0.45 late; k: 3 in data slot 0, 1 before it;         k erased (0x0)        pass
         k + 1: 3 in data slot 1
2        0.45 late; k and k + 1: 3 in data slot 1             k in slot 0, not 1    pass
3        0.45 early; k: 3 in data slot 15, 1 in guard 16;     k erased (0x0)        pass
         k + 1: 3 in data slot 14
4        0.45 early; k and k + 1: 3 in data slot 14           k in slot 15, not 14  pass
5        after a retard wrap, 0.46 late; k: 3 in data         k in slot 0, not 1    pass
         slot 1; k + 1: 3 in slot 5, 1 in slot 4; k + 2: 3
         in slot 8
=======  ===================================================  ====================  =========

Inputs 1 to 4 each differ in one ``sym`` line between the two RTLs' traces
and replay at 0 lines different with their own rules. Input 5 shows the
keep alone, which the trace does not see. The bench's own test
``background_open_wrap`` expects the old rule: it sends an edge pulse in
data slot 1 after a wrap by the sign and holds symbol A to exactly one word
off. It passes on 6b266e7 and fails on c5c4e10 (``lane 2: 0 words a slot
off and 0 erased after the open wrap, only symbol 37961 a slot off
expected``), and it fails the bench's registers run until it is changed.

The sign-off bench (``signoff run signoff/ppmrx.toml --only
lock,design,bench``, ``build/bench-frame``, on 4 cores) on commit c5c4e10
passed 19 of its 20 items and failed the registers run on
``background_open_wrap`` alone; the tests after it in that run passed::

   FAIL  bench        19 of 20 items passed, 1236 s
           fail run/test=registers,then=phase_step+lone_lane+background_tie+background_false_wrap+background_missed_wrap: BENCH FAIL, after: 1172903700 ERROR: lane 2: 0 words a slot off and 0 erased after the open wrap, only symbol 37960 a slot off expected

The failing run is listed in ``tb/pending`` (``ppmrx:bench:run/test=registers*``),
and the same command run again on commit 8474502 (``build/bench-frame2``)
read ``OPEN  bench  19 of 20 items passed`` with the same failure.

The bench's runs that hold ``rate_steps``, ``rate_reversals``,
``reset_drift_ahead`` to ``far_reset_200``, ``loss_drift_ahead`` to
``far_loss_200`` and ``far_reset_0`` were repeated from the built bench
with ``+turn_framing_bound=1 +reacquire_framing_bound=0``
(``build/bench-bounds``), and all five gave ``BENCH PASS`` with no error.
The same runs through the loop trace passed on c5c4e10
(``build/bounds-new``) and on 6b266e7 as well (``build/bounds-old``): the
far reacquisitions send the first pulse of the dead zone in the edge slot,
but the next pulse is random, so they cannot tell the two finders apart.
Input 4 holds that case.

Not run or open
~~~~~~~~~~~~~~~

* Synthesis, layout, coverage and mutants were not run on the mended RTL.
  It drops two registers a lane (``keep_edge_advance`` and
  ``keep_edge_retard``), which the committed scan chain list of run C37's
  layout still names.
* The loop trace does not compare the shift at which a kept symbol leaves,
  so only input 5 above, on a scratch bench, holds the change in the keep.
* A wrap found on an edge pulse is never a true wrap for the pulses of the
  specification, whose pulses beyond a quarter slot all show their
  neighbour photon, and it stays as it was: one symbol of either sign
  confirms it. The lane lost at a turn in the walks at 0 ppm (FM32 to
  FM36) is such a wrap, kept by a background photon.
* The scratch bench and the scratch model that prints background photons
  are not committed. The bench's own case for this fault is left to its
  owner, with inputs 1 to 5 above.
