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
