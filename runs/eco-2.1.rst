Release 2.1: framing at a turn in metal
=======================================

Release 2.1 is to change each lane's wrap finder at a turn as a metal-only
change on release 2.0's routed database, through the spare clusters. At a
step that turns a lane's pulses back, release 2.0 takes the first edge
pulse of the dead zone as a tentative wrap in the direction of the lane's
last wrap, and delivers up to 6 symbols framed a slot off before a symbol
of the dead zone takes it back. This record holds the cycle model's choice
of mechanism, the spare-only trial on the released layout that sets the
net rule, and the mappings that showed that no candidate fits the spares,
so release 2.1 is not made.

Candidates on the cycle model
-----------------------------

The model (``scripts/framing_model.cpp``) now counts symbols by step
class: steps that keep every lane's direction, sign reversals, steps from a
rate to 0, steps from 0 to a rate, the lone lane, and lanes reset or
blanked and acquired again in steady drift. The last class is new
(``--reacquire``, ``--outages``): a lane is reset, or its pulses are blanked
for 150 symbols, while its clock offset keeps drifting it at up to 200 ppm,
at rate 0 and at the table's rates. ``make framing-model-turn`` runs each
candidate on the lone lane, the slow steps, run LM3's grid and walks at 200
ppm and at 0 ppm, and the reacquisitions.

The candidates, each an option of the model on top of release 2.0's finder
(``--metal-eco --hold-tentative --post-guard``):

========================  =========================================================
Option                    Rule
========================  =========================================================
``--turn-rate=edge``      R: with the host's rate above 1/4096 slot per slot, an
                          edge-pulse wrap against the rate's sign is not taken
``--turn-rate=all``       R on every wrap, not only edge-pulse wraps
``--turn-change``         C: after a rate write, the first tentative edge-pulse
                          wrap is held (``hold``) or its symbols erased
                          (``erase``)
``--turn-erase``          E: symbols framed while a wrap is tentative are erased,
                          always, against the rate's sign, or against the memory
``--turn-sides``          S: a tentative wrap is taken back or confirmed one
                          symbol sooner from the pulse slot and the slots beside
                          the data slots
``--turn-memory``         M: a register a lane remembers the direction of its
                          last wrap at rate 0 (``--memory-twice``: two wraps the
                          same way between rate writes), neutral outside TRACK
``--turn-post``           P: after a wrap, an edge pulse that the rate's sign
                          agrees with is a wrap back, tentative
========================  =========================================================

A quick pass (runs TQ1 to TQ6: 1,500 wraps a grid step, 16 walks of 200
steps, 10 outages) ranked them. Rules that fire on a rate change or on
every tentative wrap frame or erase symbols at steps that keep direction,
because at a step to 0 a lane at 200 ppm can turn or keep its direction,
and one symbol cannot tell which:

==========================  ============================================================
Candidate (quick pass)      Result
==========================  ============================================================
R on every wrap             7 to 10 lanes lost in the walks
R with take-back            2 lanes lost in the walks
C hold, C erase             73 to 103 symbols off or erased at steps that keep direction
E always                    about 13,000 erased at steps that keep direction
E against the rate          2 erased at steps that keep direction at 0 ppm
M settled on one wrap       1 to 6 off at steps that keep direction
R (edge), S, RS, RSP        0 off and 0 erased at steps that keep direction
==========================  ============================================================

Every erasing candidate also needs 32 two-input gates a lane on the
symbol word, since an erasure reaches the decoder as a whole word of zeros
(``dec_keep`` clear). The free and2_4 and mux2_4 spares within 150 um of
each lane's 32 ``sym_data`` D pins, matched one spare to a pin, cover 26,
26, 24 and 32 bits in lanes 0 to 3 (and 24, 26, 19 and 32 at
``u_marker.sym_data``, 23, 26, 17 and 30 at the deskew buffer's
``write_data``), so no erasing candidate fits lanes 0 to 2.

The full runs at LM3's sizes (TM1: release 2.0 and RMSP with the memory of
two wraps; TM2: RSP and RS; 9 min each on 4 threads; TM3: S alone; TM4
and TM5: RSP with the lanes reading the rate's sign one and two core
cycles late through a register each, ``--rate-delay``; TM6 and TM7: R alone,
reading the sign at once and one cycle late) give, for symbols off
at turns with the most that one lane delivers from one turning step to the
next in parentheses. Every candidate here gives 0 symbols erased, 0 off at
steps that keep direction, 0 lanes lost and 0 slips against the drift, and
the lone lane slips at every wrap with 0 off.

===================  ===========  =============  ==============  ===========  ===========  ===================
Variant              Slow steps   Grid 200 ppm   Walks 200 ppm   Grid 0 ppm   Walks 0 ppm  Reacquired, 200/0
===================  ===========  =============  ==============  ===========  ===========  ===================
Release 2.0          38 (3)       863 (5)        2,394 (6)       339 (4)      2,114 (5)    133 (4) / 27 (2)
RS                   25 (2)       469 (2)        1,289 (3)       142 (2)      1,030 (3)    19 (2) / 0
RSP                  21 (2)       257 (2)        616 (3)         64 (2)       325 (2)      19 (2) / 0
RMSP, memory twice   2 (1)        85 (2)         401 (3)         64 (2)       325 (2)      19 (2) / 0
R                    28 (3)       504 (4)        1,327 (4)       142 (2)      1,039 (3)    25 / 0
R, sign 1 late       28 (3)       507 (4)        1,328 (4)       143 (2)      1,036 (3)    25 / 0
S                    34 (2)       750 (2)        2,131 (3)       305 (2)      1,857 (4)    104 / 19
RSP, sign 1 late     21 (2)       261 (2)        619 (3)         62 (2)       322 (2)      19 / 0
RSP, sign 2 late     21 (2)       257 (2)        621 (3)         61 (2)       322 (3)      19 / 0
===================  ===========  =============  ==============  ===========  ===========  ===================

The release 2.0 row gives run LM3's figures again exactly (863 off in
1,030,396 wraps, 2,394 in 3,480,167). RSP is chosen: it adds no register,
frames at most 2 symbols off in the grid and 3 in the walks at a turn, and
erases none. RMSP has the same bounds for four registers a lane. No
candidate without erasure reaches 0 at a turn: the rate reaches the loop
from 16 core cycles before to 32 after the drift changes (the model's step
timing), and every symbol that RSP still frames off lies in that window.

The reacquisition class shows a weakness of release 2.0 itself: after a
reset the finder can arm the wrong way and take the first edge pulse of
the dead zone as a wrap, and the model frames 133 symbols off in it at 200
ppm (at most 4 in a lane). RSP lowers this to 19 (at most 2), and to 0 at
0 ppm, but not to 0. The model's reacquisition is also idealized: a lane
comes back only on a 20-slot symbol with its pulses within 0.35 slot of
the slot centre. Brought back on or just before a wrap, it starts a slot
off and is lost, in release 2.0 and every candidate alike (43 of 2,400).

Spare trial on the released layout
----------------------------------

Run TR21 applied ``eco/trial.tcl`` to release 2.0's released routed
database (REL20's ``14_eco.odb``; its DEF is sha256 388661578...) with
``make eco-layout ECO_CHANGE=eco/trial.tcl ECO_DIR=build/trial21
ECO_START=<that database> ECO_THREADS=4`` (2 min 26 s; a first run
stopped at the change check on a new net without a load). Each lane
region uses one cluster's mix (8 buf_4, 7 and2_4, 5 nor2_4, 3 nand2_4, an
or2_4 and an inv_4) and its sdfxtp flop. Seven chains a lane take a
slot_sync or marker_detect register into a spare buf_4 and drive that
register's functional loads from the chain's last gate, the scan loads
staying on the register. The spare flop's D is taken from a register 21 to
27 um away, and its Q drives one buf_4 of its own cluster, which feeds
gates of another cluster 147 to 265 um away. Release 2.0's tie cells drive
only their low output, so every and2 and nand2 takes its signal on both
inputs.

``signoff run signoff/ppmrx.toml -D flow=build/trial21/trial --only
slack,electrical --out build/trial21/signoff`` (5 min 51 s)::

   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        42 of 42 items passed, 348 s
   figures: period_ns=12 setup_slack_ns=0.23957 hold_slack_ns=0.053448

================  ===========  ===========
func mode         Release 2.0  Trial TR21
================  ===========  ===========
Setup, ss (ns)    0.23957      0.23957
Setup, tt         3.3199       3.3195
Setup, ff         4.383        4.3828
Hold, ss          0.38432      0.38312
Hold, tt          0.14177      0.14135
Hold, ff          0.061726     0.053448
Pins over limits  0            0
================  ===========  ===========

The changed paths (``eco/timing.tcl``) kept 1.962 ns of setup at ss and
0.352 ns of hold at ff. The new worst hold of the whole layout, 0.053 ns
at ff, ends at a used spare flop's D, which the change script did not
count among the changed pins; it now does. Sign-off's slew item names an
SRAM pin (0.3871 ns) as the worst at ss, where OpenROAD on the same SPEF
gives 0.500 ns at ``spare_lane3_42/A``; both are within the limit.

The worst slew of each new net at ss, from the extraction of
``eco/timing.tcl``, sets the net rule with 0.15 ns of margin (0.35 ns):

===========================================  ==========  ==================
Driver                                       Added wire  Worst slew seen
===========================================  ==========  ==================
Register Q, drive 1 (also a spare flop Q)    100 um      0.418 ns at 146 um
Register Q or a cell of drive 2              150 um      0.500 ns at 244 um
Spare buf_4, and2_4, or2_4, nand2_4          300 um      0.361 ns at 351 um
Spare nor2_4                                 80 um       0.494 ns at 173 um
===========================================  ==========  ==================

The nor2_4 is the weak spare, since its rising output goes through two
series PMOS devices. A chain longer than 80 um therefore ends in a buf_4,
and2_4 or or2_4. The trial's netlist was not proven equal to release
2.0's, and the nand2_4 was driven over 12 um at most, so its figure is
the library's.

RTL patch and bench
-------------------

``eco/rtl.patch`` writes RSP into release 2.0's RTL: ``timing_loop``
gives ``rate_up`` and ``rate_down`` from its registered rate
(``loop_doppler`` at or beyond 0x600000, the model's floor), and every
``slot_sync`` reads them. No register is added and ``VERSION`` reads
0x0201. ``eco/testbench.patch`` counts erased symbols apart from symbols
off at every step, takes the turn bounds as plusargs and adds the reset
and loss runs in steady drift. The patched copy was run outside sign-off
with the simulator, each of the 12 runs of ``eco/design.json`` with
``+turn_framing_bound=3 +turn_erase_bound=0`` on the turning runs:

=====================================  ==============================  ======================
Run                                    Release 2.0 RTL                 Patched RTL (RSP)
=====================================  ==============================  ======================
``rate_reversals``, 18 turns a lane    off 0, 0, 1, 2 by lane          0 off, 0 erased
``rate_steps``, 3 turns a lane         lane 3: 1 off                   0 off, 0 erased
``doppler``, ``lone_lane``             0 off, 0 erased                 0 off, 0 erased
reset and loss in drift, then a wrap   0 off, 0 erased, 1 slip each    the same
``rate_reversals`` at an off bound 0   fails (lane 3: 2 off)           passes
=====================================  ==============================  ======================

The failing line of release 2.0 with the off bound at 0
(``build/tb21/runs/rate_reversals_turn0.sim.log``)::

   ERROR: lane 3: 2 symbols off by a slot and 0 erased at +1/1600 after
   the step from -1/1600, which turned its pulses back, the bounds at a
   turn are 0 off and 0 erased

Two faults of ``slot_sync`` show that the new runs can fail: a word
erased while a wrap is tentative (``tests/cases/bench_tentative_erased.tcl``)
fails the reset and loss runs with 2 erased and ``rate_reversals`` with 4,
and a word framed live while tentative (``bench_tentative_live.tcl``) fails
them with 2 and 7 off. The new runs pass on release 2.0's RTL, because the
bench's drift of 1/16000 slot per slot at 0 ppm does not arm the finder
the wrong way as the model's 200 ppm reacquisitions do.

``make loop-trace`` with the model's RSP options on the patched copy
(``build/rtl21/loop-trace``) gave 11 passed, 0 lines different in every
run. Left out of the replay, each rule makes lines differ (``--turn-post``
1 line in four runs, ``--turn-rate`` 1 to 3, ``--turn-sides`` thousands),
so the trace exercises all three. The model's score of
``test=reg_reset,then=lane_reset+rate_steps`` counts 834 symbols of lane 3
off between its lane reset and its rejoin, where the bench counts none and
the replay's lines agree with the RTL. It lies in how the score follows a
lane reset and was not traced further.

Run EB1, ``make eco-bench`` (``signoff run signoff/ppmrx_eco.toml --only
lock,design,bench,coverage,mutants``, 12 min 13 s), passed on the RSP
copy: bench 20 of 20, lines 98.9% and branches 98.1% covered, mutants
93.3% caught (control 95.0%), the survivors 14, 27 and 109 as in release
2.0. The bench's runs took 64 s against the 40 s of ``eco/design.json``.
Synthesis of the patched copy alone (``build/rtl21/syn``) gave 30,615
cells against release 2.0's 30,210 at the same settings, with 7,120 flops
in both.

RSP in metal
------------

The change was mapped onto lane 0's netlist first. 22 nets of the finder
were proven equal to their RTL terms with SAT miters of the cut-out cone
(595 gates, 103 register inputs), and the patched cone equal to the RSP
RTL under the finder's reachable-state invariant, itself proven inductive.
RSP fails in metal on two counts:

* The rate's sign must reach each lane's finder in the cycle in which the
  loop registers the rate. From ``loop_doppler`` (about x 1,400, y 660 um)
  to the lanes (x 450, y 300 to 1,600 um), a chain of spare buf_4,
  and2_4 or or2_4 gates with no hop over 300 um takes 9 to 14 hops. With
  the decode (four levels) it arrives at 12.88 to 13.19 ns at ss where
  the finder needs it by 10.83 to 10.92 ns (-1.96 and -2.36 ns). The
  shortest chain found, 9 hops of up to 299 um, still misses by about
  0.01 ns before the first hop's nor2 is buffered and by about 0.4 ns
  after. These are estimates from the library's tables and sign-off's
  parasitics, not a routed timing run.
* Kinds short within 150 um of the pins: lane 0 needs 2 o21ai and 2 mux2
  and has 1 of each, lane 1 has 1 mux2 for 2, lane 2 has 4 nor2 for 5 and
  1 o21ai for 2, and the rate decode near the loop needs 7 nand2 and 7
  nor2 with 2 of each in reach.

The mapping also showed that a decode from bits 31 to 21 cannot give
``rate_down`` at exactly -0x600000, which ``eco/rtl.patch`` includes.

S alone in metal
----------------

S needs no rate at the lanes. Its RTL (RSP without R, P and the rate
ports) passed the 12 bench runs with at most 1 symbol off at a bench turn,
and ``make loop-trace`` with ``--turn-sides`` gave 0 lines different in all
11 runs (``build/rtl21s``). Its synthesis alone had 30,530 cells.

A first mapping proved the patched cones of lanes 0, 1 and 3 equal to the
S RTL (SAT miters with the finder's reachable-state invariant, proven
inductive; a wrong own-edge term failed the miter of lanes 0 and 3), but it
broke the net rule at 8 to 14 places a lane and borrowed lane 0's spares
for lane 1. Lane 2 has no net that carries ``first_peak[0]`` or
``pulse_before``, so both were built from the symbol register and the
peak-count nets. A second mapping chose the signals' polarities for the
fewest gates (20 to 27 a lane, 25 to 34 with the register taps) and placed
every lane by an integer program that holds every reach limit and uses
each spare once. No lane can be placed:

========  =====================================================================
Lane      Cause
========  =====================================================================
0         no spare within 100 um of the drive-1 ``tentative[0]`` and
          ``stage1_extract`` registers and the ``tentative`` D drivers (96 to
          102 um); 2 or2 needed, 1 in reach; a nor2 driving the moved loads
          of the interior term 95 to 106 um away, over its 80 um
1         12 buf_4 needed (taps and buffers after drive-1 terms), 9 in reach
2         no spare within 100 um of ``tentative[0]``, ``tentative[1]``,
          ``stage1_extract`` and the D drivers (108 to 116 um); the buffer
          after the base term 112 um from its driver
3         11 buf_4 needed, 10 in reach
========  =====================================================================

The mapping counted a buf_4 placed after a drive-1 driver, taking all its
loads, as the buffer that carries the signal, as the trial did. Without
that reading, lanes 0, 1 and 3 lose most of their sources.

R with the sign one cycle late, in metal
----------------------------------------

R alone with the sign read one core cycle late gives each lane a full
cycle for the rate, through two registers a lane that spare flops can hold
(written without a reset and cleared while the lane is out of TRACK). Its
RTL (``build/rtl21r``) passed the 12 bench runs, and ``make loop-trace``
with ``--turn-rate=edge --rate-delay=1`` gave 0 lines different in all 11
runs. Left out of the replay, R makes 2 lines differ in each
``rate_reversals`` run, so the trace exercises it; a delay of 0 or 2 cycles
gives no line different either, so the traces do not show the delay. Its
synthesis alone had 8 flops more than release 2.0's 7,120. It fails in
metal at each lane and at the decode:

========  =====================================================================
Part      Cause
========  =====================================================================
decode    ``loop_doppler[29]`` is a drive-1 register with no spare input within
          100 um (the nearest 112 um); the two clusters near the rate
          registers give 16 gates for about 20 needed; a decode from bits 31
          to 21 gives ``< -0x600000`` and not ``<= -0x600000``
lane 0    the flop nearest the retard branch has no gate for the TRACK clear
          within reach (210 um)
lane 1    one core_clk spare flop within reach of the finder for two signs
          (the next 266 um away); its TRACK clear 208 to 249 um away
lane 2    TRACK clear 202 um from its driver; no net or set of up to four
          pins blocks the retard branch under the sign alone (SAT)
lane 3    no blocking point for the retard branch (SAT)
========  =====================================================================

The trunk from the loop to the lanes crosses a 278 um gap between
``spare_free_71`` and ``spare_free_165``. Under the net rule a spare
buf_4 may drive that hop (300 um), and the trunk then reaches the lane
flops with 2.9 to 4.2 ns of setup to spare (estimate), but the lane and
decode faults above remain.

Outcome
-------

No candidate that frames fewer than 6 symbols off at a turn and holds the
other figures can be made in metal on release 2.0's layout:

* Every erasing candidate needs 32 AND gates a lane at the symbol word,
  and lanes 0 to 2 have 24 to 26 in reach.
* RSP, RS, RMSP and R with the sign read at once need the rate at the
  lanes in the cycle in which the loop registers it, which the spare
  chain misses by about 0.01 to 2.4 ns, and RSP is short of o21ai, mux2
  and nor2 in lanes 0 to 2.
* S cannot be placed in any lane, and every other candidate below 6 (RS,
  RSP, RMSP, RSP with the sign late) holds S's logic too.
* R with the sign one cycle late fails at every lane and at the decode.

Release 2.1 is therefore not made. ``eco/rtl.patch`` (RSP) and
``eco/testbench.patch`` wait for the next base-layer revision, whose spare
plan must place a spare within 100 um of each lane's ``tentative`` and
``stage1_extract`` registers and of its finder's next-state drivers, give
each lane two core_clk spare flops and 12 buf_4 within 150 um of its
finder, place clusters within reach of the loop's rate registers and at
most 150 um apart from the loop to the lanes, and tie some spare inputs
high. ``eco/turn_sides.tcl`` keeps the attempt at S for lanes 0, 1 and 3
(proven equal to the S RTL lane by lane, and breaking the net rule at 8 to
14 places a lane); it was never applied to a layout.

``.ci/run`` on a clean clone of commit 83a7307 with an empty home folder
ran ``make ci`` with the two ECO steps added and ended ``15 passed, 0
failed`` in 1,986 s. The lock item is not applicable there, since the
clone stands without the locked files beside it.

Not run or open
---------------

* No change was routed, so nothing here was timed by a routed run: the
  rate and lane timing figures are estimates from the library's tables and
  sign-off's parasitics, and the placements are from cell centres.
* The mappings read the rule as a spare within 150 um of each pin that it
  joins, with the added wire of each driver class as the trial set it.
  Read as hops of up to 300 um for the spare buffers, only the trunk of R
  with the late sign changes; its lanes and decode still fail.
* The equivalence of a changed netlist, the ECO level's sign-off, the
  views, the checks of an ECO layout and the release runs were not run.
  ``make eco-bench`` (run EB1) and ``make eco-early`` ran on the RSP RTL.
* The model's reacquisitions at 200 ppm frame symbols off in every
  candidate (19 to 133), against the aim of 0 (review row E-1).
* The model's score of ``test=reg_reset,then=lane_reset+rate_steps``
  counts about 835 symbols of lane 3 off after its lane reset, in release
  2.0 and every candidate, where the bench counts none.
