Timing correlation of the flow with sign-off
============================================

The layout flow times ``ppmrx`` itself at each stage, with the committed
constraints, both modes and the corners ``ss_100C_1v60`` and
``ff_n40C_1v95`` in one session: after detailed placement with ideal clocks,
after the clock tree (``10_before_repair``), after repair on placement
estimates (``10_repair``), after global routing on its estimates, and on its
own extraction of the routed layout (``13_fill``, ``14_eco``). The ECO of
release 1.3 times its layout with ``eco/timing.tcl``. Sign-off extracts the
layout again with OpenROAD and times each mode and corner in a session of
its own. This record compares the two timers, first on release 1.3's ECO
layout, then on release 2.0's routed layout.

Release 1.3's ECO timing gave +0.030 ns of setup at ss, and sign-off
+0.354 ns. Both figures belong to the same path, and the whole difference
comes from the extraction: the flow's timer, given sign-off's SPEF files,
reads every clock's worst setup and hold within 2 ps of sign-off. On
release 2.0 the same extraction reads the worst path 25 ps optimistic, and
the ECO timing script, which now extracts as sign-off does, agrees with
sign-off within 1 ps.

Runs
----

Every run of release 1.3 was made in a checkout of b4b88dc, whose ``make
route eco-layout`` rebuilt the ECO layout byte for byte as run REL13 did
(``ppmrx.def`` sha256 c6fc2ac3...). The folders are under that checkout's
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Command
     - Folder, wall time
   * - COR13-S
     - ``signoff run signoff/ppmrx_eco.toml --only slack --out build/corr-r13-slack``
     - ``corr-r13-slack``, 4 min 29 s
   * - COR12-S
     - ``signoff run signoff/ppmrx.toml --only slack --out build/corr-r12-slack``
       (release 1.2's routed layout, the ECO's start)
     - ``corr-r12-slack``, 4 min 48 s
   * - COR13-F
     - ``scripts/slack_correlation.tcl`` on the ECO's ``ppmrx.odb`` with the
       ECO's own SPEF files, which ``eco/timing.tcl`` reads
     - ``corr-r13-flow``, 46 s
   * - COR13-X
     - the same with COR13-S's SPEF files
     - ``corr-r13-so-spef``, 48 s
   * - COR13-E
     - ``eco/timing.tcl`` as changed below, on the ECO layout
     - ``corr-r13-eco``, 1 min 23 s
   * - COR12-P, -G, -F, -X
     - ``scripts/slack_correlation.tcl`` on release 1.2's ``10_repair.odb``
       (placement estimates), ``11_global_route.odb`` (global-route
       estimates) and ``ppmrx.odb`` (the flow's SPEF, then COR12-S's)
     - ``corr-r12-placed``, ``-groute``, ``-flow``, ``-so-spef``, about 1 min each
   * - COR13-V
     - the flow's extraction again with the kit's via resistances, with
       OpenROAD's default coupling options, and OpenROAD's own extraction of
       the ECO's DEF
     - ``corr-r13-x-cuts``, ``-x-rcx``, ``-rcx``, 1 min each

COR13-F reproduces the ECO's ``eco_slack.txt`` within 0.5 ps in all 48
figures, and COR12-P, COR12-G and COR12-F the reports of ``10_repair``,
``11_global_route`` and ``14_eco`` within 1, 22 and 5 ps. The worst setup
of ``core_clk`` at func ss is equal in each pair.

Release 1.3
-----------

Worst slack by clock
~~~~~~~~~~~~~~~~~~~~

Each clock's worst slack is taken over the endpoints that it captures, as
``report_slack`` of the flow takes it; sign-off's endpoints are grouped by
the clock that the flow's timer gives them. The rows below are those in
which the two timers differ by more than 50 ps, and the worst hold of each
timer in each mode and corner. No hold figure of any clock differs by more
than 29 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 14 12

   * - Mode, corner, check, clock
     - ECO timing (COR13-F)
     - Sign-off (COR13-S)
     - Difference
     - Flow timer, sign-off SPEF (COR13-X)
     - Changed ECO timing (COR13-E)
   * - func ss setup core_clk
     - +0.030
     - +0.353
     - +0.323
     - +0.353
     - +0.353
   * - func ss setup lane0_clk to lane3_clk
     - +2.640 to +3.469
     - +2.576 to +3.412
     - -0.056 to -0.066
     - +2.575 to +3.412
     - +2.575 to +3.411
   * - func ss setup reg_clk
     - +0.976
     - +0.885
     - -0.091
     - +0.883
     - +0.883
   * - func ff setup core_clk
     - +4.410
     - +4.346
     - -0.064
     - +4.345
     - +4.345
   * - func ff setup reg_clk
     - +5.583
     - +5.530
     - -0.053
     - +5.530
     - +5.530
   * - shift ss setup core_clk
     - +4.700
     - +4.757
     - +0.057
     - +4.757
     - +4.757
   * - func ss hold reg_clk, the worst of both
     - +0.312
     - +0.299
     - -0.013
     - +0.299
     - +0.299
   * - func ff hold core_clk, the worst of both
     - +0.071
     - +0.082
     - +0.011
     - +0.083
     - +0.083
   * - shift ss hold core_clk, the flow's worst
     - +0.380
     - +0.394
     - +0.014
     - +0.394
     - +0.393
   * - shift ss hold lane1_clk, sign-off's worst
     - +0.407
     - +0.380
     - -0.027
     - +0.380
     - +0.380
   * - shift ff hold core_clk, the flow's worst
     - +0.071
     - +0.082
     - +0.011
     - +0.083
     - +0.083
   * - shift ff hold lane1_clk, sign-off's worst
     - +0.085
     - +0.078
     - -0.007
     - +0.078
     - +0.078

The full table of 48 figures is ``corr-r13-flow/compare_all.txt``. Sign-off
also times ``tt_025C_1v80``, which the flow does not; it binds nothing
(+3.323 ns of setup in func, +0.167 ns of hold in shift).

Why the ECO read +0.030 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path is the same for both timers, from
``lane[1].u_sync.stage1_symbol[10]`` to ``lane[1].u_sync.shift[0]``, and it
passes the change (``eco_finder1_shift0_gate``). It is the worst of the ECO's
paths through the changed pins and of the whole layout alike, so the two
figures describe one path. Its parts, from the expanded reports of COR13-F
and sign-off's ``setup.rpt``::

                          ECO timing   sign-off
   launch clock arrival      3.4238     3.5941
   data delay               10.9082    10.5864
   capture clock arrival     3.0966     3.2518
   reconvergence credit      0.2890     0.3057
   library setup time        0.6633     0.6634
   slack                     0.0303     0.3535

The data path is 0.322 ns longer in the ECO's timing. Its launching flop
and 28 gates are each 1 to 6% slower, for loads 2 to 13% heavier (60.2
against 57.1 fF at the flop, 28.5 against 26.2 fF at ``_31909_``). The
clock arrives 0.17 and 0.155 ns earlier at the two flops, since the
extraction reads the long trunk nets lighter (0.194 against 0.212 pF at
``clk_trunk_root``), and the two arrivals cancel but for 17 ps less
reconvergence credit. Derates,
uncertainty, setup time, the SRAM views and the corners are the same in both
timers: both read ``constraints/ppmrx_func.sdc`` with its derates (5% on
cells and nets, 10% on the SRAMs), propagate every clock, keep reconvergence
pessimism removal on, and time the SRAMs with their typical view at both
corners. With sign-off's SPEF files the flow's own session reads +0.3526 ns
on this path (COR13-X), so nothing but the parasitics separates the timers
there.

The extraction
~~~~~~~~~~~~~~

``scripts/slack_correlation.py spef`` compares the two SPEF files of the
ECO layout net by net (``corr-r13-flow/spef_ss.txt``), and fits each net's
capacitance on its pins, its routed wire by layer (from the DEF) and its
vias::

   sum                  flow  signoff   ratio  net median  net 5th  net 95th
   capacitance (pF)    466.1    442.3  1.0540       1.208    0.981     1.585
   resistance (kohm)  4973.6   5033.9  0.9880       0.990    0.973     1.001

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Flow's extraction less sign-off's, at ss
     - a pin (fF)
     - met1 (fF/um)
     - met2
     - met3
     - met4
     - a via (fF)
   * - Capacitance
     - +0.133
     - -0.001
     - +0.003
     - -0.010
     - -0.020
     - +0.053

The flow's extraction adds about 0.13 fF at each pin and 0.05 fF at each
via, and reads met3 and met4 6 and 12% lighter. A net under 2 fF reads 33%
heavier at the median, one over 100 fF 3% lighter. The resistance agrees
within 4% on every layer. The fast corner shows the same pattern (+0.106 fF
a pin, +0.044 fF a via, -0.014 and -0.018 fF/um on met3 and met4). Paths of
many short nets, as in the lanes' framing logic, therefore read 0.15 to 0.39
ns slow, and paths along long buffered wires read fast: the worst lane clock
and ``reg_clk`` paths are the core reset's crossings into the lane and
register domains under ``set_max_delay 8.0``, which run through
``load_slew`` buffers across the die
(``lane[0].u_capture.u_fifo.u_rd_reset_sync.stage1``, +2.958 against +2.897
ns), and the func ff worst of ``core_clk`` is the port path from
``dec_ready``.

The extraction itself causes this, and none of its settings. Setting the
kit's via resistances (those of ``sky130_fd_sc_hd__nom.tlef``, which
sign-off sets) or OpenROAD's default coupling reach, context depth and
threshold changed the worst slack by 0.1 ps (COR13-V). OpenROAD's
extraction of the ECO's DEF, with the kit's via resistances, gave SPEF
files whose nets equal sign-off's exactly (capacitance and resistance ratio
1.0000 at both corners).

Endpoints through the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The union of the 20 worst ``core_clk`` endpoints of each timer at func ss,
taken through the pins that the change touched (``eco_pins.txt``, 3,179
pins, 281 endpoints), has 25 endpoints. Sign-off gives each endpoint's worst
path, so the difference is taken against the ECO timing's worst path of the
endpoint. At five endpoints that path does not pass the change, and the
ECO's figure through the change is 2.5 to 3.1 ns better. The parts come
from COR13-X against COR13-F: the data delay, and the launch less capture
arrival with the reconvergence credit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Endpoint (``lane[N].u_sync.``)
     - ECO, through change
     - ECO, worst path
     - Sign-off
     - Difference
     - Of it, data
   * - ``[1].shift[0]``
     - +0.030
     - +0.030
     - +0.353
     - +0.323
     - +0.321
   * - ``[1].shift[1]``
     - +0.036
     - +0.036
     - +0.368
     - +0.332
     - +0.330
   * - ``[1].tentative[1]``
     - +0.143
     - +0.143
     - +0.492
     - +0.349
     - +0.346
   * - ``[3].sym_data[25]``
     - +2.805
     - +0.129
     - +0.519
     - +0.390
     - +0.388
   * - ``[1].tentative[0]``
     - +0.171
     - +0.171
     - +0.520
     - +0.348
     - +0.346
   * - ``[1].sym_data[13]``
     - +0.253
     - +0.253
     - +0.559
     - +0.306
     - +0.303
   * - ``[1].sym_data[18]``
     - +0.260
     - +0.260
     - +0.569
     - +0.309
     - +0.305
   * - ``[1].sym_data[23]``
     - +0.252
     - +0.252
     - +0.571
     - +0.319
     - +0.315
   * - ``[2].shift[0]``
     - +0.301
     - +0.301
     - +0.595
     - +0.294
     - +0.295
   * - ``[1].sym_data[15]``
     - +0.316
     - +0.316
     - +0.632
     - +0.315
     - +0.311
   * - ``[1].sym_data[20]``
     - +0.320
     - +0.320
     - +0.636
     - +0.316
     - +0.312
   * - ``[1].sym_data[14]``
     - +3.383
     - +0.294
     - +0.646
     - +0.351
     - +0.349
   * - ``[1].sym_data[16]``
     - +3.275
     - +0.319
     - +0.650
     - +0.331
     - +0.328
   * - ``[1].sym_data[30]``
     - +0.359
     - +0.359
     - +0.664
     - +0.305
     - +0.301
   * - ``[1].sym_data[26]``
     - +0.345
     - +0.345
     - +0.665
     - +0.320
     - +0.316
   * - ``[1].sym_data[24]``
     - +0.362
     - +0.362
     - +0.678
     - +0.316
     - +0.312
   * - ``[1].sym_data[22]``
     - +3.382
     - +0.360
     - +0.685
     - +0.325
     - +0.321
   * - ``[1].sym_data[7]``
     - +0.374
     - +0.374
     - +0.687
     - +0.313
     - +0.309
   * - ``[1].sym_data[0]``
     - +3.348
     - +0.372
     - +0.692
     - +0.321
     - +0.317
   * - ``[1].sym_data[9]``
     - +0.379
     - +0.379
     - +0.695
     - +0.316
     - +0.312
   * - ``[1].sym_data[12]``
     - +0.396
     - +0.396
     - +0.708
     - +0.311
     - +0.309
   * - ``[1].sym_data[31]``
     - +0.402
     - +0.402
     - +0.716
     - +0.314
     - +0.311
   * - ``[1].zone[0]``
     - +0.406
     - +0.406
     - +0.732
     - +0.327
     - +0.326
   * - ``[1].sym_data[21]``
     - +0.479
     - +0.479
     - +0.784
     - +0.305
     - +0.302
   * - ``[3].tentative[0]``
     - +0.543
     - +0.543
     - +0.831
     - +0.288
     - +0.296

Every endpoint differs by more than 50 ps (+0.288 to +0.390 ns, median
+0.316), and the data delay carries all of it; the clock part is -15 to -25
ps and the credit +16 to +19 ps at each. Startpoints agree at all 25. Over
the whole layout's union (30 endpoints, ``compare_all.txt``) the spread is
+0.157 to +0.390 ns, and COR13-X lies within 2 ps of sign-off at every one.

The flow's other figures
~~~~~~~~~~~~~~~~~~~~~~~~

The stages before the ECO time release 1.2's layout, so they are compared
with COR12-S. Placement (``8_detail_place``, ideal clocks, -0.438 ns) and the
clock tree (``10_before_repair``, -0.562 ns) time the netlist before repair
and are not comparable with any routed figure.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Flow figure, func ss setup core_clk
     - Flow
     - Sign-off (COR12-S)
     - Over the union of 22 worst endpoints, sign-off less flow
   * - Repair, placement estimates (COR12-P)
     - +0.458
     - +0.420
     - median -0.064, -0.091 to +0.103
   * - Global routing estimates (COR12-G)
     - +0.124
     - +0.420
     - median +0.287, +0.098 to +0.544
   * - Extraction, ``14_eco`` (COR12-F)
     - +0.112
     - +0.420
     - median +0.309, +0.157 to +0.382
   * - Sign-off SPEF in the flow's session (COR12-X)
     - +0.420
     - +0.420
     - median +0.001, none over 2 ps

The placement estimate reads the framing paths optimistic, by 64 ps at the
median and 91 ps at most, and one path of lane 3 103 ps pessimistic. At the
worst endpoint the data delay is 0.07 ns shorter than sign-off's, and the
clock arrives 0.19 ns earlier at both ends, which costs 18 ps of credit.
Over the 1,000 worst endpoints, sign-off less the repaired placement is
+0.145 ns at the median, -0.108 at the 1st percentile and -0.248 at the
worst, so the setup margin of 0.25 ns still covers the worst endpoint.
Against the flow's own extraction the 1st percentile is -0.405, which
sign-off does not see.

The global-route estimate prices wire by the layer values of
``flow/wire_rc.tcl``, which were fitted on routed length alone and so carry
each net's share of pin and via capacitance in every micron. On the short
global routes of the framing logic that reads 0.296 ns slow at the worst
endpoint. Values fitted to sign-off's extraction with pins and vias apart
(met1 to met4: 0.174, 0.131, 0.161, 0.171 fF/um) gave +0.335 ns on the same
database, and the platform's values +0.278 (``corr-r12-grt-probe``). No
repair reads this estimate, so it moves no cell.

Release 2.0
-----------

Release 2.0 is a new synthesis and layout of the same function with a new
spare plan. Its routed layout was copied from ``build/flow`` as soon as
``ppmrx.gds`` was written (``ppmrx.def`` sha256 9ad8ec5b..., the working
tree on 130e65b with release 2.0's changes) into ``build/corr-r20-layout``,
and every run below read that copy.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Command
     - Folder, wall time
   * - COR20-S
     - ``signoff run signoff/ppmrx.toml --only slack -D flow=build/corr-r20-layout --out build/corr-r20``
     - ``corr-r20``, 4 min 16 s
   * - COR20-F, -P, -G, -X
     - ``scripts/slack_correlation.tcl`` on ``ppmrx.odb`` with the flow's
       SPEF, on ``10_repair.odb`` with placement estimates, on
       ``11_global_route.odb`` with global-route estimates, and on
       ``ppmrx.odb`` with COR20-S's SPEF
     - ``corr-r20-flow``, ``-placed``, ``-groute``, ``-so-spef``, about 1 min each
   * - COR20-E
     - ``eco/timing.tcl`` on the routed layout, with no list of changed pins
     - ``corr-r20-eco``, 1 min 37 s
   * - COR20-T
     - the flow's timer and OpenROAD's on single paths, with COR20-S's SPEF
       at ss in single-corner sessions
     - ``corr-r20-single``

Worst slack by clock
~~~~~~~~~~~~~~~~~~~~

The flow's figures are those of ``14_eco_slack.txt``, which COR20-F
reproduces within 7 ps. The rows are those that differ by more than 50 ps,
the worst setup, and the worst hold at ss and ff; the table of all 48 is
``corr-r20-flow/compare_all.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 14 12 12

   * - Mode, corner, check, clock
     - Flow, ``14_eco``
     - Sign-off (COR20-S)
     - Difference
     - COR20-X
     - COR20-E
   * - func ss setup core_clk
     - +0.182
     - +0.157
     - -0.025
     - +0.156
     - +0.156
   * - func ss setup lane0_clk to lane3_clk
     - +2.810 to +3.862
     - +2.747 to +3.789
     - -0.063 to -0.074
     - +2.747 to +3.789
     - +2.747 to +3.789
   * - func ss hold core_clk
     - +0.456
     - +0.406
     - -0.050
     - +0.406
     - +0.406
   * - func ff setup core_clk
     - +4.372
     - +4.316
     - -0.056
     - +4.316
     - +4.316
   * - shift ss setup core_clk
     - +4.770
     - +4.847
     - +0.077
     - +4.846
     - +4.846
   * - func and shift ff hold core_clk, sign-off's worst
     - +0.090
     - +0.070
     - -0.020
     - +0.070
     - +0.070

Release 2.0's worst setup path runs from
``u_lane_align.deskew[2].u_deskew_buffer.aligned`` to ``surplus[5]`` of the
same buffer, through six ``load_slew`` buffers on nets of 0.08 to 0.14 pF.
There the flow's extraction reads the clock 0.21 to 0.23 ns early at both
flops and the data 28 ps short, and takes 22 ps less credit, so it reads 25
ps optimistic, where it read release 1.3's framing paths 0.32 ns
pessimistic. The same extraction explains every row above: COR20-X lies
within 1 ps of sign-off in all 48 figures. The SPEF comparison repeats
release 1.3's (``corr-r20-flow/spef_ss.txt``: +0.097 fF a pin, +0.063 fF a
via, -0.012 and -0.020 fF/um on met3 and met4, 5.2% more capacitance in
all). The tightest figure of the block, hold at ff, reads 20 ps optimistic
in the flow.

Endpoints
~~~~~~~~~

The union of each timer's 20 worst ``core_clk`` endpoints at func ss has 29
endpoints. Deskew rows name ``u_lane_align.deskew[N].u_deskew_buffer``,
decoder rows ``u_lane_align.u_decoder_port``. The difference is split into
the extraction's data part and clock part (launch less capture arrival, with
the reconvergence credit), from COR20-X against COR20-F, and the part that
remains between COR20-X and sign-off, which is the timers' own.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Endpoint
     - Flow (COR20-F)
     - Sign-off
     - Difference
     - Data
     - Clock
     - Timer
   * - ``deskew[2] surplus[5]``
     - +0.182
     - +0.157
     - -0.025
     - -0.028
     - +0.001
     - +0.002
   * - ``deskew[3] read_pointer[6]``
     - +0.218
     - +0.227
     - +0.010
     - +0.052
     - -0.043
     - +0.000
   * - ``deskew[3] read_pointer[7]``
     - +0.239
     - +0.251
     - +0.012
     - +0.053
     - -0.043
     - +0.000
   * - ``deskew[3] surplus[2]``
     - +0.236
     - +0.327
     - +0.091
     - +0.077
     - +0.010
     - +0.001
   * - ``deskew[0] surplus[7]``
     - +0.238
     - +0.350
     - +0.112
     - +0.162
     - -0.054
     - +0.001
   * - ``deskew[0] occupancy_count[1]``
     - +0.253
     - +0.449
     - +0.196
     - +0.206
     - -0.015
     - +0.001
   * - ``deskew[2] surplus[4]``
     - +0.557
     - +0.467
     - -0.090
     - -0.065
     - -0.033
     - +0.001
   * - ``decoder dec_data[11]``
     - +0.559
     - +0.467
     - -0.093
     - -0.009
     - -0.084
     - +0.001
   * - ``deskew[2] occupancy_count[7]``
     - +0.297
     - +0.472
     - +0.175
     - +0.145
     - +0.027
     - +0.001
   * - ``deskew[2] occupancy_count[3]``
     - +0.298
     - +0.480
     - +0.183
     - +0.153
     - +0.027
     - +0.000
   * - ``decoder dec_keep[3]``
     - +0.545
     - +0.486
     - -0.059
     - +0.012
     - -0.072
     - +0.001
   * - ``decoder dec_data[10]``
     - +0.576
     - +0.490
     - -0.086
     - -0.014
     - -0.074
     - +0.001
   * - ``decoder dec_data[30]``
     - +0.581
     - +0.491
     - -0.090
     - -0.007
     - -0.084
     - +0.001
   * - ``deskew[2] occupancy_count[2]``
     - +0.325
     - +0.498
     - +0.173
     - +0.144
     - +0.027
     - +0.000
   * - ``deskew[0] occupancy_count[3]``
     - +0.287
     - +0.501
     - +0.215
     - +0.199
     - +0.012
     - +0.002
   * - ``decoder dec_data[12]``
     - +0.600
     - +0.504
     - -0.096
     - -0.014
     - -0.084
     - +0.001
   * - ``decoder dec_keep[2]``
     - +0.544
     - +0.509
     - -0.034
     - +0.036
     - -0.072
     - +0.001
   * - ``decoder dec_data[28]``
     - +0.607
     - +0.514
     - -0.094
     - -0.011
     - -0.084
     - +0.001
   * - ``deskew[2] occupancy_count[6]``
     - +0.394
     - +0.521
     - +0.128
     - +0.098
     - +0.027
     - +0.000
   * - ``decoder dec_data[31]``
     - +0.608
     - +0.521
     - -0.086
     - -0.014
     - -0.073
     - +0.001
   * - ``lane[0].u_sync.verify_wait``
     - +0.392
     - +0.523
     - +0.131
     - +0.131
     - +0.000
     - -0.000
   * - ``deskew[3] surplus[8]``
     - +0.364
     - +0.537
     - +0.173
     - +0.130
     - -0.018
     - +0.059
   * - ``deskew[0] occupancy_count[4]``
     - +0.394
     - +0.558
     - +0.164
     - +0.175
     - -0.015
     - +0.001
   * - ``deskew[2] occupancy_count[5]``
     - +0.382
     - +0.583
     - +0.200
     - +0.168
     - +0.027
     - +0.000
   * - ``deskew[0] occupancy_count[7]``
     - +0.403
     - +0.583
     - +0.180
     - +0.191
     - -0.015
     - +0.001
   * - ``lane[2].u_sync.verify_ok``
     - +0.419
     - +0.588
     - +0.169
     - +0.160
     - +0.009
     - -0.000
   * - ``deskew[0] occupancy_count[5]``
     - +0.419
     - +0.591
     - +0.172
     - +0.180
     - -0.015
     - +0.001
   * - ``lane[2].u_marker.symbol_count[16]``
     - +0.442
     - +0.603
     - +0.162
     - +0.159
     - +0.002
     - +0.001
   * - ``lane[2].u_marker.symbol_count[8]``
     - +0.449
     - +0.609
     - +0.160
     - +0.157
     - +0.002
     - +0.001

The long deskew nets make the flow optimistic on some endpoints and its
surplus on short nets makes it pessimistic on others, so the differences
run from -0.096 to +0.215 ns (median +0.128), and 25 of the 29 exceed 50
ps. The decoder rows start at the input ``dec_ready``, whose delay counts
from the registers' mean clock arrival: sign-off's later trunk moves the
input's launch 0.21 ns and the decoder's flops 0.13 ns, so these paths lose
0.07 to 0.08 ns of clock.

One endpoint, ``deskew[3] surplus[8]``, keeps 59 ps after the extraction.
COR20-T times its path with sign-off's SPEF at ss in a single-corner
session of each timer (``surplus8.rpt`` and ``surplus8_openroad.rpt``):
+0.4785 ns in the flow's timer and +0.5370 in OpenROAD's, which equals
sign-off. Every stage agrees within 2 ps but the full adder ``_46875_``
(``fa_1``, CIN to SUM falling), which takes 1.1233 ns in the flow's timer and
1.0674 in OpenROAD's. Both read the same table value (1.0164 ns), and the
flow's timer adds 0.0532 ns because the adder's inputs share a signal,
which it times as switching together and sign-off's timer does not. Set to
time such inputs one by one, the flow's timer reads +0.5364 ns there, and
+1.8551 ns of hold at ``lane[0].u_sync.stage1_symbol[29]`` (sign-off
+1.8550), in the same session (``joint.log``).

Over all endpoints, the flow's timer with sign-off's SPEF differs from
sign-off by more than 50 ps at about 145 endpoints in setup and 325 in hold
at ss, on each release, from two differences between the timers:

* Gates with inputs that share a signal, as above: up to 0.06 ns in setup
  and up to 0.15 ns in hold (``lane[0].u_sync.stage1_symbol[29]``, whose
  ``o32ai_1`` takes 0.381 ns early in the flow and 0.524 in OpenROAD). In
  both checks the flow's timer is the pessimistic one.
* The 164 output ports, whose delays count from a register's clock pin
  (``-reference_pin``). The flow's timer takes that pin's early arrival for
  setup and its late one for hold, with reconvergence credit; sign-off's
  takes the late arrival for setup and the early one for hold. The ports
  read 0.26 ns better in sign-off at ss, in setup and hold alike, and 0.10
  ns at ff (``dec_data[25]``: +5.052 against +5.313 ns in setup).

Neither reaches a clock's worst figure in either release.

The flow's other figures
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Flow figure, func ss setup core_clk
     - Flow
     - Sign-off (COR20-S)
     - Over the union of 29 worst endpoints, sign-off less flow
   * - Placement (``8_detail_place``, ideal clocks, before repair)
     - -0.094
     - +0.157
     - not comparable
   * - Clock tree (``10_before_repair``, before repair)
     - -0.277
     - +0.157
     - not comparable
   * - Repair, placement estimates (COR20-P)
     - +0.458
     - +0.157
     - median -0.086, -0.644 to +0.145
   * - Global routing estimates (COR20-G)
     - -0.189
     - +0.157
     - median +0.185, +0.076 to +0.462
   * - Extraction, ``13_fill``
     - +0.252
     - +0.157
     - not timed on the final netlist
   * - Extraction, ``14_eco`` (COR20-F)
     - +0.182
     - +0.157
     - median +0.128, -0.096 to +0.215

The placement estimate reads release 2.0's worst path 0.448 ns optimistic.
Its data delay is 0.447 ns short of sign-off's, because the long nets of
the path price up to 23% lighter from the placement than from the flow's
extraction (``load_slew60136``: 0.109 pF estimated, 0.141 extracted). Over
the 1,000 worst endpoints, sign-off less the repaired placement is +0.034
ns at the median, -0.323 at the 1st percentile and -0.644 at the worst, so
the setup margin of 0.25 ns did not cover this layout's routing, which
still met setup by 0.157 ns at sign-off. The global-route estimate is 0.346
ns pessimistic at the worst endpoint, for the reason given for release 1.3.

Changes
-------

``eco/timing.tcl`` now has OpenROAD extract the written DEF at both corners,
with the via resistances of the kit's nominal technology LEF, and times that
extraction in place of the one that ``eco/spares.tcl`` writes. On release
1.3's ECO layout (COR13-E) it reads +0.353 ns through the changed pins at
func ss, and every clock's worst setup and hold lies within 2 ps of
COR13-S::

   eco: routed func  ss setup    0.353 ns, hold    1.278 ns through the changed pins
   eco: routed func  ff setup    8.253 ns, hold    0.341 ns through the changed pins

On release 2.0's routed layout (COR20-E), which no change has touched and
which has no list of changed pins, it times the whole layout alone and lies
within 1 ps of COR20-S in all 48 figures. The extraction adds about 50 s to
the script.

The flow's scripts are unchanged. The same extraction in ``flow/fill.tcl``,
in ``read_extraction`` of ``flow/eco.tcl`` and in ``eco/spares.tcl`` would
bring ``13_fill``, ``14_eco`` and the ECO's pre-route check to sign-off's
figures, as COR12-X, COR13-X and COR20-X show, and the slew ECO would see
the long write-channel nets as sign-off does. The timers' own differences
(gates with inputs that share a signal, and output ports) remain, and make
the flow's timer the more pessimistic one where they occur.

``scripts/slack_correlation.tcl`` writes every endpoint's slack, clock,
startpoint and check for each scene and side (``SLACK_CHECKS``), optionally
through a pin list (``SLACK_THROUGH``), from estimates, a SPEF folder, a
pair of SPEF files or an extraction of its own (``SLACK_PARASITICS``), and
expands the worst ``core_clk`` paths and those of ``SLACK_ENDPOINTS``.
``SLACK_ROOT`` points it at another checkout's layout scripts. The command
``slack_correlation.py signoff`` groups sign-off's ``sta.tsv`` by the flow's
clocks and compares the timers as above, and ``slack_correlation.py spef``
compares two extractions. The placed-against-routed comparison of ``make
slack-correlation`` runs as before, and also takes sign-off's ``sta.tsv``
as the routed table.

What was not checked
--------------------

* Only the slack item of sign-off ran, and only on the layouts above. The
  typical corner, which only sign-off times, was not compared.
* The hand-off views are characterized on the flow's extraction too. How far
  their figures move with sign-off's extraction was not measured.
* The 0.085 ns between the global-route estimate with sign-off's layer
  values and sign-off was not traced further.
* Release 2.0's ``13_fill`` figures were not reproduced, since the slew ECO
  changed the netlist after that stage.
* Which of the two timers treats the output ports' reference pin as intended
  was not judged; with sign-off's SPEF the flow's timer gives them at least
  4.6 ns of setup and 0.15 ns of hold.
