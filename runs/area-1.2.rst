Cell area of release 1.2
========================

Release 1.1 (run REC11) reported 504,645 um2 of standard cells in
``runs/signoff.csv``, against release 1.0's 483,145 um2, while its layout
had 8,063 cells fewer. No record said why. This record finds the cause in
the stage databases of run REL11 and takes the area back in the flow. Every
run here uses release 1.1's RTL and netlist (29,217 cells, 334,256 um2 as
synthesized), so the figures compare layouts alone. Run ABS1 was ``make gds
handoff`` on commit 1e49a0b, which changes only the abstract, and its GDS
is byte for byte that of REL11.

Cause
-----

``make cell-area`` (``scripts/cell_area.py``) reads each stage's DEF and
sums cell area by the reason that cell names give, taps, fill and macros
aside, as sign-off does. It also counts the cells that kept their name and
took another master. On REL11's stages:

=================  ======  =======  =========================================
Stage (REL11)      Cells   um2      Growth over the stage before
=================  ======  =======  =========================================
Synthesized        29,217  334,256
Scan swap          29,217  378,895  +44,639, 7,112 scan flip-flops
Detailed place     32,100  443,359  +44,092 of new cells (slew, control
                                    trees), +20,429 of drivers sized
Clock tree         32,767  457,334  +13,764 of clock cells
Timing repair      33,311  503,180  +4,429 of new cells, +41,417 of sizing
Routed, ECO        33,501  504,645  +1,465 of antenna and slew cells
=================  ======  =======  =========================================

Two steps of release 1.1 size cells where release 1.0 added buffers:
driver sizing in placement and setup repair by sizing alone. The second is
the larger, and its log shows that setup repair sized almost every cell
that it timed, most of them on paths that met:

::

   final |       0 |   10961 |        0 |      0 |    24 |    +1.7% |    0.203 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 10961 instances: 9951 up, 0 up match, 1010 down, 0 VT

Of the 41,417 um2, 22,728 fell on synthesized cells (6,905 larger, 667
smaller) and 18,182 on the slew buffers of placement (1,790 larger, 219
smaller). Release 1.0 repaired setup with 5,042 buffers instead, which
cost cells but little area. The power recovery of run R11 in
``runs/recovery.rst``, which resized 2,941 cells, was not carried on into
the committed flow (``power_recovery 0``), so nothing took the sizing
back. The drivers that placement sizes to the slew target (4,418 larger,
+21,431 um2) replaced buffers of release 1.0 and are kept.

Fix
---

Run AR1 set ``power_recovery 100``, so that ``repair_timing
-recover_power`` ran after setup repair. It saved 6,032 um2 at the repair
stage but rebuilt 775 cones of logic and added 969 cells, so it was not
kept.

The repair stage now records each cell's master before setup repair. A cell
that setup repair made larger gets its old master back where the worst setup
slack through its output, over both modes at ss and ff, exceeds
``recovery_slack`` (0.75 ns, ``flow/settings.tcl``), and a setup repair of
the few cells on paths that then fail (``-few_cells``) follows, ahead of
hold repair. In run AR2 (the repair stage alone on REL11's clock tree) 8,719
cells returned, 46,682 um2, and the few-cell repair then resized 18 cells.

Before and after
----------------

Run AR3 is ``make gds handoff`` on commit 38f28e8, which rebuilt every
layout stage from release 1.1's netlist. Its placement and clock tree are
those of REL11 cell for cell (``9_cts`` has the same 32,767 cells and
457,334 um2). The flow's last report is ``14_eco`` (extracted parasitics,
both modes at ss and ff), and sign-off's figures come from ``signoff run
signoff/ppmrx.toml --only slack,electrical`` on AR3 (PASS, 42 and 19 items).
Repair cells are those of ``scripts/buffer_report.py`` (slew, load, wire
length, setup and hold).

============================================  ===========  ===========
Figure                                        REL11        AR3
============================================  ===========  ===========
Cells, taps and fill aside                    33,501       33,556
Cell area                                     504,645 um2  459,362 um2
Cell area at the repair stage                 503,180 um2  456,542 um2
Repair cells                                  2,497        2,524
Setup slack, flow's last report, worst scene  +0.375 ns    +0.121 ns
Hold slack, flow's last report, worst scene   +0.086 ns    +0.086 ns
Setup slack, sign-off                         +0.288 ns    +0.321 ns
Hold slack, sign-off                          +0.087 ns    +0.079 ns
core_clk mean insertion from release 1.0,     +10, -17,    +14, -16,
ss/tt/ff                                      -19 ps       -18 ps
============================================  ===========  ===========

The layout gives back 45,283 um2 (9.0%). The rest of the sizing stays on
paths within 0.75 ns of the margin. The 55 cells more are slew and antenna
cells that the routing of smaller drivers needed. ``make clock-targets``
passed 99 of 99 items on AR3, ``make view-check`` 168 of 168 and ``make
lef-compare`` 599 of 599. Of ``make checks-cases``, the clock, abstract,
outline and power-group cases ran on AR3, and all 11 failed as they should.

Release 1.2 adds logic and spare cells, so its cell area is held to
release 1.1's 504,645 um2 plus the synthesized area of those cells. On
release 1.1's netlist the flow now leaves 45,283 um2 of that budget free.

Not checked here: power, since the flow has no power report and the power
group of sign-off was not run on AR3. The whole sign-off was not run, and
the equivalence of AR3's netlist, whose cells changed size only, was not
proved again. The other cases of ``make checks-cases`` (Gray report, clock
slew, reset, scan, loop, engine gate, SRAM gate) were not run.
