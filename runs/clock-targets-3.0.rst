Release 3.0: core clock targets and the spare clock gates
=========================================================

The tree step (``flow/cts.tcl``) builds the core clock from a trunk of
inverters, a tap for each group of sinks, a tree below each tap from the
tree builder, and balancing buffers ahead of the earliest taps until the
registers' mean arrival reaches its aim. ``make clock-targets`` holds
``core_clk`` to 4.0 ns of insertion and 0.7 ns of skew over every register,
spare flops included, at ss, tt and ff, and its mean insertion to within
50 ps of release 1.0's. Run C37 (commit f3f8519) missed both targets at ss::

   clock_targets: core_clk: 6665 registers, latency 3.308 to 4.165 ns, mean 3.575 ns, skew 0.857 ns (late arrivals)
   clock_targets: FAIL core_clk insertion: 4.165 ns, limit 4.0 ns
   clock_targets: FAIL core_clk skew: 0.857 ns, limit 0.7 ns

Cause
-----

A spare clock gate whose flops span more than 100 um gets a tree of its own
at ``sdlclkp_4``. Such gates were sinks of their region's tap, and the tree
step then moved each one up its tap's tree, to the tap's first buffers at
most, since stubs on the tap's own net had broken its slew limit in C36.
Below those buffers the registers have one leaf buffer (about 0.45 ns at
ss), where a spare flop has the gate (0.44 to 0.54 ns) and the one or two
buffers of the gate's tree (about 0.3 ns each). The latest path of C37,
routed, at ss::

   2.648 ^ clk_tap_west3/X (sky130_fd_sc_hd__clkbuf_16)
   3.115 ^ clkbuf_1_1__f_clknet_tap_west3/X (sky130_fd_sc_hd__clkbuf_16)
   3.555 ^ spare_base_gate16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   3.870 ^ clkbuf_0_spare_base_gclk16/X (sky130_fd_sc_hd__clkbuf_16)
   4.163 ^ clkbuf_leaf_2_spare_base_gclk16/X (sky130_fd_sc_hd__clkbuf_16)
   4.165 ^ spare_base_39/CLK (sky130_fd_sc_hd__sdfxtp_1)

Four gates put their flops over 4.0 ns: ``spare_base_gate16`` (4.144 to
4.165 ns) and ``spare_base_gate8`` (4.111 to 4.128 ns) below the west taps,
``spare_base_gate6`` (4.152 ns) and ``spare_base_gate5`` (4.041 ns) below
the east tap. The latest other register came at 3.732 ns.

Fix
---

The spare clock gates with a tree now get taps of their own, one for each
side of the trunk (``clk_tap_spare_west``, ``_centre`` and ``_east``), as
each lane's clock gates do. A spare tap stands at the middle of its gates,
the tree builder builds a tree below it and below each gate, and the
balancing loop measures the tap by the flops behind its gates and pads it
like the others. The east and centre spare taps hang from the trunk
inverters of the east and centre taps. The west one hangs from the deskew
inverter, one ahead of the west taps, and is an inverter like the centre
taps. The step that moved spare gates up the tap trees is gone, and the
gates stay at the sites that the spare stage planned. The gates' function
is unchanged: each still gates its own flops, with its enable flop on
GATE and ``scan_en`` on SCE.

The rule reads only the cells that the flow makes (``spare_*``) and where
they stand, so it serves a new netlist as it is. Run CT6 is C37's placed
database laid out again with ``make route`` on this rule. ``make
clock-targets`` on its routed DEF passes all 99 items (33 at each corner)::

   clock_targets: core_clk: 6665 registers, latency 3.333 to 3.781 ns, mean 3.584 ns, skew 0.448 ns (late arrivals)
   clock_targets:   earliest spare_base_42/CLK
   clock_targets:   latest   lane[3].u_sync.g_engine[3].u_engine.word_guard[1]$_DFF_PN0_/CLK
   clock_targets: pass core_clk mean insertion from release 1.0: 3.5840 ns on core_clk, release 1.0 3.5637 ns, difference +20.3 ps (at most 50 ps)

The flops behind the spare taps come at 3.333 to 3.725 ns, against 3.495
to 4.165 ns behind the same gates in C37: ``spare_base_gate16``'s at 3.651
to 3.667 ns, ``spare_base_gate8``'s at 3.609 to 3.631 ns,
``spare_base_gate6``'s at 3.677 ns and ``spare_base_gate5``'s at 3.529 ns
(same extraction as the check, in an own timing session).

=======================================  ========================  ==========================
Figure                                   C37                       CT6
=======================================  ========================  ==========================
``core_clk`` insertion at ss (ns)        3.308 to 4.165            3.333 to 3.781
``core_clk`` skew at ss, tt, ff (ns)     0.857, not run            0.448, 0.271, 0.190
Mean insertion over release 1.0 (ps)     +11.0                     +20.3
``make clock-targets``                   31 of 33 at ss            99 of 99
Worst clock net slew at ss (ns)          0.471, ``clk_tap_east``   0.419, ``clk_trunk_rise``
Setup at ss (ns)                         +0.587                    +0.510
Hold at ss, ff (ns)                      0.131, 0.047              0.131, 0.049
Clock tree cells after the tree step     762, 16,652 um2           815, 17,524 um2
Cells after the ECO stage                39,655, 519,871 um2       39,725, 520,961 um2
=======================================  ========================  ==========================

C37's clock figures come from ``make clock-targets`` on its routed DEF at
ss, run again here, and its setup and hold from ``runs/signoff-3.0.rst``.
The slews are the worst slew at any pin of a clock net, timed at ss on the
flow's own extraction of the routed DEF (``ppmrx_ss.spef``). In CT6 the
spare taps' nets reach 0.248 ns, their pads' nets 0.350 ns and the gates'
own nets 0.282 ns. The trunk's rise inverter now also drives the east spare tap
(0.386 ns in C37), and the deskew inverter the other two (0.378 ns, 0.338
in C37). The flow's routed limits report (``14_eco_limits.txt``) lists no
slew, capacitance or fanout fault. ``make clock-slew`` on the tree step's
placement at tt: worst register clock pin 103.0 ps against the 139 ps bound.

Sign-off's electrical and clocks checks alone (``signoff run
signoff/ppmrx.toml -D flow=build/flow-clock --only electrical,clocks``,
SIGNOFF PARTIAL) pass on CT6, 19 of 19 and 40 of 40 items. Their worst
slew at ss, 0.440 ns, is at an SRAM address pin, so every clock net lies
below it, and the worst register clock pin at tt is at 100.7 ps against
150 ps::

   PASS  electrical   19 of 19 items passed, 307 s
   PASS  clocks       40 of 40 items passed, 481 s

The fix costs three taps, nine balancing buffers ahead of them (seven at
the east one) and the tree builder's buffers below them: 53 clock cells and
872 um2 after the tree step.

Trials
------

Each trial ran the tree step on C37's placed database
(``8_detail_place.odb`` of C37's run folder, copied), whose tree step CT1
repeats byte for byte. Trials CT1 to CT5 were judged on the tree step's
DEF, in an own timing session that estimates wires from placement with the
platform's values as the clock check does on an unrouted layout. That
estimate reads about 0.25 to 0.29 ns above C37's routed extraction (CT1:
3.556 to 4.452 ns, against 3.308 to 4.165 ns routed) and the skew about
0.04 ns above it. Only CT6 was routed.

====  ===========================================  ================  =====  =====================================
Run   Rule                                         Latency (ns)      Skew   Outcome
====  ===========================================  ================  =====  =====================================
CT1   C37's: gates moved up below the taps         3.556 to 4.452    0.896  as C37
CT2   Each gate beside its tap, on the tap's net   3.377 to 4.261    0.884  east flops earliest, west latest
CT3   Gate trees built first, then the tap trees   3.358 to 4.174    0.816  centre north tree a level deeper
CT4   Tap trees built first, then the gate trees   3.295 to 4.302    1.007  register trees rebuilt later
CT5   A spare tap for each side, on the side's     3.447 to 4.163    0.716  west spare flops latest
      trunk inverter
CT6   CT5, the west spare tap from the deskew      3.476 to 4.059    0.583  routed: 3.333 to 3.781, 0.448
      inverter
====  ===========================================  ================  =====  =====================================

* CT2 left the gates off the tap trees, stood each beside its tap and
  joined it to the tap's net once the trees stood, so that its stub is
  short. The tree builder, which balances the branches behind gates
  against the rest of the tree, gave each gate's tree up to three levels
  of buffers, one for each flop at the lowest, from the tap to flops up to
  540 um away: the east gates' flops came first (3.377 ns) and the west
  ones last (4.261 ns).
* CT3 built the gates' trees in a run of the tree builder of their own,
  ahead of the tap trees. The gates' trees came out smaller, and the tap
  trees then allowed for the time behind the gates: the builder hung four
  west gates on the tap's net itself and put a level more into the centre
  north tree, where the timing loop's registers came at 4.174 ns.
* CT4 built the tap trees first and the gates' trees after them. The
  gates' trees came out small again, but the tap trees differed from
  CT1's, presumably because the builder allowed for the slow unbuffered
  nets behind the gates that had no tree yet: the registers of ``u_csr``
  came at 4.302 ns.
* CT5 is the fix with the west spare tap on the west trunk inverter beside
  the west taps. It was never padded, and its flops came at up to
  4.163 ns, after the latest register (4.058 ns).

Not checked
-----------

No whole sign-off ran on CT6, and its views, GDS and the project's other
checks (spare reach among them) were not made. The rules of CT2 to CT5
were not committed. Power was not run: the 53 clock cells
and the spare taps' clock pins add to the area and power items that stay
open for the release (row G-10). The mean insertion now lies 20.3 ps over
release 1.0's at ss (limit 50 ps), against 11.0 ps in C37. The latest
register is now behind lane 3's clock gates, whose tap took a balancing
buffer in the last rounds and ended at 3.190 ns against the aim of 3.14 ns
in the tree step's own estimate.

Lane 2's mean insertion
-----------------------

``make clock-targets`` on run C41's routed DEF failed three items at ss,
all on lane 2's clock::

   clock_targets: lane2_clk: 191 registers, latency 0.833 to 0.872 ns, mean 0.861 ns, skew 0.039 ns (late arrivals)
   clock_targets: FAIL lane2_clk mean insertion from release 1.0: 0.8608 ns on lane2_clk, release 1.0 0.8053 ns, difference +55.5 ps (at most 50 ps)
   clock_targets: FAIL lane2 inputs mean arrival from release 1.0: 0.8198 ns on lane2_clk, release 1.0 0.7670 ns, difference +52.8 ps (at most 50 ps)

Scan chain 10, which counts from the same clock, failed by the same
52.8 ps. Lanes 0, 1 and 3 passed at +32.2, -12.5 and -35.0 ps, and every
clock passed at tt and ff.

Cause
~~~~~

Each port clock (the four lane clocks and ``reg_clk``) has a ``clkbuf_16``
root at its pin, and the tree builder hung one level of leaf buffers
below it. The root drives every leaf over the wire that spans the lane's
registers, some 300 um of the capture region, and at ss its delay grows by
about 1.1 ps for each femtofarad on that net. For the same 189 registers
the builder chose 11 leaves on lanes 0 and 2 and 9 on lanes 1 and 3 in
C41, where C38 had 10 on every lane and C40 11, 10, 10 and 9. Lanes 0 and 2
also carry two spare clock gates on the root net and lanes 1 and 3 one;
those gates join the root after the tree is built. The levels and the
cells are the same on every lane, so the lanes differ in the load on the
root alone. C41's tree step, timed as the clock check times an unrouted
layout:

=========  ======  =====  ========  ==========  ===========  ==============
Clock      Leaves  Spare  Root net  Root net    Root output  Mean insertion
                   gates  wire, pF  total, pF   (ns)         (ns)
=========  ======  =====  ========  ==========  ===========  ==============
lane0_clk  11      2      0.126     0.221       0.509        0.927
lane1_clk  9       1      0.093     0.167       0.452        0.854
lane2_clk  11      2      0.123     0.217       0.503        0.918
lane3_clk  9       1      0.093     0.168       0.454        0.858
reg_clk    9       1      0.069     0.143       0.430        0.789
=========  ======  =====  ========  ==========  ===========  ==============

With the spare gates taken off the root nets, in a session of the check
with an own case file that was not committed, lane 2's mean fell by 25 ps
and lane 1's by 13 ps. The rest of lane 2's lead over
lanes 1 and 3, about 45 ps, comes from the two extra leaves and their
branches. Release 1.0 and release 2.0 built the port trees with the same
code (unchanged since commit bbb5425) and had no spare clock gates.
Release 1.0's lanes lie within 29 ps of each other at ss
(``scripts/clock_reference.csv``).

Fix
~~~

The tree step (``flow/cts.tcl``) now places the port clocks' leaves
itself, and the tree builder builds the core clock's trees alone. Each
port clock gets one ``clkbuf_16`` leaf for every ``port_leaf_sinks`` (24)
registers, rounded up: its registers are cut in turn across the longer
side of their spread, in proportion to the leaves that each side gets, and
a leaf stands at the middle of each group. Every lane now has eight leaves
and ``reg_clk`` six, whatever the placement, and the rule holds for the new
netlist as it is. Fewer leaves also load the root less. The worst register
clock slew at tt in the tree step's estimate (``make clock-slew``) rose
from 111.5 to 117.4 ps against the 139 ps bound.

The routed run of this rule (LC3) left ``core_clk`` 0.7 ps over the limit,
see below, so the core clock's aim (``clock_mean_arrival``) moved from
3.14 to 3.10 ns in a change of its own.

Trials
~~~~~~

Each trial ran ``make cts`` on a copy of C41's run folder (its stages 1 to
8 are rebuilt byte for byte), and was judged by ``make clock-targets`` on
the tree step's DEF at ss. That estimate reads 48 to 74 ps above C41's
routed figures on the lanes, so it is compared with C41's own tree step.
Differences from release 1.0's mean insertion, in ps:

=====  ====================================  ============  ======  ======  ======  ======  =======
Run    Rule                                  Leaves        lane0   lane1   lane2   lane3   reg_clk
=====  ====================================  ============  ======  ======  ======  ======  =======
C41    tree builder                          11/9/11/9/9   +105.8  +35.2   +112.8  +24.0   +61.7
LC1    tree builder, clusters of 19 at most  16 each, 13   +117.3  +63.9   +108.4  +84.4   +93.9
LC2    own leaves, 19 registers a leaf       10 each, 7    +103.8  +54.9   +97.2   +50.2   +49.5
LC3    own leaves, 24 registers a leaf       8 each, 6     +68.8   +25.9   +74.2   +25.8   +46.6
=====  ====================================  ============  ======  ======  ======  ======  =======

* LC1 built the port trees in a run of the tree builder of their own with
  ``-sink_clustering_size 19``, for ten leaves. The builder made 16 leaves
  of 10 to 16 registers each, most of them ``clkbuf_8``, and every lane
  came later. The core trees were the same as C41's.
* LC2 gave each lane ten leaves of its own. Lanes 0 and 2 stayed about
  40 ps behind lanes 1 and 3, from their wider spread and second spare
  gate.
* LC3 is the fix. All five port clocks came earlier, lane 2 by 38.6 ps.

Routed result
~~~~~~~~~~~~~

LC3 was routed with ``make route`` (4 threads, 20 minutes from the
floorplan, since the new settings renew every stamp). Run LC4 is the
committed flow, LC3 with the core clock's new aim (below), routed the same
way on 8 threads in 12 minutes, synthesis included. ``make clock-targets`` on their routed
DEFs, at ss (differences from release 1.0 in ps; skew in ns):

=======================  ============  ============  ============
Item                     C41           LC3           LC4
=======================  ============  ============  ============
lane0_clk mean           +32.2         +9.3          +9.4
lane1_clk mean           -12.5         -23.3         -23.8
lane2_clk mean           +55.5 (FAIL)  +16.5         +17.0
lane3_clk mean           -35.0         -28.1         -28.3
reg_clk mean             +32.6         +13.7         +9.7
lane2 inputs, chain 10   +52.8 (FAIL)  +15.7         +16.1
lane2_clk skew           0.039         0.060         0.060
core_clk mean            +28.8         +50.7 (FAIL)  +13.6
decoder ports            +27.4         +48.3         +13.0
Items passed at ss       30 of 33      32 of 33      33 of 33
=======================  ============  ============  ============

LC3 passed 33 of 33 at tt and at ff, and so did LC4. LC3's lane skews
are 0.060 to 0.071 ns at ss against the 0.5 ns limit. The spare flops,
behind their gates on the root, now stand apart from the registers behind
the leaves: they are the earliest sinks of lanes 0 to 2 and the latest of
lane 3.

LC3's core tree is C41's, cell for cell, and its tree step read the same
3.8074 ns, yet routed it read 21.9 ps later. The trunk's routed lengths
stayed within 10 um, and the delay grew along it from 2 ps at the root
inverter to 24 ps at the west one. Sign-off's reading of the core clock
thus varies by some 20 ps with routes that differ only elsewhere, and the
aim of 3.14 ns had put its mean 30 ps over release 1.0's. Over REC30, C41
and LC3 the routed mean read 0.447, 0.448 and 0.469 ns above the tree
step's estimate, 0.455 ns on average, so the aim is now 3.564 less 0.455
ns, less half of the 0.02 ns by which the last pad may overshoot: 3.10 ns.
LC4's tree stopped at 3.112 ns after 14 pads, two fewer than LC3's, and
its routed mean read 3.577 ns, 13.6 ps over release 1.0's, with an
insertion of 3.278 to 3.779 ns and a skew of 0.501 ns.

LC4's ECO stage ended with no pin over the slew trigger, +0.606 ns of setup
at func ss and +0.058 ns of hold, all in the flow's own routed reports.

Not checked
~~~~~~~~~~~

No sign-off ran on LC3 or LC4, and their views and the project's other
checks were not made, except ``make spare-reach`` (23 of 24 on both, the
cap on placed cells failing). The power of the port clocks' new leaves was
not measured. LC3's ECO stage ended with three pins over the slew trigger,
the worst at 2.083 ns on ``eco_slew70609``, where its last round's split
was routed round a detour. LC4 did not meet it, and the ECO rounds were
not changed for it.

Aim on the frame-count netlist
------------------------------

The netlist of the frame-count mend (``runs/alignment-3.0.rst``, section
Markers missed in half the lanes) reads further above the tree step's
estimate than C41's. Run C42, laid out from an empty folder with the old
port trees and the aim of 3.14 ns, put 24 pads ahead of the taps and its
core clock 117.0 ps over release 1.0's mean at ss, 0.535 ns above its
estimate. Its tap arrivals, timed on the tree step's placement and on the
routed layout in an own session, show the trunk's routed delay as the part
that differs most from C41's: the west trunk inverter's output came 0.183
ns before its estimate in C41 and 0.097 ns before it in C42. Trial C42a,
C42 with the aim at 3.05 ns (15 pads), read 3.561 ns after detailed
routing, 3 ps under release 1.0's, and passed every item at ss, so the
aim is 3.05 ns, and the offsets of both netlists stand beside it in
``flow/settings.tcl``.

Run C43, with the port clocks' own leaves and this aim, passed ``make
clock-targets`` with all 99 items at ss, tt and ff on its routed layout
(core clock +0.4 ps after detailed routing; figures of the signed-off
layout in ``runs/signoff-3.0.rst``, section Layout of the frame count).
