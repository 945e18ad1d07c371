Spare cells
===========

Release 1.2 places spare gates and scan flops in every region of the
floorplan, so that a later fix can be made in metal alone. The stage
``6_spare_cells`` (``flow/spare_cells.tcl``) runs after the first global
placement and before stitching. Its kit and share per region are set in
``flow/settings.tcl``, and the specification's section Floorplan describes
the result. This record is run SP1, ``make gds handoff`` on the layout
inputs of commit 2760a42, the last one that changes the flow. Run SP0 is
the same command on commit 334c481 (release 1.1), whose GDS and DEF are
byte for byte REL11's (``runs/release-1.1.rst``).

Spares by region and kind
-------------------------

Counts are read from ``views/ppmrx_spare_cells.txt`` of SP1. Each spare has
a ``conb_1`` of its own, so SP1 adds 336 tie cells too.

==========  ===  =====  ====  ====  ===  =====  =====  ====  ======  ======  =====
Region      inv  nand2  nor2  and2  or2  a21oi  o21ai  mux2  sdfxtp  sdfrtp  Total
==========  ===  =====  ====  ====  ===  =====  =====  ====  ======  ======  =====
lane0..3    6    6      6     3     3    3      3      6     3       3       42 each
centre      14   14     14    7     7    7      7      14    7       7       98
decoder     4    4      4     2     2    2      2      4     2       2       28
register    4    4      4     2     2    2      2      4     2       2       28
free        2    2      2     1     1    1      1      2     1       1       14
All         48   48     48    24    24   24     24     48    24      24      336
==========  ===  =====  ====  ====  ===  =====  =====  ====  ======  ======  =====

The gates are the drive-2 cells and the flops ``sdfxtp_1`` and
``sdfrtp_1``. The lane flops run on their lane clock, the centre, decoder and free flops
on ``core_clk`` and the register flops on ``reg_clk``. Every spare of SP1
lies inside its fence (the free ones outside every fence), at most 14.9 um
from where the stage put it (median 2.6 um). Two spare flops left the flow one size
up (``spare_centre_95`` as ``sdfrtp_2``, ``spare_free_12`` as
``sdfxtp_4``), see Open.

Fixes on the way
----------------

The first layouts with spares showed three faults, each mended in the flow:

* A spare sampled among a fence's members could land 228 um away, because
  the centre's read registers stand at their memory pins outside the fence,
  and some free cells lie over a fence after global placement. Spares are
  now sampled among cells inside their fence, or outside every fence.
* The slew ECO put an isolation buffer ahead of an SRAM write gate's
  ``SCE``, which the tree stage holds as dont_touch, and stopped with
  RSZ-3017. Loads under dont_touch are left out of every split, and the net
  was mended by sizing its driver in the next round.
* One lane 0 spare flop stood 150 um from the lane's other registers, and
  the tree builder gave ``lane0_clk`` another level: mean insertion was
  1.063 ns at ss, 242 ps over release 1.0's. The flops now stand among the
  nearer half of their clock's registers.

Checks
------

All were run on SP1's layout in this worktree, one at a time.

================================  =========================================
Check                             SP1
================================  =========================================
``make equivalence-placed``       EQUIVALENT, exit 0 (scan_en held at 0)
``make check-layout``             12 passed, 0 failed: 13 chains hold all
                                  7,160 flops, one clock each
``make scan-shift``               chains 19 passed, shift 13 passed,
                                  0 failed
``make clock-targets``            99 passed, 0 failed (33 at each of ss,
                                  tt, ff)
``make view-check``               168 passed, 0 failed (func and shift at
                                  ss and ff)
``make outline``                  4 passed, 0 failed (45.5% at the
                                  floorplan, aspect 1.395)
``make lef-compare``              297 passed, 0 failed against release
                                  1.0's abstract
================================  =========================================

The chain order view counts the spare flops: chains 0 to 7 hold 782 flops
each (780 and 779 before), chains 8 to 11 hold 194 (188) and chain 12 holds
128 (124), 48 more in all. The stitcher's first-stage count stays at 144.

Each clock's mean insertion against release 1.0's (``make clock-targets``):

==========  ==============  ==============  ==============
Clock       ss              tt              ff
==========  ==============  ==============  ==============
core_clk    3.565, +0.8 ps  2.000, -19.0    1.335, -19.6
lane0_clk   0.813, -8.2     0.465, -2.7     0.320, -1.8
lane1_clk   0.831, +12.5    0.476, +8.9     0.327, +5.7
lane2_clk   0.810, +4.5     0.464, +3.2     0.320, +2.3
lane3_clk   0.814, -20.1    0.465, -11.2    0.320, -6.9
reg_clk     0.747, +19.6    0.425, +8.5     0.291, +6.6
==========  ==============  ==============  ==============

The die area, the pins, the macro lines, the whole ``SPECIALNETS`` section
(the power grid) and the core clock's trunk and root cells of SP1's
``ppmrx.def`` equal SP0's (``diff`` of each section). Two of the eleven
core clock taps moved by one or two sites in legalization.

Cells, area and timing
----------------------

Cells are counted by ``scripts/buffer_report.py`` on the routed DEF, taps,
fill and decap aside. Area is the flow's ``report_design_area`` after the
ECO, and slack the flow's own extracted report (``14_eco_slack.txt``).

================================  ============  ============
Figure                            SP0 (1.1)     SP1
================================  ============  ============
Cells                             33,509        34,253
Spare cells and their ties        0             672
Clock tree cells                  667           659
Slew repair cells                 2,259         2,276
Hold cells                        55            125
Design area (with macros)         2,455,347     2,460,782 um2
Setup, worst scene (func ss)      +0.375 ns     +0.357 ns
Hold, worst scene (ff)            +0.086 ns     +0.084 ns
================================  ============  ============

Open
----

* Spare flops are not dont_touch, because the tree builder refuses such a
  register and the stitcher and the scan enable tree must connect them
  (setting it before stitching stopped the stitcher, ODB-0369). The
  detailed placement's sizing pass and setup repair sized two of them up.
  They keep their function, but their cell in the view is the sized one.
* The hold cells rose from 55 to 125, and their paths were not examined.
  Sign-off itself (power, IR drop, DRC, LVS and the rest) was not run on
  SP1.
* The ECO's change was not rerun on release 1.1's layout alone.
* The chip's scan patterns must be generated again from
  ``views/ppmrx_scan_chains.txt``, since every chain has changed.
