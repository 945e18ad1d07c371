Area and power recovery
=======================

Release 1.0 (run REL1) met timing at ss with 1.754 ns to spare, yet its
layout added a third to the synthesized cells, and its power on
``test=workload`` was 120.4 mW. This record follows release 1.1 from the
causes of those cells to the layout that replaced them. Each figure names
the run that gave it. Runs whose names end in ``-R`` rebuilt an earlier
run from the same commit, since the build folders of the first runs were
not kept.

Starting point
--------------

Run REL1-R rebuilt release 1.0 from tag v1.0 and ran the sign-off groups
parasitics, slack, electrical and power on it. Its routed DEF is byte for
byte that of REL1, and its figure line reads
``power_mw=120.43 setup_slack_ns=1.7535 hold_slack_ns=0.091804``.
``scripts/buffer_report.py`` sorts the cells of the routed DEF by the
reason that their names give.

==========================  ======
Cells of REL1-R             Count
==========================  ======
Synthesized (with 8 SRAMs)  29,292
``scan_en`` tree            874
Clock tree                  701
Port buffers                268
Slew                        4,954
Capacitance                 107
Wire length                 155
Setup buffers               5,042
Hold                        41
Antenna diodes and buffers  138
Total, taps and fill aside  41,572
==========================  ======

``make power-groups`` splits sign-off's power table by instance. The
table's total is 80.43 mW, and the figure of 120.43 mW adds the 5 mW per
SRAM that the specification's limits charge for the memories' supplies.

=====================  =======  ========  =====
Group (REL1-R)         Cells    Total mW  Share
=====================  =======  ========  =====
Memories               8        31.42     39.1%
Registers              7,112    24.99     31.1%
Clock network          741      16.10     20.0%
Repair cells           10,771   5.44      6.8%
Combinational logic    22,029   2.48      3.1%
=====================  =======  ========  =====

The registers' power is their clock pins', and the clock network's is
mostly its 541 leaf buffers (11.6 mW). Repair cells carry little power, so
taking them out recovers area first, and the power has to come from the
memories and the clock.

Estimates against extraction (RR-3)
-----------------------------------

The flow estimated wires with the platform's values, which lie near the
kit's lowest RC rules, while sign-off extracts the slow corner with the
highest. The table compares the estimates of REL1-R with sign-off's ss
extraction of the same layout on its 200 longest signal nets (557 to
1,764 um), as extracted over estimated slew and wire delay. The placement
row is the repair stage's database, since the detail-placed one shares
its driving cell with the routed layout on 9 of these nets only.

===================================  =====  ============  ===========
Estimate (REL1-R, platform values)   Nets   Slew, median  Slew, 95th
                                            and max       percentile
===================================  =====  ============  ===========
Placement, ``10_repair``             169    1.23, 2.18    1.65
Global routing                       179    1.00, 1.32    1.19
===================================  =====  ============  ===========

Release 1.0 cut every net at 600 um, so no net of REL1-R is longer than
1,764 um and none reaches 0.5 ns of extracted slew. A net of 2.4 mm
behind a single buf_8 does not occur in it, and such nets return only once
the cut goes.

Run CAL1 routed release 1.0's inputs (commit f460a88) with no length cut
and was extracted by sign-off. Run CAL1-R rebuilt it, and
``scripts/wire_calibration.py fit`` fitted the per-layer resistance and
capacitance to its extraction, binned by routed length. The router gives
short nets mostly met1 and met2 and nets over 300 um about half their wire
on met3 and met4.

=========  =====  ====  ====  ====  ====
Length um  Nets   met1  met2  met3  met4
=========  =====  ====  ====  ====  ====
0-100      34569  47%   40%   12%   1%
100-300    3672   27%   40%   19%   14%
300-600    1623   29%   19%   27%   25%
600-1000   454    30%   14%   34%   22%
1000-1600  8      16%   12%   37%   35%
1600+      1      16%   9%    47%   29%
=========  =====  ====  ====  ====  ====

=========  ======  ======  ======  ======  ======  ======  ======  ======
Length um  R met1  R met2  R met3  R met4  C met1  C met2  C met3  C met4
           ohm/um  ohm/um  ohm/um  ohm/um  fF/um   fF/um   fF/um   fF/um
=========  ======  ======  ======  ======  ======  ======  ======  ======
0-100      1.682   1.672   0.225   -       0.172   0.168   0.207   -
100-300    1.667   1.669   0.231   0.230   0.178   0.150   0.204   0.193
300-600    1.666   1.669   0.232   0.229   0.188   0.156   0.187   0.185
600-1000   1.665   1.667   0.232   0.231   0.195   0.173   0.176   0.173
All        1.667   1.669   0.232   0.230   0.188   0.157   0.184   0.182
Platform   0.893   0.893   0.157   0.157   0.172   0.136   0.215   0.148
=========  ======  ======  ======  ======  ======  ======  ======  ======

The resistance of met1 and met2 is nearly twice the platform's. Bins of
fewer than 30 nets get no fit of their own, and the fitted values of all
nets leave each net's extracted resistance within 1% and its capacitance
within 0.79 to 1.29 (5th to 95th percentile). ``flow/wire_rc.tcl`` holds
the fit of CAL1-R, and every stage reads it. On CAL1-R's 200 longest nets
(721 to 1,712 um) extracted over estimated slew became:

================================  ============  ============
Estimate (CAL1-R)                 Platform      Fitted
                                  median, 95th  median, 95th
================================  ============  ============
Placement, ``10_repair``          1.11, 1.51    0.99, 1.36
Global routing                    1.03, 1.20    0.95, 1.10
================================  ============  ============

Repair then keeps 10% of the slew and load limits in hand, the 95th
percentile of the fitted global-routing estimate, and the nets that
routing still takes over are mended on the extracted layout by the slew
ECO (``flow/eco.tcl``). That ECO lifts the scan controls' case analysis
before it reads slews, since the router's timer gives a constant net no
slew, and sign-off's electrical check judges the same nets afterwards. The
wire-length cut was removed once the fit stood (``max_wire_length 0``),
since the slew limit already bounds what one driver sees. The drivers are
first sized to a target 18% under the limit, so that a net a larger cell
can mend gets no buffer.

Setup repair
------------

``scripts/setup_classes.tcl`` classed the endpoints under 0.5 ns at
func ss on REL1-R's clock-tree database. Every failing endpoint started at
one register, ``deskew[1].write_valid``, whose 609 um net with 15 loads
crosses the memory columns to the occupancy and surplus counters of all
four deskew buffers, through 27 to 34 levels.

=====================  ===========  =====  ========
Point (REL1-R)         Cause        Count  Worst ns
=====================  ===========  =====  ========
Before repair_design   long wire    69     -0.639
Before setup repair    long wire    65     -0.605
Before setup repair    logic depth  6      +0.410
=====================  ===========  =====  ========

No endpoint fell in the memory-access or fanout classes. Release 1.0's
setup repair answered with 5,042 buffers, most on wires that the 600 um
cut had already split. With the cut gone and the wire values fitted, the
same repair needs no buffers, so it now sizes and swaps cells only
(``setup_repair_moves size,swap``). Repairing only the failing paths'
cells (``-few_cells``) left the layout failing at global routing in runs
T3, T5 and T6 (-1.133 ns) and again in run S2 (-0.168 ns), so the repair
still sizes every cell it sees.

The setup margin comes from the placed-against-routed correlation.
``scripts/slack_correlation.tcl`` wrote the setup slack of each endpoint
under 4 ns at func ss on run C4's repaired placement and on its routed,
extracted layout, and ``scripts/slack_correlation.py`` compared the 1,000
worst.

================================  ======
Routed minus placed slack (C4)    ns
================================  ======
Median                            -0.005
5th percentile                    -0.142
1st percentile                    -0.232
Worst                             -0.681
================================  ======

The worst five are the surplus counters of deskew 2, whose nets the slew
ECO split after routing. The margin is 0.25 ns, the 1st percentile rounded
up, in place of the flat 0.5 ns.

Fanout and control nets
-----------------------

Release 1.0 had already dropped the fanout limit of 16 for the
constraints' own limits, so no cell of REL1-R was added for fanout. Its
``scan_en`` tree (874 buffers) and the reset nets (531 repair buffers) were
strings that repair built from small buffers. Placement now builds each
net with over 200 loads, and ``scan_en`` and ``scan_mode``, as a tree of
buf_16 over bins of the placement, and keeps it from setup repair, which
had shrunk those buffers to clkbuf_1. ``scan_en`` and ``scan_mode`` only
have to settle within the 50 ns of a shift cycle at 20 MHz, so their trees
are built for slew alone.

Steps judged at global routing
------------------------------

Each idea was judged at global routing by its cell count (taps and fill
aside) and the worst setup slack there. The table lists them in the order
they were tried. Runs T1 to T7 started from release 1.0's settings, runs R1
onwards from the fitted wire values.

======  ===============================================  ======  =========  ========
Run     Change                                           Cells   Setup ns   Kept
======  ===============================================  ======  =========  ========
REL1    release 1.0                                      41,572  +1.623
T1      setup repair by sizing only                      40,467  +0.767     yes
T2      power recovery after setup repair                41,591             no
T3      ``-few_cells`` setup repair                                 -2.067     no
T4      placement density 0.55                           worse              no
T7      control trees for scan_en and reset              40,102  +0.390     yes
R1      fitted wires, driver presizing, no cut           37,640  +0.320     yes
R2      slew and load margins 10%                        37,455  +0.897     yes
R3      no a222oi_1 in synthesis                         36,268             yes
R4      buffer removal in setup repair                   42,439             no
R5      small buffers allowed in repair                  36,884             no
R7      presizing in passes until none changes           35,909  +0.490     yes
R8      tree clustering 30 sinks, 120 um                 36,140             no
R9      synthesis at high effort                         33,962  +0.635     yes
R12     read registers beside the deskew memories        33,817             yes
R13     sizing target 18% under the limit                33,190  +0.746     yes
======  ===============================================  ======  =========  ========

T2 strung 4,802 and 1,262 rebuffers on side paths, and R4 added 8,029
setup buffers. R8's clustering added clock cells (884) without a smaller
tree. Runs T5, T6 and R10 are variants of T3 and of a smaller setup margin
that changed nothing else, and R6 and R11 gave other group sizes and a
power-recovery count (2,941 cells resized) that were not carried on.

Clock tree (RR-1, RR-2)
-----------------------

Integration balanced the chip against release 1.0's mean arrivals, so
``make clock-targets`` holds each clock's mean insertion and each port
group's mean arrival to 50 ps of release 1.0's at ss, tt and ff
(``scripts/clock_reference.csv``). The read registers placed beside the
deskew memories formed tap groups of their own, and each change to them
moved the whole tree.

======  ==============================================  =========  =========  =========
Run     Tree                                            ss         tt         ff
======  ==============================================  =========  =========  =========
C2      column taps from the west end of the trunk      +174 ps    +90 ps     +56 ps
C3      read registers in the centre taps               -74 ps     -47 ps     -30 ps
ROOT8   as C3, root inverter clkinv_8                   +27 ps     -5 ps      -12 ps
ROOT4   as C3, root inverter clkinv_4                   +103 ps
======  ==============================================  =========  =========  =========

The figures are core_clk's mean insertion against release 1.0's. C2 also
failed sign-off's slew limit on the column taps' inputs (0.520 ns), and
the column taps of the run before it had pushed the deskew trunk net to
0.595 ns. The read registers now join the centre taps, and the root
inverter is clkinv_8.

The tap balance of release 1.0 padded every tap to within a step of the
latest, and a tap that overshot became the new latest. Run C5 ratcheted
from 2.975 ns to 3.28 ns in four rounds, and run I1, the first with gated
memories, stopped near 3.0 ns and came out 173 ps early. The taps are now
padded one buffer at a time, earliest first, until the registers' mean
arrival, weighted by their count, reaches a fixed target in the flow's
estimate. Sign-off read 0.32 to 0.40 ns above that estimate (0.36 on
average) on runs REL1-R, C3, C5, C6, I1 and I2, so the target is 3.19 ns
for release 1.0's 3.564 ns.

======  ==================  =========  =========  =========
Run     Target              ss         tt         ff
======  ==================  =========  =========  =========
C6      3.21 ns             +57 ps     +14 ps     -1 ps
I2      3.21 ns             +17 ps     -13 ps     -15 ps
I3      3.19 ns             +10 ps     -17 ps     -19 ps
======  ==================  =========  =========  =========

The sink slew target follows RR-2. Sign-off holds clock pins to 150 ps at
tt. On release 1.0 the worst pin's slew at tt was 0.709 of the tree
builder's placement estimate at ss, and sign-off's extraction read 1.4%
above the flow's, so the target is 150 / 0.709 / 1.014 = 209 ps, less 5%
for another tree: 0.19 ns. ``make clock-slew`` reports the tt clock slew
after the tree.

Power
-----

Taking out the repair cells did little for power. Run C6, the layout of
this work without any RTL edit, has 33,378 cells and a power table of
80.5 mW against REL1-R's 80.4 mW, for 120.5 mW on ``test=workload``.

=====================  ========  ========  ========
Group, total mW        REL1-R    C6        I3
=====================  ========  ========  ========
Memories               31.42     31.39     13.44
Registers              24.99     25.51     25.22
Clock network          16.10     15.82     15.45
Repair cells           5.44      4.46      4.17
Combinational logic    2.48      3.32      3.47
Table total            80.43     80.50     61.74
Figure, with 40 mW     120.43    120.50    101.73
=====================  ========  ========  ========

The registers' power is their clock pins', and the clock network's is
mostly its leaf buffers (11.5 mW of 548 clkbuf_8 and clkbuf_16 in I3), so
about 40 mW goes with the clock edges of the registers and their tree. The
sink slew target is as loose as RR-2 allows, and larger clusters (run R8)
added clock cells without a smaller tree.

The first attempt gated register groups with a common enable in
synthesis. It gave 114.4 to 115.0 mW, but its gates needed constraints of
their own for synthesis alone, and the tree behind them missed core_clk's
insertion and skew (4.324 and 0.989 ns at ss, against 4.0 and 0.7) and
RR-1 by 186 ps, so it was not kept.

The second attempt followed the power table's largest group. Sign-off
charges each SRAM's clk0 and clk1 energy on every edge, whether or not the
port is selected, and on ``test=workload`` the memories are idle in most
cycles. Each port of each SRAM now has a kit clock gate, enabled by that
port's read or write and opened by ``scan_en``. The write port's gate
also opens on a read, so that the macro takes a fresh request ahead of
every read, as it did in release 1.0. The gate takes the place of the
memory's clock buffer on the register tree, so the memories' insertion
stays at the registers'. The memories' share fell from 31.4 to 13.4 mW,
and the figure to 101.7 mW (run I3). The proof that stands behind this RTL
edit (RR-5) is in the next section.

The RTL edit and its proof (RR-5)
---------------------------------

The equivalence check compares the synthesized netlist with the RTL that
it came from, so it passed on the gated netlist (verdict EQUIVALENT, exit
0) but says nothing of the edit itself. ``make sram-gate-proof`` proves the
new RTL against release 1.0's, which it takes from the repository at
commit d9ccb02, in two parts, with SBY and Yices.

==============================  ======  =====================  ======
Proof                           Result  Method                 Time
==============================  ======  =====================  ======
Wrapper ``sram_256x32``         PASS    k-induction, depth 8,  1 s
                                        closed at 2
Wrapper ``sram_512x32``         PASS    k-induction, depth 8,  1 s
                                        closed at 2
Top ``ppmrx``, wrappers cut     PASS    k-induction, depth 2,  164 to
                                        closed at 1            203 s
==============================  ======  =====================  ======

Each wrapper proof sets release 1.0's wrapper beside the gated one, both
with the testbench's models of the macro and the gate cell and a clock for
each model edge. It asserts that the word at a free probe address and the
read data from that address are equal in both, so a pass covers every
address and every read. The top proof reads both tops with the wrappers as
black boxes of the new port list, ties release 1.0's wrappers' ``scan_en``
to the top's as the new RTL does, and cuts every wrapper, cell and
register. Each cut output becomes an input shared by both sides, and each
cut input pin is compared, so a pass shows that both tops drive every port
and every wrapper, cell and register pin alike from equal register values.
Putting the proven wrappers back covers every port of ``ppmrx``. A
counterexample, an undecided induction, a time-out, a missing tool or a
crash fails the target. Three bad inputs fail as they should: a read clock
gated by ``we`` (step 2), a write clock gated by ``we`` alone (step 4), and
the bank wrappers' ``scan_en`` tied low (step 1).

The locked testbench passed on the new RTL: lock 3 of 3, design 14 of 14,
bench 20 of 20, coverage 3 of 3 and mutants 2 of 2 (five survivors, none in
the SRAM wrappers), in a partial sign-off run of those groups.

The proofs leave these out. The write port's gate opens on reads because
the testbench's macro model compares a read with the last write request
that it took. This record first called that a saving given back to the
model and not to the silicon, but the macro's netlist keeps a taken write
active while clk0 is low, so the silicon needs the edge too
(``runs/sram-gate-1.2.rst``). The proofs assume equal memory words and register values
at the start and say nothing of X at power-up, the gate latch included.
They take the kit cells on both sides as equal. Timing of the gate enable
and hold at the macro pins behind the gated clocks are sign-off's slack
check, and the power gain is its power check.

Result
------

Run REC11 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 5d1a062,
whose layout is byte for byte that of run I3. Sign-off passed 30 checks
(``SIGNOFF PASS``), and the cell counts come from
``scripts/buffer_report.py`` on its routed DEF.

=============================================  ==============  ==============  ==============
Figure                                         REL1            REC11           Target
=============================================  ==============  ==============  ==============
Cells, taps and fill aside                     41,564          33,501          at most 35,000
Repair cells (slew, load, wire, setup, hold)   10,299          2,497           at most 3,000
Power, ``test=workload`` at tt                 120.4 mW        101.7 mW        at most 110 mW
Setup slack, both modes, ss/tt/ff              +1.754 ns       +0.288 ns       0 or more
Hold slack, both modes, ss/tt/ff               +0.092 ns       +0.087 ns       0 or more
core_clk insertion and skew at ss              3.796, 0.465    3.741, 0.357    4.0, 0.7 ns
core_clk mean insertion, ss/tt/ff, from 1.0    0               +10, -17,       within 50 ps
                                                               -19 ps
=============================================  ==============  ==============  ==============

The repair cells of REC11 are 2,259 for slew, 183 for load and 55 for
hold, with none for wire length or setup, which sizes cells only. The
layout also holds 667 clock tree cells, 349 cells of the control trees and
261 of the ``scan_en`` tree, 268 port buffers and 157 antenna cells. The
setup slack is lower than release 1.0's because repair no longer spends
cells beyond the 0.25 ns margin. The worst path runs from ``dec_ready``
to the decoder port's keep register, and its budget counts from the mean
arrival of the decoder port's registers.
