Release 3.0: candidate layouts
==============================

Release 3.0 lays the block out again with the keep of one symbol on RSP's
finder (``runs/framing-3.0.rst``), the spares in two tiers
(``runs/spare-cells.rst``), the routed stages timed as sign-off extracts
them (``runs/correlation-3.0.rst``) and the repair settings of
``runs/area-3.0.rst``. This record holds the three candidate layouts of
the release's sources, what sign-off and the project's checks found on
each, and what stays open before a release run. No release run was made.

Runs
----

All three use the synthesis of commit 359d88a's RTL (31,159 cells, 7,288
flops, 349,564 um2 of cells) and the outline, pins and macro places of
release 2.0.

======  ========  ============================================================
Run     Commit    Command and result
======  ========  ============================================================
REC30   0b9e3c2   ``make signoff SIGNOFF_FLAGS=--record``, about 60 min: SIGNOFF
                  FAIL (19 passed); the project's checks stopped after
                  clock-targets failed
C31     67be109   ``make FLOW_DIR=build/flow31 gds handoff``, 20 min; not signed
                  off
C32     4368cd3   ``make FLOW_DIR=build/flow32 gds handoff`` (19 min), then
                  ``signoff run signoff/ppmrx.toml -D flow=build/flow32
                  --record`` with the views copied to ``build/flow/views``, and
                  ``make checks FLOW_DIR=build/flow32`` (58 min; 16 passed, 1 failed)
======  ========  ============================================================

Run REC30 failed on three causes, each mended in the flow before C31 and
C32 (review rows G-7 to G-9):

* Each spare enable flop's output net had the flop's own name, which the
  sign-off netlist reader cannot hold::

     error run: yosys exited with 1: .../layout/final.v:164485: ERROR: Cannot
     add cell `\spare_base_enable0' because a signal with the same name was
     already created

  so parasitics, gate-level simulation, equivalence, the RTL item,
  structure, crossings, power and IR failed. The nets are now ``NAME_q``.
* The slew ECO left 3 pins over after its three rounds::

     fail slew/func/ss_100C_1v60: 3 pins over; worst eco_slew61966/A 0.9468 ns

  It now runs five (C31: 685, 97, 36, 3, 0 pins over 0.45 ns).
* A drive-1 spare clock gate with no tree gave 171.3 ps of clock slew at tt
  (``spare_base_46/CLK``, limit 150 ps), and ``make clock-targets`` found
  the core clock's mean insertion 81.4 ps over release 1.0's at ss. Such
  gates now take drive 2 and the tree aims at 3.14 ns in the flow's
  estimate (C32: -15.6 ps).

Sign-off of run C32
-------------------

::

   PASS  rebuilt      9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  constrained  19 of 19 items passed
   PASS  power        8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=102.85 period_ns=12 setup_slack_ns=0.70923
   hold_slack_ns=0.046231 timed_endpoints=37990 ...
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record

The run took about 42 minutes and renewed ``runs/signoff.csv``. Sign-off
holds no figure of standard-cell area, spare reach or power against the
specification's targets of this release, so its pass leaves those open
(below). Its mutant survivors are 14, 28 and 109, the ones that
``runs/mutants.rst`` explains for release 1.2 (the register port's capture
on every cycle, unobservable under the protocol; the vote's distance bit,
which ``make vote-proof`` proves equal to the RTL; an engine clock-gate
enable stuck on, which ``make engine-gate`` catches).

The project's checks on C32 (``make checks FLOW_DIR=build/flow32
CHECKS_DIR=build/checks32``), as their count lines read:

===============================  =========================================
Check                            Result
===============================  =========================================
``check-layout``                 12 passed, 0 failed
``clock-targets``                99 passed, 0 failed (ss, tt, ff)
``gray-report``                  38 passed, 0 failed
``outline``, ``xreset``          4 and 4 passed
``scan-shift``                   trace 19 passed, shift 13 passed
``loop-latency``                 14 passed, 0 failed
``engine-gate``                  13 passed, 0 failed
``acquisition-unit``             4,000 passed, 0 failed
``random-acquisition``           20 passed, 0 failed
``view-check``                   168 passed, 0 failed
``lef-compare``                  901 passed, 0 failed (against 1.0, 1.1,
                                 1.3); against 2.0's abstract 297 passed
``sram-gate-proof``,             2, 1 and 2 passed
``decoder-port-proof``,
``vote-proof``
``spare-reach``                  22 passed, 2 failed (change tier, lanes 2
                                 and 3)
``port-reference``               16 passed, 0 failed
===============================  =========================================

``make antenna-compare`` against release 2.0's abstract
(``views/release-2.0/ppmrx.lef``) finds 41 pins with worse antenna figures,
so the chip's antenna check must run again.

Section 5 targets
-----------------

=====================================  ======================  ======================
Figure                                 Release 2.0 (REC21)     Release 3.0, run C32
=====================================  ======================  ======================
Symbols off at a turn, step to step    at most 6 (model)       at most 1 grid, 2 walks
                                                               (model FM10); bench
                                                               bound 2, passes
Symbols erased at a turn               0                       0 (model, bench)
Off after reacquisition, 200 / 0 ppm   133 / 27 (model)        2 / 0 (model FM10);
                                                               bench bound 1 / 0,
                                                               passes
Steps keeping direction; Doppler run   0 off or erased         0 (model, bench)
Lanes lost; slips against the drift    0; 0                    0; 0 (model)
Loop latency; symbols per core cycle   12; 1.2002              12; 1.2002 (bench)
Model against RTL                      0 lines different       14 runs, 0 lines
                                                               different (FM20);
                                                               lane 3's 835 traced
``VERSION``                            0x0200                  0x0300
Setup, hold, both modes, ss/tt/ff      +0.240 / +0.062 ns      +0.709 / +0.046 ns
Slew, capacitance, fanout; DRC, LVS    pass; 0                 pass; 0
core_clk insertion, skew at ss         3.808 / 0.416 ns        3.800 / 0.538 ns
Mean insertion against release 1.0     within 50 ps            99 of 99 items pass
                                                               (core_clk -15.6 ps at
                                                               ss)
Cells placed, spares and ties in       35,799                  36,863
Standard-cell area, spares aside       466,748 um2             478,802 um2 (miss,
                                                               cap 475,495)
Repair cells (slew, capacitance,       2,530                   2,565
hold)
Spares and ties                        3.55% of cells          2.88% of area, 3.39%
                                                               of cells
Spare reach                            531 cells short         base tier met; change
                                                               tier fails in lanes 2
                                                               and 3
Spare-only trial                       TR21                    lanes 0, 1 and the
                                                               loop pass (TR32);
                                                               lanes 2, 3 do not
                                                               place
Power at tt                            101.86 mW (miss)        102.85 mW (miss)
Abstract                               equal to 1.3's          pins and obstructions
                                                               equal 2.0's (297
                                                               items); antenna worse
                                                               on 41 pins
Mutants all / control; coverage        93.3 / 95.0%;           93.3 / 95.0%;
                                       98.9 / 98.3%            98.6 / 97.8%
=====================================  ======================  ======================

The area and cell figures are the flow's cell area report of C32
(``14_eco``, taps, fill and macros aside; the spares, ties, clock gates and
enable flops make 14,201 um2, and the trees below the spare gates 744 um2,
counted with the clock tree). Power is sign-off's table of C32 at tt plus
the 40 mW of the SRAM supplies.

Power
-----

Against release 2.0's sign-off table, by group of instances (mW at tt):

==============  ===========  ===========  =======
Group           Release 2.0  C32          Change
==============  ===========  ===========  =======
Clock tree      15.770       16.596       +0.825
Registers       25.193       24.984       -0.209
Logic           3.494        3.727        +0.233
Repair          2.769        3.031        +0.261
Spares          0.226        0.070        -0.157
Clock gates     0.194        0.220        +0.026
SRAMs           14.212       14.225       +0.013
Total           61.859       62.852       +0.993
==============  ===========  ===========  =======

The gated spare flops and the kept words' strobe save what was planned
(0.37 mW between them), but the clock tree grew by 0.83 mW: 1,177 tree
cells against 1,160, with the 168 kept flops and the trees below the
spare gates. The recovery that ``runs/power-3.0.rst`` sized and that was
not applied, smaller clock leaves within 120 ps of slew (0.88 mW on
release 2.0), is the next step.

Spare-only trial on C32
-----------------------

``runs/spare-trial-3.0.rst`` gives the method. On C32 the planning step
places the trial's shape in lanes 0 and 1 and at the loop (79 gates,
2,580 um of added wire), and finds no placement in lanes 2 and 3, whose
``zone`` and ``shift`` loads lie 87 to 192 um from the nearest change-tier
gate of the kind (review row G-6), and whose change groups also fail
``make spare-reach`` (lane 2 short of one buf_4, the and2 and a flop;
lane 3's group stands out of reach of its targets). Run TR32 routed the
placeable part (``make eco-layout``, 4 min) and passed sign-off's slack
and electrical items (``signoff run ... -D flow=build/trial32/trial
--only slack,electrical --out build/trial32/signoff``, 503 s)::

   PASS  electrical   19 of 19 items passed, 502 s
   PASS  slack        42 of 42 items passed, 503 s
   figures: period_ns=12 setup_slack_ns=0.091827 hold_slack_ns=0.046193

The trial's changed paths set the new worst setup, 0.092 ns at ss. The
trial's netlist was not proven equal to C32's (``make eco-equivalence``
was not run).

Turn bound in the bench
-----------------------

Run C32's bench held the two runs with turning steps (``removed_symbol``
with ``rate_reversals``, ``reg_reset`` with ``rate_steps``) to 3 symbols
off a slot at a turn through a plusarg, the figure of the finder without
the keep (run FM4), while the specification gives 2. The plusarg was
dropped from both runs in ``design.json`` and ``eco/design.json``, so the
testbench's default of 2 applies. Run B34 (``signoff run --only
lock,design,bench``) passed 20 of 20 at the bound of 2, and every turning
step in both runs delivered 0 symbols off and 0 erased::

   rate_reversals: bounds at a turn: 2 symbols off by a slot and 0 erased
   rate_steps: bounds at a turn: 2 symbols off by a slot and 0 erased

Layouts of the mended sources
-----------------------------

The alignment by frame (``runs/alignment-3.0.rst``), the framing mends
(``runs/framing-background.rst``) and their tests (``runs/tests-3.0.rst``)
were laid out again on C32's outline, pins, macro places and flow. The
first layouts missed setup on paths that the new logic made, and each
fix went into the next run. The figures are the flow's routed reports,
which extract the layout as sign-off does.

======  ========  ==========================================  ============  ==========
Run     Commit    Stage reached                               Setup, ss     Hold, ss/ff
======  ========  ==========================================  ============  ==========
L1      779ec72   ``make gds handoff``                        -0.750 (9)    0.269/0.070
L2      1c41bdc   detailed route, stopped                     -0.898 (28)   0.273
L3      6e55afb   ``make gds handoff``                        -4.370 (240)  0.327
C33     3e59d6c   ``make gds handoff``                        -0.091 (2)    0.319/0.056
C34     5305112   global route overflowed (5065 edges)        not reached   not reached
C35     712cf1b   ``make gds handoff``, ECO stage's setup     +0.042 (0)    0.319/0.056
                  round and three more slew rounds
======  ========  ==========================================  ============  ==========

Setup figures are core_clk's worst slack in ns at ss in the mode func, with
the failing endpoints in parentheses.

* L1: the verify tests of lane 0 (12-bit subtraction and comparison of
  the engines' sums in one cycle, -0.750 ns) and the deskew buffer's new
  frame window (a marker's write through an 18-bit sum, -0.718 ns). The
  verify paths met with +0.774 ns in C32 on the same RTL; the new
  synthesis mapped their ripple with every stage on its slow edge.
* L2 split both over two registers. A 12-bit subtraction alone is eleven
  full adders at about 0.93 ns each at ss, so the split paths still missed
  (-0.533 ns), and the kept place's step down followed its step up in
  series (-0.898 ns).
* L3 kept the verify tests in one register with two cycles in the
  constraints, since the sums are final two cycles before the decision
  (an assertion in ``slot_sync`` checks it), and formed the place's steps
  side by side. The group read now reached the place and the marker's
  place in all four lanes through their selects, and the group read's
  paths missed by up to 1.06 ns at global route. The slew ECO then made
  the extracted figure worse.
* C33 takes the read and the leave off the place a cycle late. It met at
  detailed route (+0.599 ns), and the slew ECO's buffers left two bits of
  lane 3's kept place 0.091 ns short::

     Endpoint: u_lane_align.deskew[3].u_deskew_buffer.place[4]$_DFFE_PN0P_
     ...  -0.091   slack (VIOLATED)

* C34 formed the place's steps from the place alone. Its placement
  changed enough that global routing overflowed beside the lane regions
  (207% of what detailed routing can fill at (676, 1339) um), so the
  change was taken back.
* C35 is C33's layout again, stage for stage, with a setup round added to
  the ECO stage after the slew rounds. It sized 7 cells of the two paths
  and routed their nets again (``14_eco_edits.txt``), for +0.086 ns. Sign-off's
  electrical check (``signoff run --only`` on that pass) then found 5 pins
  over the 0.5 ns slew limit, at up to 0.67 ns, behind a nor3 that the
  round had made smaller, since it times its sizing on the old routes::

     fail slew/func/ss_100C_1v60: 5 pins over; worst
     u_lane_align.u_skew_estimator.state[0]$_DFFE_PN0P_/D 0.6723 ns (at most 0.5)

  Three more slew rounds now follow the setup round. They left no pin over
  the flow's 0.45 ns target, and the worst setup slack at +0.042 ns.

The assertions that came with these fixes were each seen to fail once, on
a copy of the RTL with its rule broken, in the simulator:

====================================  ===============================  ==============================================
Assertion                             Broken copy                      Run and first error
====================================  ===============================  ==============================================
Verify sums still for two cycles      VERIFY decides without its       ``idle_cycles``: verify sums changed in the
(``slot_sync``, the multicycle        settle cycle                     two cycles before the decision
paths' proof)
Marker place is place less the age    marker place counts this         ``missed_marker`` + ``late_lag``: deskew marker
(``deskew_buffer``)                   cycle's read                     place differs from the place less the marker's
                                                                       age
Frame window against the wide gap     high byte of -1 taken without    ``missed_marker`` + ``late_lag``: deskew frame
(``deskew_buffer``)                   the low byte's test              window test differs from the gap
====================================  ===============================  ==============================================

Sign-off of run C35
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ppmrx.toml -D flow=build/flow4 --record``, with the
views copied to ``build/flow/views``, on the tree of commit 712cf1b with
the testbench of the mutant tests merged (47 min), ended in ``SIGNOFF
PASS ppmrx: 30 passed``, with frozen, levels, faults and record not
applicable::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=104.54 period_ns=12 setup_slack_ns=0.041885
   hold_slack_ns=0.046364 ...

=========================  ==============  ==============
Figure                     C32             C35
=========================  ==============  ==============
Setup slack, worst         +0.709 ns       +0.042 ns
Hold slack, worst          +0.046 ns       +0.046 ns
Power at tt                102.85 mW       104.54 mW
Synthesized cells          31,159          33,168
Cells placed               36,863          39,148
Std-cell area, spares      478,802 um2     504,711 um2
aside
Lines, branches covered    98.6%, 97.8%    98.6%, 97.8%
Mutants all, control       93.3%, 95.0%    90.0%, 100%
Bench runs' time           47 s            70 s
=========================  ==============  ==============

The mutant survivors are 14 (the register port's capture, as since release
1.2), 31 (lanes 3 and 2 never of equal distance in the vote, which ``make
vote-proof`` proves equivalent) and 26 (a sign in the finder's retard
arming that no open wrap reads), which was argued equivalent from the code
and not proved. The record renewed ``runs/signoff.csv``.

``make checks FLOW_DIR=build/flow4`` ran beside it. It failed three
checks:

* check-layout stopped at the synchronizer list's elaboration, whose reader
  refuses an implication to the next cycle in a deskew buffer assertion.
  The list now leaves the assertions out, and ``make check-layout
  check-layout-cases FLOW_DIR=build/flow4`` then passed 12 and 7.
* outline: the starting utilization is 46.1% against the window of 44% to
  46% (``tb/pending``)::

     outline: FAIL starting_utilization: 46.1% at the floorplan, window 44% to 46%

* spare-reach: 21 passed, 3 failed. The change tier now reaches its
  targets in every lane, but one register (of the register FIFO) has no
  spare flop of its clock within reach, six free cells lack a spare buffer
  or inverter, and the placed cells exceed the budget of 37,000.

Every other check passed: clock-targets (33 and 99), gray-report, xreset,
scan-shift (13 chains), loop-latency (14 runs, 12 cycles at most),
engine-gate, acquisition-unit (4,000), random-acquisition (20),
view-check, lef-compare (pins and obstructions equal to release 2.0's),
the three proofs and port-reference. ``make loop-trace`` on commit 5305112,
whose ``slot_sync``, model and transmitter are C35's, held the model to the
RTL in 14 runs with 0 lines different.

Run C35's cell area by reason (``14_eco_cell_area.txt``):

=================  ======  =========
Reason             Cells   um2
=================  ======  =========
Synthesized        33,253  433,602
Clock tree            770   16,667
Repair, antennas    3,275   38,361
Control trees         606   16,080
Spares              1,244   14,112
Total              39,148  518,823
=================  ======  =========

Layouts of the sign rules
-------------------------

The finder's two sign rules (commit db6764c, ``runs/framing-background.rst``,
section Background after the mends) were laid out again on C35's outline,
pins, macro places and flow. Every run is ``make gds handoff`` on 8
threads; the figures are the flow's routed reports, which extract the
layout as sign-off does.

======  ========  ==========================================  ============  ==========
Run     Commit    Stage reached                               Setup, ss     Hold, ss/ff
======  ========  ==========================================  ============  ==========
C36     31e34c8   ``make gds handoff``, ECO stage run three   +0.452 (0)    0.131/0.049
                  times (below); signed off: FAIL on 7 clock
                  pins' slew and the views not yet copied
C37     c3ce32d   ``make gds handoff`` from the tree step;    +0.586 (0)    0.131/0.048
                  clock-targets failed; its sign-off mixed
                  with a rebuild (below)
C38     f04a51e   ``make FLOW_DIR=build/C38 gds handoff``,    +0.436 (0)    0.130/0.067
                  four runs of the tree step; sign-off
                  stopped on its electrical FAIL (below)
C37     f3f8519   C37 made again from the tree step in its    +0.587 (0)    0.131/0.047
                  own folder; ``signoff run --record``
======  ========  ==========================================  ============  ==========

* C36 first stopped in detailed placement: the spare stage sets the change
  tier's logic targets dont_touch, and the driver sizing tried to size one
  of them (a nor3_2 over the slew target). Such cells now keep their size
  (commit c87e9f2).
* C36 met setup at detailed route (+0.516 ns). Its ECO stage then ended at
  -0.568 ns with 32 failing ends and 9 pins at up to 1.2 ns. The worst
  path, lane 3's ``write_valid`` to its marker place, crosses to the
  centre and back (about 600 um each way); the slew rounds, which edited
  every net over the 0.45 ns target, had put three buffers in series on a
  net at 0.472 ns and chains on two more nets of it. Three nets never
  converged: a driver between two loads 400 um to either side took a
  buffer at its own place in every round, since the mean of its far loads
  fell on it, and a buffer sized to 0.465 ns got another beside it in
  each round, being over the target.
* The stage was run again with the edits triggered only above 0.49 ns
  (+0.448 ns, the three nets still open) and then with long nets split
  toward their farthest load and a sized driver under 0.49 ns taken as
  done (commit 31e34c8): 213, 64, 32, 23, 25, 4 and 0 pins over 0.49 ns in
  the rounds, +0.452 ns, worst slew 0.490 ns. It was run a fourth time
  under ``build/flow``, whose stamps name other paths, with the same
  result to the byte in its parasitics.
* Sign-off of C36 (``make signoff SIGNOFF_FLAGS=--record``) ended in
  ``SIGNOFF FAIL``, 28 passed: the committed views were still C35's
  (rebuilt), and 7 clock pins on the east tap's net were at up to
  0.539 ns, since the tree step had hung two spare clock gates on that
  net::

     fail slew/func/ss_100C_1v60: 7 pins over; worst spare_base_gate5/CLK
     0.5387 ns (at most 0.5), clkbuf_1_0__f_clknet_tap_east/A 0.5387 ns

  Its record row was taken back. The project's checks passed 15 of 17:
  outline (46.2% at the floorplan) and spare-reach (the cell budget only).
* C37 keeps the spare gates below the taps (commit c3ce32d) and was laid
  out again from the tree step: 160, 55, 17, 2 and 0 pins over 0.49 ns in
  the slew rounds, no setup round needed (+0.586 ns before it).
  ``signoff run --only lock,rebuilt,parasitics,electrical,slack,clocks``
  with the views copied passed all six. The whole ``make signoff
  SIGNOFF_FLAGS=--record`` then ended in ``SIGNOFF PASS`` (30 passed), but
  the tree step was edited while it ran, and the project's checks, which
  the same command runs beside sign-off, made the stages from the tree
  step on again in the same folder (from 21:48 on). The later sign-off
  steps and the checks read a mix of the two layouts, so neither that
  verdict nor those checks are taken as C37's, and the record row was
  taken back. The clock-targets check had run first, on C37's own files,
  and failed: the two spare gates kept one level lower brought their
  flops to 4.165 ns against the 4.0 ns limit, with a skew of 0.857 ns
  against 0.7.
* C38 rebuilt the layout in its own folder with the gates on the tap's
  net through a buffer beside the tap: with a clkbuf_8 the flops came at
  4.398 ns (skew 1.063 ns, setup +0.112 ns), with a clkbuf_16 at 4.164 ns
  (0.829 ns, +0.702 ns), since the buffer's delay comes on top of the
  tap's. A copy of the tap fed from the tap's input, made before the taps
  were balanced, skipped the balancing buffers ahead of the taps and
  brought five gates' flops to 2.320 ns (skew 1.517 ns).
* C38's fourth run (commit f04a51e) makes the copies after the balancing,
  from the tap's input as balanced: five gates (two at the east tap, one
  each at west0, west3 and centre_north). Detailed route +0.472 ns; the
  slew rounds went 249, 51, 29, 13, 19, 6, 2 and 0 pins over 0.49 ns, with
  +0.064 ns before the setup round (none needed); the stage ended at
  +0.436 ns. ``make clock-targets``: insertion 3.946 ns and skew 0.626 ns
  meet 4.0 and 0.7, and the mean insertion is 64.6 ps over release 1.0's,
  against 50 ps (open). ``make antenna-compare`` against release 2.0's
  abstract: 54 pins with worse antenna figures (C32: 41). ``make signoff
  SIGNOFF_FLAGS=--record`` then found 7 clock pins over the slew limit,
  at the last balancing buffer ahead of the centre-north tap, a clkbuf_2
  that now drove the tap and its copy::

     fail slew/func/ss_100C_1v60: 7 pins over; worst clk_tap_centre_north/A
     0.6826 ns (at most 0.5), clk_pad_centre_north_5/X 0.6824 ns

  The run was stopped there, with lvs passed and drc, the bench and the
  checks still running, and its record row taken back. No rule tried on
  the spare gates met both the slew limit and the clock targets: on the
  tap's net (C36) the tap's slew fails, below it (C37) the insertion and
  skew targets fail, and a copy of the tap (C38) loads the balancing
  buffer ahead of it. The tree step returns to C37's rule (commit
  f3f8519), whose slew passes, and the clock targets stay open.
* C37 was then made again from the tree step of commit f3f8519 in its
  folder (setup +0.586 ns in the flow's report, the views equal to the
  committed ones byte for byte) and signed off alone, ``signoff run
  signoff/ppmrx.toml --record`` (about 35 min): ``SIGNOFF PASS``, 30 passed, with
  frozen, levels, faults and record not applicable (setup +0.587 ns,
  hold +0.047 ns, 104.39 mW at tt, mutants 96.7% and
  100%, lines 98.6%, branches 97.9%). The
  record renewed ``runs/signoff.csv``. ``make checks`` was not run on it
  again; the checks that ran on C37's own files before the rebuild above
  stand (clock-targets and outline failed, check-layout, gray-report,
  xreset, scan-shift and loop-latency passed). ``make antenna-compare``:
  55 pins with antenna figures worse than release 2.0's.
* The clock targets are taken up in ``runs/clock-targets-3.0.rst`` (runs
  CT1 to CT6): spare clock gates with a tree now get taps of their own.

Open before a release run
-------------------------

* Standard-cell area 478,802 um2 against 475,495 (row G-10) and power
  102.85 mW against 101.8.
* The change tier in lanes 2 and 3, and the trial in every lane (row G-6).
* The trial's equivalence proof, and the release run itself (a clean
  checkout with an empty build folder, ``SIGNOFF_FLAGS=--release``).
* 41 pins have antenna figures worse than release 2.0's, so the chip's
  antenna check must run again with the new abstract.

Layouts of the alignment mends
------------------------------

The sources of the returning mark, the place's doubt and the early lane at
a hold's end (``runs/alignment-3.0.rst``, section Lanes shut out and lanes
left shifted), of the finder's take-back on every pulse of m = 0
(``runs/framing-background.rst``) and of the spare taps
(``runs/clock-targets-3.0.rst``) were laid out from an empty folder with
``make route THREADS=8``. The RTL's own timing fixes are in the alignment
record. The flow needed three more:

* ECO setup and slew rounds alternate (commit b6892ff). In C40 the slew
  rounds after the single setup round took back its gain: -0.053 ns after
  the setup round, -0.163 ns at the end, on lane 3's place. A repair buffer
  700 um of wire from the write gate of lane 3's deskew memory, a kept cell
  that takes no buffer ahead of it, stayed at 0.519 ns at the gate's pin;
  the driver of such a net now moves halfway toward its loads. Tried on
  C40's routed layout in a scratch copy (C40e), the alternation ended at
  -0.190 ns, as the place's adder, not the ECO, set the path.
* The spare stage of C41's first try stopped with 21 bins of core clock
  flops out of every spare site's reach. Lane 3's memory read registers,
  which stand at the memory's pins on the south edge, had been pulled into
  the centre fence through the gates behind them, and a fenced cell outside
  its fence hosted no cluster. Such a cell now hosts a free cluster
  (commit 6e2e5ce). Keeping unnamed registers out of the fences instead
  (C41b) spread the logic so that the ECO stage started with 711 pins over
  the slew trigger, against 308, and the try was stopped.
* Hold is repaired in the ECO stage (commit c23f9bb). The spare flops
  join the scan chains after the repair stage, and C41b's detailed route
  missed hold by 0.163 ns at ff from a spare flop on an early spare tap to
  a scan input of the assembly's group register. In C41 the hold round put
  delay cells on 212 paths under its 0.05 ns margin (0.039 ns before, 0.080
  ns after).

======  ========  ==========================================  ============  ==========
Run     Commit    Run                                         Setup ss      Hold ss/ff
======  ========  ==========================================  ============  ==========
C40     25a80d0   ``make route``; ECO: 5 slew rounds, one     -0.163 (8)    0.331/0.060
                  setup round, 3 slew rounds
C40e    b6892ff   C40's routed layout, ECO with alternating   -0.190 (7)    0.327/0.060
                  rounds (scratch copy)
C41b    57cf012   unnamed registers kept out of the fences,   +0.075 at DR  0.354/-0.163
                  uncommitted (stopped in the ECO stage)
C41     6e2e5ce   ``make route``; ECO: 5 slew rounds, hold    +0.712 (0)    0.496/0.080
                  round, 4 slew rounds
======  ========  ==========================================  ============  ==========

Setup is the flow's own timing after the ECO stage in ns (failing
endpoints), but C41b's, which is after detailed routing.

C41 was then handed off (``make gds handoff``; the views committed at
043cc35) and judged by ``signoff run signoff/ppmrx.toml --record`` alone and
``make checks`` beside it. A first ``make signoff`` stopped at once: the
command refused two lists of open items, ``tb/pending`` and the new
``signoff/pending``, and its next try failed ``rebuilt`` on the views of
C37, so the lists were merged and the views committed first.

* Sign-off: ``SIGNOFF PASS``, 30 passed, with frozen, levels, faults and
  record not applicable (setup +0.712 ns, hold +0.080 ns, 106.07 mW at tt,
  mutants 93.3% and 90.0%, lines 98.8%, branches 97.8%). Setup, hold, electrical, clocks, DRC, LVS, the bench
  (20 of 20, 84 s of runs against the 40 s of ``design.json``), gatesim and
  mutants passed. Mutant survivors 23, 98 and 101 lie in the kept place and
  its doubt and stand in ``signoff/pending``; 14 is release 1.2's.
* ``make checks``: 14 passed, 3 failed. ``clock-targets`` passes the core
  clock (insertion 3.749 ns, skew 0.500 ns, mean +28.8 ps from release
  1.0 at ss) and every other clock but lane 2's mean insertion at ss, +55.5
  ps against 50 ps. ``outline`` fails on the starting utilization, 46.15%.
  ``spare-reach`` passes 22 items and fails two: an antenna buffer of the
  free region (antload45) has no spare buffer in reach, and 39,725 cells
  are placed against 37,000. ``check-layout``, ``gray-report``, ``xreset``,
  ``scan-shift``, ``loop-latency``, ``engine-gate``, the acquisition
  checks, ``view-check``, ``lef-compare``, ``port-reference`` and the three
  proofs passed.
* ``make antenna-compare`` against release 2.0's abstract: 53 pins with
  worse antenna figures (C37: 55).

Layout of the frame count
-------------------------

The frame-count mend of a marker hold (``runs/alignment-3.0.rst``, section
Markers missed in half the lanes) adds a 16-bit group count to the skew
estimator. Its layouts were made with ``make route`` (8 threads) from an
empty folder:

=====  ========  ===============================================  ============  ==========
Run    Commit    Run                                              Setup ss      Hold ss/ff
=====  ========  ===============================================  ============  ==========
C42    5ad54af   the new netlist on C41's flow; core clock mean   +0.154 (0)    0.352/0.084
                 117.0 ps over release 1.0's at ss
C43    22e80d7   port clocks' own leaves, core aim 3.05 ns, ECO   +0.184 (0)    0.358/0.076
                 stage's spare cover; sign-off's antenna item
                 failed
C44    60778ea   C43's folder, ECO stage again with the listed    +0.184 (0)    0.358/0.076
                 memory net routed off met4
=====  ========  ===============================================  ============  ==========

Setup and hold are the flow's own timing after the ECO stage in ns
(failing endpoints). C42 was judged by ``make clock-targets`` alone, and
the fixes of its core clock and of lane 2's clock are recorded in
``runs/clock-targets-3.0.rst``. C43's synthesis gave 33,729 cells
(371,177 um2), 564 more than C41's for the same logic besides the count.

C43 was judged by ``make signoff SIGNOFF_FLAGS=--record``. Its antenna item
failed on one net, lane 0's write data bit 1 into ``din0[1]`` of its deskew
memory, whose route rose to met4 26 um west of the memory::

   FAIL  antenna      0 of 1 items passed, 176 s
        fail nets: 1 nets break an antenna rule: u_lane_align.deskew[0].u_deskew_buffer.write_data[1] on met4 at u_lane_align.deskew[0].u_deskew_buffer.u_sram.u_macro/din0[1] (ratio 733.47, at most 400.00)

The flow's own check had read the same wire against the net's two gates
with the driver's diffusion (211 against 2,956) and repaired nothing. The
ECO stage now routes each net of ``flow/top_layer_nets.txt`` again with
its met4 runs outside the memories blocked (commit 17a1a54). The router
found a second run at 16.6 um and none on the next pass. The run was
stopped in its mutant step, and the vote proof of ``make checks``, which
came out undecided on the estimator's new port, was mended in the miter
(commit 737a288; ``make vote-proof`` then 2 passed).

C44 is C43's folder with only the ECO stage run again on that flow, which
wrote the same DEF as the trial of the fix in a scratch copy. ``make
route`` from an empty folder on commit 1f25206 wrote a DEF and netlist
equal to C44's byte for byte. It was
handed off (views committed at 200137a) and judged by ``make signoff
SIGNOFF_FLAGS=--record`` on commit 200137a:

* Sign-off: ``SIGNOFF PASS``, 30 passed, with frozen, levels, faults and
  record not applicable (setup +0.185 ns, hold +0.034 ns, 105.89 mW at
  tt, mutants 93.3% and 90.0%, lines 98.77%, branches 97.86%). The bench
  passed 20 of 20 with ``half_missed`` and ``half_missed_pair``, its runs
  taking 60 s against the 40 s of ``design.json``. Mutant survivors 14,
  23, 98 and 101 are the same as C41's and stand in ``signoff/pending``.
* ``make checks``: 15 passed, 2 failed. ``clock-targets`` passes all 99
  items, ``outline`` fails on the starting utilization (46.21%), and
  ``spare-reach`` passes 23 items and fails the cell cap (40,369 placed
  against 37,000). The other checks passed, the vote proof among them.
* ``make antenna-compare`` against release 2.0's abstract: 222 pins with
  worse antenna figures (C41: 53), most of them output ports with more
  met3 at the pin (``dec_data[0]``: 0.0561 um2 against 0.0099).
* CI (``.ci/run``) on a clean clone of commit 200137a with an empty HOME:
  12 passed, 0 failed.

The clock check on C44 at ss::

   clock_targets: pass core_clk mean insertion from release 1.0: 3.5664 ns on core_clk, release 1.0 3.5637 ns, difference +2.7 ps (at most 50 ps)
   clock_targets: pass lane2_clk mean insertion from release 1.0: 0.8027 ns on lane2_clk, release 1.0 0.8053 ns, difference -2.6 ps (at most 50 ps)
