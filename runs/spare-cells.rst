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

Release 3.0: spares by need
---------------------------

Release 3.0 places its spares in two tiers, sized from what a metal change
is expected to need rather than spread evenly, in two stages. The early
stage ``6_spare_cells`` (``flow/spare_cells.tcl``) runs after the first
global placement and before stitching. It places the change tier and every
spare flop with its clock gate and enable flop, so that each flop is on its
clock tree and in its domain's chain. The late stage ``10_spare_gates``
(``flow/spare_gates.tcl``) runs after the last repair that adds logic cells
and before global routing, and places the base tier's gates and ties. Both
use the site planner ``flow/spare_sites.py``, and their settings are in the
spare part of ``flow/settings.tcl``.

The base tier gives every register and logic cell of the routed layout a
free ``buf_4`` within 100 um and one spare of each plain kind (``inv_4``,
``buf_4``, ``nand2_4``, ``nor2_4``, ``and2_4``, ``or2_4``, ``mux2_4``,
``a21oi_4``, ``o21ai_4``) within 150 um, and every register a spare flop of
its own clock within 150 um. The late stage covers the repaired cells, the
repair, tree and control buffers included, and the connected signal pins
of the memories, beside which the antenna repair of detailed routing puts
its buffers, with plain clusters and then with lone buffers, planned ``spare_plan_margin`` (7 um) short of the reach.
The new cells alone are legalized, every other cell locked, and the cluster
cells moved 5.4 um from their sites on average in S31. The stage then
measures the placed spares against every cell, drops the late clusters and
buffers that the others can spare, and puts a lone spare beside any cell
still short of a kind. A lane clock's spare flops stand beside that
clock's registers.

The change tier serves the logic that every change so far has touched. Each
group names its target registers by pattern, and the targets are those
registers and the gates that drive their data inputs. Every spare of the
group must lie within the net rule's reach of every target, counted as
wire length: 100 um from a drive-1 output and 150 um from a stronger one.

========  ==========================================  ===================================
Group     Targets                                     Spares
========  ==========================================  ===================================
lane0..3  ``lane[n].u_sync`` ``tentative``,           13 buf, 9 mux2, 6 nor2, 5 nand2,
          ``stage1_extract`` and their data drivers   3 or2, 3 o21ai, 1 inv, 1 and2,
                                                      1 a21oi, 3 ``core_clk`` flops
loop      ``u_timing_loop`` ``loop_doppler[31:21]``,  8 nand2, 8 nor2, 4 buf, 1 of each
          ``nco[31:28]`` and their data drivers       other kind
========  ==========================================  ===================================

The counts are the most that release 2.1's mappings needed in a lane
(``runs/eco-2.1.rst``, sections RSP in metal and S alone in metal, with
that run's lane mappings: 12 buf, 8 mux2, 5 nor2, 4 nand2, 2 or2, 2 o21ai)
and at the rate decode (7 nand2, 7 nor2), each plus one.

Each cluster has one ``conb_1``. Its low output ties every spare input, and
its high output has a net of its own, so that a change can set an input
either way in metal. A lone buffer takes the tie of the nearest plain
cluster, and the flop sites behind one clock gate take the tie at the
gate's site. The gates and ties are under dont_touch from the stage that
places them.

The change tier's targets are sized up to drive 2 in the early stage
(``spare_change_drive``), a scan flop to its ``_2`` variant and a gate to
the ``_2`` cell of its family, because a drive-1 output reaches too little
wire for one cluster beside every target of a group. The logic targets are
put under dont_touch there. The registers must stay free for the tree
builder, so the late stage sizes back up any register that repair took
down.

Spare flops and their clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare flop sits behind a spare clock gate. A gate clocks up to
``spare_flops_per_gate`` flops of one clock (6) whose sites lie within
``spare_gate_span`` (350 um) of the first of them, a change group's flops
have a gate of their own, and a lane clock's gate clocks only the flops of
one site. The gate's scan enable is on ``scan_en``, so that in shift the
chains run through the flops. The flop's data input is tied low, and the
stitcher chains it with its domain.

The gate's enable is not a constant. The timer reads the output of an
``sdlclkp`` as a constant 0 whenever its GATE is a constant 0, even with
SCE at 1, and then counts every spare flop and every scan input behind one
as unconstrained. Each enable is driven instead by an enable flop
(``spare_<group>_enable<n>``, an ``sdfxtp_1`` of the gate's own clock with
its data input tied low and its scan enable on ``scan_en``, stitched like
the other flops). After the first clock edge in function its output is 0
and the gates stay shut, while the timer sees a register output and times
the flops behind them. One enable flop serves every gate of its clock
within ``spare_enable_span`` (4,000 um, so one for each clock), since its
net is constant in function and repair buffers it. Each enable flop draws
about 4.5 uW of clock power at tt.

A change that uses a spare flop moves its gate's GATE pin from the enable
net to the cluster tie's high net in metal.

The tree stage builds a tree below a gate whose flops span more than
``spare_gate_tree_span`` (100 um, x plus y), at the size of the other clock
gates (``sdlclkp_4``), and hangs the gate on a spare tap for its side of
the trunk, which is balanced against the other taps by the flops behind
its gates (``runs/clock-targets-3.0.rst``). A gate without a tree stays
``sdlclkp_1`` and drives its flops directly. A lane or register clock gate
of this kind is held off its root net while the tree builder runs and
joins it afterwards, because one more sink gave a lane tree a second level
and 0.17 ns more insertion at ss. The gates are under dont_touch from the
end of the tree stage.

The spare view (``views/ppmrx_spare_cells.txt``, written by
``scripts/spare_list.tcl`` from the hand-off DEF) lists every spare, spare
clock gate and enable flop with its tier, group, cluster, tie and clock.
Its clock gate column names a flop's gate, and for a gate the enable flop
that holds it shut.

Run S30
~~~~~~~

Run S30 is ``make route`` with ``FLOW_DIR=build/flow-s30`` on release 2.0's
synthesized netlist (``build/syn/ppmrx.v``), with the flow of the working
tree at the time, 8 threads, followed by ``make spare-reach`` and ``make
spare-reach-cases`` with ``CHECKS_DIR=build/flow-s30/checks``. That flow
already held other changes of release 3.0 to the repair margins and to the
extraction of the routed stages, so its timing is not release 2.0's flow
with spares alone changed. The planner
placed 88 plain clusters, 153 lone buffers, 5 change groups and 67 spare
flops behind 21 gates at 280 sites, with 93 ties.

Spares on the routed layout, read from ``scripts/spare_list.tcl`` on
``build/flow-s30/ppmrx.def`` (three base flops left the flow as
``sdfxtp_4`` and two as ``sdfxtp_2``, sized by repair):

======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  ====
Tier    inv  buf  nand2  nor2  and2  or2  mux2  a21oi  o21ai  flop  gates  ties
======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  ====
base    88   241  88     88    88    88   88    88     88     55    17     88
change  5    56   28     32    5     13   37    5      13     12    4      5
======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  ====

================================  =================  ==================
Figure                            REC21 (2.0)        S30
================================  =================  ==================
Spares, gates and ties            1,272              1,320
Their area                        13,777 um2, 2.87%  14,718 um2, 3.05%
Their share of the cells          3.55%              3.66%
Cells placed                      35,799             36,080
Cells short of the base tier      531                11
Change groups met                 none planned       4 of 5
Spare flops; their clock gates    70; none           67; 21
Tree cells below the spare gates  none               71, 1,176 um2
================================  =================  ==================

The area is the judged budget (``make spare-reach``), against the
standard-cell area with taps, fill and decap aside. The tree builder puts
two to five buffers below each spare gate, a ``clkbuf_16`` among them, and
the check reports them outside the budget.

``make spare-reach`` ends 16 passed, 6 failed:

* every lane group passes with all ten kinds in reach (13 of 13 buffers in
  lanes 0 to 3);
* the loop group has 4 of 8 nand2 and 7 of 8 nor2 within reach of every
  target. ``loop_doppler[29]`` and ``loop_doppler[22]`` are drive-1
  registers whose x - y differ by 172 um, so the points within 100 um of
  wire of both lie in a diagonal band 28 um wide in x - y, narrower than
  the cluster;
* 11 cells lack a plain kind within 150 um, all of them buffers that
  repair placed in free core where no cell stood at global placement: four
  slew buffers along the south edge at x 1,464 to 1,747 um, a control tree
  buffer and two slew buffers near (1,290, 548), two slew buffers of lane 3
  at the south edge and two of lane 2 near (480, 850);
* the area is 3.05% against 3%.

``make spare-reach-cases`` fails every one of its ten bad tables as
expected: six of the base tier (a buffer too far, a register clock without
a spare flop, a used inverter, a lane flop away from its registers, a tie
without a high net, a flop behind no gate), three of the change tier (a
lane one buffer short, a buffer beyond a drive-1 target's reach, a group
without targets) and one over the area budget.

The scan chains hold every spare flop (6,302 on ``core_clk``, 190 on each
lane clock, 125 on ``reg_clk``). ``make scan-shift`` on S30's netlist fails
12 of 19 trace items and 9 of 13 chains, because hold repair now uses
``clkdlybuf4s50_1``, which the chain trace does not take for a buffer. With that cell added to
the trace's buffers in a copy outside the project, the trace passes 19 of
19 and the shift 13 of 13 chains, the spare flops included.

``make clock-targets`` at ss (the tt and ff runs were stopped) passes
every insertion, skew and mean arrival: ``core_clk`` 3.786 ns and
0.417 ns, its mean insertion 32.5 ps over release 1.0's, and the lane
clocks 0.835 to 0.852 ns and at most 0.020 ns, 9.7 to 26.0 ps over. It
fails one item for each clock, 6 of 39 in all, because the 67 spare flops
behind closed gates have no clock arrival in function, which is what the
gates are for.

Timing of run S30 in the flow's own reports (worst over the clocks, ns):

================  ========  ========  ========  ========
Stage             Setup     Setup     Hold      Hold
                  func ss   shift ss  func ff   shift ff
================  ========  ========  ========  ========
before repair     -0.220    4.906     -0.159    -0.439
repair            +0.627    4.906     +0.074    +0.070
global route      -0.059    4.900     +0.040    +0.060
fill (routed)     +0.414    4.983     +0.041    +0.041
ECO               +0.397    4.983     +0.042    +0.042
================  ========  ========  ========  ========

Global routing has no overflow (14.0% of the resources used, 0.7% of the
die above the detailed router's capacity, the tightest at 1,090 883 um),
and detailed routing ends with 0 violations. The run took 19 min 56 s from
the floorplan to the ECO, 28 s of it in the spare stage.

Run S31
~~~~~~~

Run S31 is ``make route`` with ``FLOW_DIR=build/flow-s31`` on release 2.0's
synthesized netlist, 8 threads, restarted at ``6_spare_cells`` from S30's
stages 1 to 6 (``6_global_place``). The last layout took 649 s from the
early spare stage to the ECO and 483 s from ``10_spare_gates`` on, after a
change to the late stage alone. The early stage sized all 43 change
targets from drive 1 to drive 2 (90.1 um2 more), and the late stage sized
two lane 0 ``tentative`` registers back up after repair. The early stage
placed 67 spare flops behind 30 clock gates on 6 enable flops, one a clock,
and the late stage placed 80 plain clusters and 105 lone buffers, dropped
2 buffers and added one inverter beside a cell still short.

Spares on the routed layout (``make spare-reach``, CHECKS_DIR
``build/flow-s31/checks``):

======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  =======  ====
Tier    inv  buf  nand2  nor2  and2  or2  mux2  a21oi  o21ai  flop  gates  enables  ties
======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  =======  ====
base    81   183  80     80    80    80   80    80     80     55    26     6        105
change  5    56   28     32    5     13   37    5      13     12    4      0        5
======  ===  ===  =====  ====  ====  ===  ====  =====  =====  ====  =====  =======  ====

================================  ==================  ==================
Figure                            S30                 S31
================================  ==================  ==================
Spares, gates, enables and ties   1,320               1,231
Their area                        14,718 um2, 3.05%   14,017 um2, 2.91%
Their share of the cells          3.66%               3.44%
Cells placed                      36,080              35,808
Cells short of the base tier      11                  0
Change groups met                 4 of 5              5 of 5
Spare flops; gates; enables       67; 21; none        67; 30; 6
Tree cells below the spare gates  71, 1,176 um2       39, 764 um2
================================  ==================  ==================

``make spare-reach`` ends 24 passed, 0 failed, and ``make
spare-reach-cases`` fails each of its 11 bad tables as expected, the new
one (a clock gate on a tie instead of an enable flop) among them. An
earlier layout of S31, without the memory pins counted, left three antenna
buffers of detailed routing short (``antload57`` at 644.2 1579.0 without
any plain kind), so the late stage counts every connected memory signal
pin as a cell too. That added 5 clusters and 10 buffers, and the area
share rose from 2.79% to 2.91%.

``make scan-shift`` passes 19 of 19 trace items and 13 of 13 chains, with
buffers and inverters now read from the slow Liberty by their function
(63 cells, ``clkdlybuf4s50_1`` among them). ``make clock-targets`` passes
99 of 99 items at ss, tt and ff with every spare and enable flop clocked.
At ss ``core_clk`` reaches 3.887 ns with a skew of 0.516 ns and a mean
insertion 29.1 ps over release 1.0's, and the lane clocks stay within
0.908 ns, 0.090 ns of skew and 38.0 ps over release 1.0.

``signoff run signoff/ppmrx.toml -D flow=build/flow-s31 --only
constrained,clocks,slack,electrical -j 4 --out build/signoff-s31`` passes
all four items (constrained 19 of 19, clocks 40 of 40, slack 42 of 42,
electrical 19 of 19), setup slack +0.285 ns and hold +0.013 ns over
37,298 timed endpoints, in 606 s.

Timing of run S31 in the flow's own reports (worst over the clocks, ns):

================  ========  ========  ========  ========
Stage             Setup     Setup     Hold      Hold
                  func ss   shift ss  func ff   shift ff
================  ========  ========  ========  ========
repair            +0.612    4.909     +0.070    +0.069
global route      -0.028    4.929     +0.039    +0.039
fill (routed)     +0.448    4.980     +0.014    +0.014
ECO               +0.286    4.980     +0.013    +0.013
================  ========  ========  ========  ========

Late cells after routing
~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-reach`` on run C41's routed DEF failed the base tier on one
cell::

   spare_reach: FAIL base free: 1 cells short (1 without a buf), for example antload45 at 1159.890 123.760

``antload45`` is a ``buf_1`` with an open output that the antenna repair of
detailed routing (``12_detail_route``) put on ``net67966``, the net from
the repair buffer ``load_slew67966`` at (897.0, 495.0) to ``addr0[7]`` of
lane 3's deskew memory at (650.5, 264.6). The router took that net round
the memory's south edge, 1,565 um of wire, and the load gate went where
the wire needed it, in the channel east of the memory, 510 um from the
pin and 110.5 um from the nearest spare buffer. The late spare stage runs
before global routing, so it sees neither the routes nor the cells that
their antenna repairs add: the global route's repair added 115 antenna
buffers in C41, detailed routing 28 more, and the ECO stage 3. Its cover
of the memories' signal pins serves only the cells that stand beside the
pins.

The ECO stage (``flow/eco.tcl``) is the last stage that adds logic cells,
so it now covers the late cells too. After its last round it lists every
logic cell and every placed spare of a plain kind, and the site planner
(``spare_sites.py --tier prune``, which drops nothing here, since no spare
is marked late) names a lone spare of each kind that a cell lacks, at that
cell's place. Each such spare takes the low net of the nearest base tie, is
legalized with every other cell held, and is routed with the antenna
passes of the slew rounds. The planner counts the reach as the check does,
less 1 um.

Run E41 is C41's ``13_fill`` with this ECO stage, run by the router on a
copy of the folder. The stage added ``spare_base_904``, a
``buf_4`` on ``spare_base_tie7``'s low net, 3.7 um from ``antload45``, and
took one diode off that net for its new route. The committed stage, run
again the same way, wrote the same DEF. ``make spare-reach`` on it:

================================  ==================  ==================
Figure                            C41                 E41
================================  ==================  ==================
Base free: cells short            1 (no buf)          0
Base tier spares; buf             901; 184            902; 185
Placed cells                      39,725              39,725
Spare share of the cells          3.17%               3.18%
Items passed                      22 of 24            23 of 24
================================  ==================  ==================

The one item left is the cap on placed cells (``runs/area-3.0.rst``,
section Placed cells). Runs LC3 and LC4 (``runs/clock-targets-3.0.rst``)
are full ``make route`` runs with this stage, on the same placement with
new port clock trees. Their routes left no late cell out of reach, the
stage added none, and ``make spare-reach`` passed 23 of 24 on each, the cap
failing at 39,699 and 39,627 cells.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

* The area share is 2.91%, under the 3% budget but over the 2.7% that was
  aimed at. The cover of the memory pins costs about 0.12%, and the greedy
  cover of the planner is some sites from the fewest.
* Repair sized three enable flops to ``sdfxtp_4`` and one to ``sdfxtp_2``
  to drive their long enable nets, where a buffer tree would draw less
  clock power. Power was not run.
* A spare flop that a change takes must have its gate's enable moved to
  the tie's high net. A planner that counts a flop as free while its data
  input is on a tie also counts the enable flops as free spares.
* Sign-off beyond the four items above and the spare view of a release
  build were not run on S31.
