Test gaps of release 1.2
========================

Release 1.1 left four behaviours that no bench run could tell from a
variant without them. Each now has a test in the bench, or a proof that the
variant is equivalent. The tests join existing runs through ``+then=NAME``,
so the bench keeps its twelve runs and their seeds:

====================================  ============================================
Run                                   Test added
====================================  ============================================
``+test=missed_marker``               ``+then=early_return``
``+test=lane_loss``                   ``+then=stopped_clock``
``+test=registers``                   ``+then=phase_step``
====================================  ============================================

Each variant was made with ``scripts/patch_copy.tcl`` from a case in
``tests/cases/`` into a copy of ``rtl/`` outside the repository, and the
bench was built on that copy with Verilator, as sign-off builds it. Every one
of the twelve runs was then run on the RTL and on each copy. Nothing of
release 1.1's runs, checks or bounds was changed.

Returning lane's hold
---------------------

A lane that comes back to TRACK holds the aligned lanes' marker group only
if it has written more symbols since TRACK than its occupancy when it left
(the specification, section Late return). In ``early_return`` lane 0, the
earliest lane, with a place of 153 symbols, is held in reset so that it
tracks after its own marker has gone by and well before the other lanes
read theirs (101 symbols after its marker in this run). The marker
group must then be read on time and the lane must rejoin at its next marker.
The test measures the longest pause between groups at the decoder port,
from the return to the rejoin, against 10 symbols (400 ns). A group comes
each symbol, and a change of alignment adds only its four quiet cycles, the
apply and a rebase.

The variant forces the overdue test true
(``tests/cases/bench_hold_overdue_forced.tcl``), as in the design review,
row F-6. It passes the other eleven runs and fails this one::

  316263700 ERROR: decoder port paused 5220 ns up to 299358 ns: a marker group waited for lane 0, back before its place

The RTL passes, with a longest pause of 84 ns, and the lane rejoins at its
next marker with only its loss in ``EVENTS`` (``0100``).

Stopped lane clock
------------------

In ``stopped_clock`` lane 1's front end asserts ``lane1_rst_n``, keeps the
clock running for 500 ns, stops it low for 30 us (more than a marker period)
and starts it again at the same edge schedule. It then holds the reset for
500 ns more with the clock running and releases it, as *Crinoid-PPMRX
integration*, section Resets asks. The transmitter runs on, so the words of
the missing cycles are lost. While the clock is stopped the lane must be in
SEARCH, out of the groups and at occupancy 0, and the other lanes must read
on through a marker with their delays kept. After the release the lane must
acquire and rejoin with no dropped word counted, one loss and nothing else in
``EVENTS``. The RTL passes (608 groups read during the stop, ``EVENTS
0200``).

No RTL variant was found that passes the other runs and fails this part.
The behaviour under test is that the lane domain is held in reset, so the
test was run with the clock stopped sooner after the reset asserts
(``+stop_edges=N``, N rising lane clock edges), which leaves the domain's
synchronized reset unasserted for N below 2:

=========  ==================================================================
N          Result on the RTL
=========  ==================================================================
0, 1       ``61583700 ERROR: LOCK_STATUS 0faa with the clock of lane 1 stopped in reset``
2, 3, 4    Passes
6          Passes
=========  ==================================================================

With N of 0 or 1 the lane stays in TRACK and aligned, its ``rst_sync_n``
never falls, so the core side of its FIFO never stops, and the group reads
stall (5 groups in 51 us, then the other lanes fail). This is a disagreement
between the RTL and the documents. The integration guide allows a clock to
stop at any time while its reset is asserted, provided the reset is then
held for 500 ns with the clock running, and the specification's table of
reset effects says that the lane leaves the groups and the other lanes go on
during the reset. The RTL needs at least two rising edges of the lane clock
after the reset asserts before the clock stops, because ``reset_sync``
asserts ``rst_sync_n`` on the clock and the FIFO's core side learns of the
reset only from it. Either the guide states that minimum or the RTL changes,
and the ``+stop_edges=0`` case is not yet in the bench list.

Inverted ``phase_outside`` codes
--------------------------------

The control-draw survivor gives no lane error for m < 0 with the lane phase
between +1/8 and +1/2 slot (``rtl/timing_loop.sv`` line 191). There the
phase lies outside the interval of m < 0 and nearer its end at +1/2, so the
detector must push it across the half-slot point (the specification, section
Lane error). In ``phase_step`` a slow Doppler ramp puts every lane's phase in
the upper quarter of a slot, as in ``full_pair``, and the pulses then step
0.2 slot later, across the half slot, so the transmitter sends one 21-slot
symbol and the pulses show m < 0. Each lane must slip exactly once ahead and
stay in lock. Words between the 21-slot symbol and the slip may be a slot
off for 40 symbols. On the RTL the four lanes slip after 91 such words in
all, about 23 symbols each, so that window is measured and not derived.

The variant returns ``{1'b0, 3'b100}`` for those three codes
(``tests/cases/bench_phase_outside_low.tcl``). It passes the other eleven
runs. It never slips, so every word is decided a slot high and the run
stops at the error limit::

  274386000 ERROR: decoder port: lane 2: group 13101 word 0000d000, sent 00003400 (slot 7 vs 6)
  275183700 ERROR: lane 0 slipped 0 ahead and 0 back after the phase step, expected one ahead

Vote distance bit
-----------------

The survivor holds ``distance_equal[3][2]`` of ``skew_estimator`` at 0
(line 190). Lane 3's vote count then misses lane 2 at an equal distance, but
lane 2 at that distance is a voter with its full count, so it ties or beats
lane 3, and the lowest winning lane sets the distance and the mask. The
variant is therefore equivalent, and ``make vote-proof`` proves it. The
miter ``tests/vote/vote_miter.sv`` holds the RTL estimator and the variant
from ``tests/cases/vote_distance_bit.tcl`` with all inputs free, starts both
from reset and asserts that every output is equal in every cycle. SBY's
``abc pdr`` engine proves it in about 2 s. The same proof of
``tests/cases/vote_distance_self.tcl``, which drops lane 3's own vote, fails
at step 4, so the proof is seen to fail on a variant that is not equivalent.
The same argument holds for every other bit off the diagonal: a variant of
``distance_equal[0][1]`` was also proved equivalent.

::

  vote_proof: vote_distance_bit pass as expected
  vote_proof: vote_distance_self fail as expected
  vote_proof: 2 passed, 0 failed

Sign-off run
------------

Run BG12 was ``signoff run signoff/ppmrx.toml --only
lock,design,bench,coverage,mutants --out build/bench-gaps`` on commit
a99149c.

All twelve runs pass (bench 78 s of wall time on a shared machine, 19.9 s
of simulation by the report). Coverage is 99.2% of lines and 98.9% of
branches. The mutant draw is the same as run REC11's on this RTL, and the
``phase_outside`` survivor is now caught by ``test=registers,then=phase_step``:

========  ======  ========  ===========  ==========  =====
Draw      Caught  Survived  Equivalent   Caught (%)  Bar
========  ======  ========  ===========  ==========  =====
all       27      3         1            90.0        85
control   19      1         1            95.0        70
========  ======  ========  ===========  ==========  =====

The survivors left are the vote distance bit, which sign-off's own prover
does not settle and which ``make vote-proof`` proves equivalent above, the
request capture of ``reg_port``, and the engine clock-gate enables of lanes
0 and 2, which ``make engine-gate`` catches (``runs/mutants.rst``).

Open
----

* A lane clock stopped within two lane clock edges of its reset's
  assertion leaves the lane in TRACK and stalls the groups, which the
  integration guide allows and the specification's reset table forbids.
  The bench runs the stop 500 ns after the assertion.
* No RTL variant shows the stopped-clock part to be needed. Only the earlier
  stops above make it fail.
* The 40-symbol window of ``phase_step`` comes from this run's 23 symbols
  and not from a bound of the loop, which the specification does not give.
* The bench now takes 78 s of wall time on this machine against sign-off's
  advice of 40 s for all runs together. It took 53 s before these tests.
