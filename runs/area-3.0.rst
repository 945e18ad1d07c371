Setup and area of release 3.0
=============================

Release 3.0
-----------

Run W30 is a full layout of release 3.0's RTL (``FLOW_THREADS=4 make route``
on a copy of the working tree). Its flow reports missed setup at ss on
``core_clk`` and the area and cell caps. Every run below starts from W30's
clock tree (stages ``1_floorplan`` to ``9_cts`` copied unchanged) and
redoes the stages from ``10_repair``, with ``FLOW_THREADS=6 make THREADS=6
-o build/flow/9_cts.odb``.

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

Every failing path of W30 starts at
``u_lane_align.deskew[2].u_deskew_buffer.write_valid`` and runs through its
inverter chain to the occupancy counters of the deskew buffers, about 30
cells in a 12 ns period. The repair log shows that sizing alone closed it,
and that the take-back of the sizing then opened it again:

::

   final |       0 |   11587 |        0 |      0 |    29 |    +1.9% |    0.763 |        0.0 |      0 | lane\[0\].u_sync.verify_wait$_DFF_PN0_/D
   flow: 03:24:34 took back the sizing of 9534 cells, 51705 um2
   final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.633 |       -4.1 |     16 | u_lane_align.deskew\[1\].u_deskew_buffer.occupancy_count\[4\]$_DFFE_PN0P_/D

Setup repair left the worst path at +0.763 ns, above the recovery slack of
0.75 ns. The take-back tested every cell against the slack that it had
before any cell was reverted, so it reverted every cell of that path at
once. The reverted path has or3_1, a221o_2 and and3b_1 at 0.6 to 1.1 ns
each. The few-cell repair that follows changed nothing. Buffering or cloning
is therefore not needed on this net, and ``setup_repair_moves`` stays
``size,swap``.

The take-back in ``flow/repair.tcl`` now times each cell again once its old
master is back, and keeps the new size where the slack through it is then at
or below ``recovery_slack``. It still reverts 9,431 cells (51,190 um2), and
the repair stage ends at +0.748 ns. The take-back now takes about a minute
longer.

Hold and load repair
~~~~~~~~~~~~~~~~~~~~

W30's hold cells pad 58 scan inputs (SCD) of spare flops, which
read -0.751 ns at ss before repair (``spare_base_2/SCD``). These flops sit
behind their cluster's clock gate, so they clock later than their neighbours
in the chain. Hold repair padded them mostly with clkbuf_1 (50 of the 134),
a few clkdlybuf4s50_1 (28) and delay gates. The hold repair now uses
only the cells in ``hold_cells`` (dlygate4sd3_1 and dlygate4sd1_1), so that
one delay cell replaces a chain. This gives 102 hold cells at the repair
stage in place of 134, at 973 um2 against 980. The same hold repair sized the
port buffers up by 173 um2.

Capacitance repair adds 52 buffers at the repair stage, all on the ``dout1``
pins of the deskew memories: 32 on lane 2, 16 on lane 0, 3 on lane 3 and 1
on lane 1. Each of these nets has one load, the ``read_data`` register, and
reads about 0.06 pF against the memory's limit of 0.0276 pF at the clock tree
stage. Compared with release 2.0, the placement puts the ``read_data``
registers of lane 2 farther from their memory (median 943 um from the
macro's origin against 679 um), and those of lane 3 up to 1,153 um away
against 351 um. These are real violations, so repair must buffer them. The
fix belongs to placement, and no repair setting was changed for it.

Power recovery and the recovery slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``power_recovery 100`` with ``-skip_remap`` (run R30-3) and with
``-skip_remap -skip_buffering -skip_gate_cloning`` (R30-2, and R30-4 under
``set_opt_config -spend_slack 1``) resized no cell and left the area
unchanged, so ``power_recovery`` stays 0. With a recovery slack of 0.6 ns
(R30-6) the take-back reverted 29 cells more for 21 um2, so 0.75 ns is kept.
The sizing that remains after repair is small: against the clock tree stage,
repair made 95 synthesized cells larger (+437 um2) and 1,761 smaller
(-2,836 um2). The larger lever is the drivers that placement sizes to the
slew target, 4,449 cells and +20,040 um2, as in release 2.0 (4,350 cells,
+20,625 um2). Repair does not own that sizing.

Runs
~~~~

========  =============================================  ===========  =======
Run       Change over W30                                Area, um2    Wall
========  =============================================  ===========  =======
R30-1     take-back times each cell again                481,146      2m15s
R30-2     R30-1, ``power_recovery 100``, skips           481,146      2m03s
R30-3     R30-1, ``power_recovery 100 -skip_remap``      481,146      1m48s
R30-4     R30-2 under ``-spend_slack 1``                 481,146      2m12s
R30-5     R30-1, ``hold_cells``                          481,314      1m55s
R30-6     R30-5, ``recovery_slack 0.6``                  481,293      1m56s
R30-7     R30-5, ``make route``                          493,593      11m56s
========  =============================================  ===========  =======

The area column is the cell area of ``10_repair`` with the spares, taps, fill
and macros aside (``14_eco`` for R30-7). W30's repair stage had 480,637 um2.

Before and after
~~~~~~~~~~~~~~~~

Slacks are the worst over both modes and every clock, from each stage's
``*_slack.txt``, except the core_clk row, which is func at ss.

===============================================  ===========  ===========
Figure                                           W30          R30-7
===============================================  ===========  ===========
core_clk setup at ss, ``10_repair``              -0.628 ns    +0.748 ns
core_clk setup at ss, ``11_global_route``        -1.095 ns    +0.344 ns
core_clk setup at ss, ``14_eco``                 -0.557 ns    +0.733 ns
Worst hold, ``14_eco``                           +0.046 ns    +0.050 ns
Cells placed, taps and fill aside                37,025       37,002
Cell area, spares aside                          478,583 um2  479,392 um2
Hold cells                                       134, 980     102, 973
Capacitance cells                                183, 2,364   183, 2,341
Slew cells                                       2,345        2,345
Antenna buffers                                  125, 1,006   125, 1,035
Repair cells (slew, load, hold)                  2,662        2,630
Slew violations, ``14_eco_limits.txt``           0            2
===============================================  ===========  ===========

Open
~~~~

Setup and hold now meet at ss and ff in both modes in the flow's routed
reports. The tt corner was not timed, and sign-off was not run on R30-7.

The area cap of 475,495 um2 is still missed, by 3,897 um2. The cell cap of
37,000 is also still missed, by 2 cells. Repair's own sizing and padding
together cost little next to that gap. What remains lies in the clock tree
(+2,186 um2 over release 2.0), the capacitance buffers at the deskew
memories, and placement's slew sizing. The clock tree and placement own
these figures.

``14_eco_limits.txt`` of R30-7 lists two slew violations that W30 did not
have: ``load_slew59763/A`` at 0.72 ns and ``eco_slew62121/X`` at 0.69 ns,
against a limit of 0.50 ns. These were not traced.

The netlist of R30-7 was not proved equal to the RTL again, although its
cells changed size only or are buffers.

Starting utilization
--------------------

The outline check (``make outline``) failed on run C37. Its floorplan DEF
holds 368,916 um2 of cells and 1,901,004 um2 of memories over a core of
2,623.84 x 1,874.08 um (the rows), 46.16% against the window of 44% to 46%
in ``flow/settings.tcl``. The window needs at most 360,948 um2 of cells in
this core, so 7,969 um2 (2.2%) must go. The die is 5,013,549 um2 against
the specification's limit of 5,020,000 um2, so the core can grow by little.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Run OU1 is ``make synth THREADS=4`` on the working tree. Its netlist is the
one that C37's floorplan was made from, byte for byte. Registers and clock
gates take 190,102 um2 (51.5%) in 7,544 cells, 5,866 of them dfrtp_1 at
146,791 um2. Full adders, XOR gates and majority cells take 39,500 um2 and
the rest of the logic 139,314 um2. By module (``make synth-modules``) the
loop is the largest block at 63,626 um2 of cells, 26,669 um2 of them
registers. The register policy keeps every register of the RTL, so only the
logic between them can shrink.

Synthesis already trades spare time for area. It estimates the core clock
met with 0.001 ns to spare, so no slack is left to give. Run OU6 measures
how much area the clock costs at all: with every clock at 40 ns the cells
come to 365,566 um2, only 3,350 um2 (0.9%) below OU1. That netlist misses
the real clock by 20 ns and serves as a bound only.

Attempts
~~~~~~~~

Each synthesis trial ran ``make synth THREADS=4 SYN_DIR=build/trial/NAME``
with a changed copy of the synthesis script, which was not committed.

1. Area recovery in synthesis. The highest effort (OU2) searches the sized
   cells longer and gave 366,635 um2, 2,281 um2 less, with 0.05 ns of
   estimated slack, in three times the time (2m45s against 55s). Area as
   the goal on top of it (OU3) gave 366,705 um2, no further gain.

2. a222oi_1 allowed again (OU4). Synthesis chose no a222oi_1 at all, with
   or without its surcharge for cells whose pins crowd one track (OU5, the
   same netlist). The 1,774 um2 that OU4 saves come from another draw of
   the same logic, not from the cell, so the bar in the synthesis script
   neither pays nor costs today, and it stays.

3. A larger core within the die limit (OU7). Of the outlines with whole
   rows and sites, the 10.12 x 10.88 um ring and the 1.3 to 1.5 aspect
   window, the largest core under 5,020,000 um2 of die is 4,924,843 um2
   (711 rows, aspect 1.31), which would move every memory column. One row
   more and a core width of exactly 5,704 sites, with the 0.40 um beyond
   the last site taken off, gives 4,924,423 um2 (690 rows of 2,623.84 um,
   die 2,644.08 x 1,898.56 um, 5,019,945 um2, aspect 1.393). OU7 ran the
   floorplan stage with these settings as ``FLOW_OVERRIDES`` on OU2's
   netlist, then ``make outline`` with that floorplan as both DEFs:

   ::

      outline: starting: die 2644.08 x 1898.56 um, core 2623.84 x 1876.80 um, 33336 cells and macros, 2267639 um2, utilization 46.0%
      outline: pass aspect: die 2644.08 x 1898.56 um, aspect 1.393, window 1.3 to 1.5
      outline: FAIL starting_utilization: 46.0% at the floorplan, window 44% to 46%

   The printed 46.0% is 46.049% rounded. This core allows 364,231 um2 of
   cells, and the largest one 364,424 um2.

Runs
~~~~

Utilization is cells and memories over the rows, as ``scripts/outline.tcl``
counts them, over C37's core and over OU7's. Estimated slack is
synthesis's estimate of the layout for core_clk, and ideal slack is the
worst path of ``build/syn/paths.txt`` (ideal clocks, wires by fan-out,
before repair).

=====  ==================================  ======  ===========  =========  =========  =======  =======  =====
Run    Change over OU1                     Cells   Cells, um2   Estimated  Ideal      C37      OU7      Wall
                                                                slack, ns  slack, ns  core     core
=====  ==================================  ======  ===========  =========  =========  =======  =======  =====
OU1    none                                33,716  368,916      +0.001     -2.491     46.162%  46.095%  55s
OU2    highest effort                      33,336  366,635      +0.05      -2.898     46.116%  46.049%  2m45s
OU3    OU2 with area as the goal           33,196  366,705      +0.02      -2.511     46.117%  46.050%  2m46s
OU4    a222oi_1 allowed                    33,300  367,142      +0.000     -2.610     46.126%  46.059%  55s
OU5    OU4 without the crowded-pin charge  33,300  367,142      +0.000     -2.610     46.126%  46.059%  52s
OU6    every clock at 40 ns (bound)        32,604  365,566      n/a        -20.353    46.094%  46.027%  40s
=====  ==================================  ======  ===========  =========  =========  =======  =======  =====

Cell counts include the eight memories. OU7 is OU2's netlist in OU7's core.

Result
~~~~~~

No attempt brings the starting utilization into the window, so the flow is
unchanged. The best that the clock allows, OU2 in OU7's core, stands at
46.05%, 2,404 um2 of cells over the window, and even OU6's bound misses it
by 1,142 um2 in the largest legal core. The window can be met only with
fewer cells from the RTL, a thinner ring than the 10 um of the
specification's die derivation, or a larger die, which the specification's
limit does not allow.

Not done here: no attempt went past the floorplan stage, so placement,
timing after layout and the equivalence of the trial netlists were not
checked. Other draws of the same logic move the area by about 0.5%
either way (OU4), which is noise next to the gap and was not searched.

Placed cells
------------

``make spare-reach`` holds the placed cells, spares and ties included, to
37,000, and run C41 placed 39,725 (release 2.0 placed 35,799)::

   spare_reach: FAIL budget 39725 placed cells against 37000

The flow's cell area reports (``reports/*_cell_area.txt``) give the cells
by the stage that added them. Runs LC3 and LC4 are C41's placement with the
port clock trees of ``runs/clock-targets-3.0.rst``, LC4 with the core
clock's new aim too:

==================================  ==========  ==========  ==========  ==========
Cells                               Added by    C41         LC3         LC4
==================================  ==========  ==========  ==========  ==========
Synthesized, ties included          synth., 8   33,250      33,250      33,250
Spares, ties, gates and enables     6, 10       1,261       1,261       1,261
Clock tree                          9           827         816         814
Control trees (scan, reset)         8           639         639         639
Port buffers                        10          270         270         270
Slew repair                         8, 10, 14   2,812       2,783       2,771
Load and wire length repair         8, 10       170         170         170
Hold                                10, 14      232         238         178
Antenna diodes and buffers          11, 12, 14  264         272         274
Total                                           39,725      39,699      39,627
==================================  ==========  ==========  ==========  ==========

The first five rows alone come to 36,236 cells in LC3, so the cap leaves
764 cells for the repairs, which added 3,463.

Why so many slew buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Detailed placement (``8_detail_place``) adds 2,506 of C41's 2,812, on
1,593 nets, after its first sizing pass has sized 8,104 drivers up toward
the sizing target. Repair then finds 1,375 slew and 261 load violations
that sizing left, and buffers them, mostly with ``buf_6`` (1,646) and
``clkbuf_8`` (527). The nets are long, counted over the driver and every
load:

===============  =======  ========
Net span (um)    Nets     Buffers
===============  =======  ========
under 300        419      492
300 to 600       456      568
600 to 1,200     512      809
1,200 and more   206      637
===============  =======  ========

By driver, 940 buffers stand behind ``sdfrtp_4`` registers, already at
their largest size (662 nets, median span 669 um and three loads), 365
behind ``inv_1`` on select nets across the die (144 nets, median 1,048 um,
24 loads), and 253 behind ``and2_1`` on 138 nets, 107 of them into memory
pins. Repair also sized some buffered drivers down (``_27706_`` from
``and2_4`` to ``and2_1``). 985 of the 1,593 nets have one buffer, the
least that a net over the 0.45 ns repair target takes once sizing is
spent, so stronger buffers can save at most the 913 buffers beyond the
first of each net.

Attempts
~~~~~~~~

PC1 and PC2 ran LC3's flow on copies of C41's folder, with the change as
``FLOW_OVERRIDES``, up to the repair stage. PC3 ran a changed copy of the
ECO script on LC3's ``13_fill``. Each was judged at the first stage that
shows its cells. Setup is the flow's worst slack at
func ss, hold its worst over both modes.

=====  ==================================  =========  ======  =======  =====  =====  ===========
Run    Change over LC3                     Stage      Cells   Change   Setup  Hold   Cell area
                                                                       (ns)   (ns)   (um2)
=====  ==================================  =========  ======  =======  =====  =====  ===========
LC3    none                                repair     38,202           0.746  0.070  512,398
PC1    slew repair with buf_12, buf_16     repair     37,810  -392     0.759  0.070  524,552
       and clkbuf_16 only
PC2    control trees of 80 loads a buffer  repair     38,397  +195     0.747  0.070  510,168
       in place of 40
LC3    none                                ECO        39,699           0.603  0.060  526,930
PC3    ECO hold margin 0.01 ns in place    ECO        39,489  -210     0.603  0.038  525,969
       of 0.05
=====  ==================================  =========  ======  =======  =====  =====  ===========

1. Fewer, stronger buffers (PC1). With ``buf_6``, ``buf_8`` and
   ``clkbuf_8`` barred from the slew and load repair as the small buffers
   are, detailed placement added 2,253 buffers on 1,717 nets and the
   repair stage 205, 403 slew buffers fewer in all. Their area rose from
   32,096 to 42,777 um2, 12,154 um2 of cell area more, and the pins over
   the limit at the repair stage fell from 21 to 8.

2. Fuller control trees (PC2). The scan enable and reset trees took 441
   buffers in place of 639, but at 80 loads a ``buf_16`` their own nets
   broke the slew target: the slew buffers behind the trees' buffers rose
   from 100 to 468, and the slew buffers in all by 395.

3. A smaller hold margin after routing (PC3). LC3's hold round found the
   worst hold at +0.037 ns and added 210 delay cells only to reach the
   0.05 ns margin. The flow's routed timing meets sign-off's within
   0.003 ns in hold (``runs/correlation-3.0.rst``, run COR30-F), so a
   margin of 0.01 ns covers it, and the round then added nothing.
   Sign-off was not run on PC3.

Synthesis gives little to take: at the highest effort (OU2, above) it
built 380 cells fewer than the committed script, and even with every
clock at 40 ns (OU6) only 1,112 fewer.

Result
~~~~~~

No attempt reaches 37,000, and the flow is unchanged. PC1 and PC3
together would leave about 39,100 cells on LC3. The synthesized netlist,
the spare plan, the trees and the port buffers take 36,236 cells before
any repair, and the wires between the lanes in the west, the centre, the
decoder in the east and the memories need one buffer or more on some
1,600 nets at the slew target. The cap can be met only with some 2,100
fewer cells from the RTL or a cap that allows for release 3.0's logic.

Not done here: PC1's 12,154 um2 and its effect on routing and power, PC2's
trees after routing, and PC3 beyond the flow's own timing were not
checked, and the attempts were not combined in one run.
