Timing correlation of the flow with sign-off, release 3.0
=========================================================

The layout flow now times its routed stages as sign-off does. Each of
``12_detail_route``, ``13_fill`` and ``14_eco`` writes its DEF, has OpenROAD
extract it with the kit's RC rules of each corner and the via resistances of
the kit's nominal technology LEF, and times both modes at ss and ff on that
extraction, as ``eco/timing.tcl`` already did. The slew ECO extracts each
round's layout in the same way. The router's timer also times a gate's
inputs that carry one signal one by one, as sign-off's timer does, through
the router's own timer settings (``tools/timer.tcl``, which
``flow/stage.tcl`` reads where it exists). Repair before routing keeps
margins taken from the measured spread of its estimates against sign-off.
Output ports with a reference pin are read differently by the two timers,
and ``make port-reference`` holds them to the pessimistic reading.

Every run below read a copy of release 2.0's released build in
``build/corr30/rel20`` (``ppmrx.def`` sha256 38866157...), with 4 threads,
and every sign-off figure is that of release 2.0's release run of sign-off on
the same DEF (``setup_slack_func_ss_100C_1v60_ns`` +0.2396).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Command
     - Folder, wall time
   * - COR30-B
     - ``scripts/slack_correlation.tcl`` on ``ppmrx.odb`` with the flow's
       own SPEF of release 2.0, the router's timer as it was
     - ``before``, 1 min 25 s
   * - COR30-R12, -R13, -R14
     - the report part of each routed stage, as changed, on the stage's
       database (``drivers/report_12.tcl`` and so on)
     - ``rel20/flow/reports``, 2 min 26 s, 3 min 12 s, 2 min 50 s
   * - COR30-J
     - COR30-B on COR30-R14's extraction, the router's timer as it was
     - ``after-joint``, 1 min 29 s
   * - COR30-F
     - COR30-J with the router's timer set to time such inputs one by one
     - ``after``, 1 min 28 s
   * - COR30-E
     - one round's extraction of the slew ECO on ``14_eco.odb``
       (``drivers/eco_round.tcl``)
     - ``logs/eco_round.log``, 5 min 4 s
   * - COR30-P, -G
     - ``scripts/slack_correlation.tcl`` on ``10_repair.odb`` with placement
       estimates and on ``11_global_route.odb`` with global-route
       estimates, timer as in COR30-F
     - ``placed``, ``groute``, about 2 min each
   * - COR30-M
     - ``make slack-correlation`` with ``SLACK_SIGNOFF`` set to release 2.0's
       sign-off run
     - ``checks/slack_correlation``, 5 min 57 s
   * - COR30-D
     - ``dec_data[25]`` in single-corner sessions of OpenROAD and of the
       router's timer on sign-off's SPEF (``port/port_session.tcl``)
     - ``port``, under 1 min each
   * - COR30-C
     - ``make port-reference`` and ``make port-reference-cases``
     - ``checks``, 29 min 8 s for both modes at both corners, 6 min 23 s
       for the case

All folders are under ``build/corr30``. The comparison tables come from
``scripts/slack_correlation.py clocks``, which takes, for each mode, corner
(ss, ff), check and clock, the union of each timer's 20 worst endpoints.

Routed timing against sign-off
------------------------------

Before the change the flow read 397 of the 985 endpoint rows more than 10 ps
away from sign-off, from 0.077 ns optimistic to 0.308 ns pessimistic. After
it, every row but those of output ports with a reference pin lies within
3 ps of sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, corner, check
     - Before (COR30-B), largest difference, rows over 10 ps
     - Extraction only (COR30-J)
     - After (COR30-F)
   * - func ss setup
     - 0.308 ns, 102 of 122
     - 0.032 ns, 1 of 120
     - 0.002 ns, 0 of 120
   * - func ss hold
     - 0.065 ns, 85 of 124
     - 0.003 ns, 0
     - 0.003 ns, 0
   * - func ff setup
     - 0.045 ns, 25 of 122
     - 0.000 ns, 0
     - 0.000 ns, 0
   * - func ff hold
     - 0.027 ns, 13 of 126
     - 0.001 ns, 0
     - 0.001 ns, 0
   * - shift ss setup
     - 0.091 ns, 71 of 122
     - 0.001 ns, 0
     - 0.001 ns, 0
   * - shift ss hold
     - 0.065 ns, 74 of 124
     - 0.001 ns, 0
     - 0.001 ns, 0
   * - shift ff setup
     - 0.017 ns, 9 of 121
     - 0.000 ns, 0
     - 0.000 ns, 0
   * - shift ff hold
     - 0.027 ns, 13 of 124
     - 0.001 ns, 0
     - 0.001 ns, 0

The figures leave out output ports with a reference pin. Those are 21 rows
after the change, all of them read more pessimistically by the flow (by
0.258 ns in hold at ss, 0.098 ns in hold at ff, and 0.037 and 0.014 ns on
``scan_out[8]`` to ``scan_out[11]`` in shift setup), as described below.

The endpoints of ``core_clk`` in func setup at ss, the union of both timers'
20 worst before and after. Deskew rows name
``u_lane_align.deskew[N].u_deskew_buffer``:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Endpoint
     - Flow before
     - Flow after
     - Sign-off
     - Before
     - After
   * - ``deskew[2] surplus[5]``
     - +0.185
     - +0.239
     - +0.240
     - +0.054
     - +0.001
   * - ``deskew[2] occupancy_count[7]``
     - +0.174
     - +0.305
     - +0.306
     - +0.132
     - +0.001
   * - ``deskew[2] occupancy_count[6]``
     - +0.162
     - +0.307
     - +0.308
     - +0.146
     - +0.001
   * - ``deskew[2] occupancy_count[3]``
     - +0.198
     - +0.361
     - +0.361
     - +0.164
     - +0.001
   * - ``deskew[2] occupancy_count[2]``
     - +0.245
     - +0.389
     - +0.390
     - +0.145
     - +0.001
   * - ``deskew[2] surplus[8]``
     - +0.256
     - +0.403
     - +0.404
     - +0.148
     - +0.000
   * - ``deskew[2] occupancy_count[4]``
     - +0.312
     - +0.443
     - +0.444
     - +0.132
     - +0.001
   * - ``deskew[2] occupancy_count[5]``
     - +0.322
     - +0.454
     - +0.454
     - +0.132
     - +0.001
   * - ``deskew[3] read_pointer[7]``
     - +0.350
     - +0.455
     - +0.455
     - +0.105
     - +0.000
   * - ``lane[0].u_sync.verify_wait``
     - +0.363
     - +0.494
     - +0.494
     - +0.130
     - -0.000
   * - ``deskew[3] surplus[2]``
     - +0.426
     - +0.504
     - +0.505
     - +0.079
     - +0.001
   * - ``deskew[0] occupancy_count[1]``
     - +0.291
     - +0.508
     - +0.509
     - +0.218
     - +0.002
   * - ``deskew[1] occupancy_count[5]``
     - +0.366
     - +0.514
     - +0.514
     - +0.148
     - +0.000
   * - ``lane[1].u_sync.verify_wait``
     - +0.391
     - +0.528
     - +0.527
     - +0.137
     - -0.000
   * - ``deskew[3] read_pointer[6]``
     - +0.426
     - +0.536
     - +0.536
     - +0.111
     - +0.000
   * - ``deskew[0] occupancy_count[3]``
     - +0.338
     - +0.544
     - +0.546
     - +0.208
     - +0.002
   * - ``lane[2].u_sync.verify_wait``
     - +0.426
     - +0.559
     - +0.559
     - +0.134
     - +0.000
   * - ``deskew[3] surplus[8]``
     - +0.388
     - +0.561
     - +0.561
     - +0.173
     - +0.000
   * - ``lane[3].u_sync.verify_ok``
     - +0.420
     - +0.564
     - +0.564
     - +0.144
     - -0.000
   * - ``deskew[1] surplus[7]``
     - +0.455
     - +0.602
     - +0.602
     - +0.147
     - +0.000
   * - ``deskew[0] occupancy_count[4]``
     - +0.409
     - not among the 20
     - +0.618
     - +0.209
     - not compared
   * - ``lane[1].u_sync.sym_data[21]``
     - +0.423
     - not among the 20
     - +0.731
     - +0.308
     - not compared

The last two columns are sign-off less the flow. The extraction accounts for
all but one row of the change. ``deskew[3] surplus[8]`` read +0.529 ns with
sign-off's extraction and the router's timer as it was (COR30-J), 32 ps under
sign-off, because the timer took the inputs of the full adder on its path,
which share a signal, as switching together. With the setting, it reads
+0.561 ns, as sign-off does.

The stage reports on release 2.0's databases read as sign-off (COR30-R14,
``14_eco_slack.txt``)::

   mode   clock      corner  setup_ns  ...   hold_ns
   func   core_clk   ss         0.239  ...     0.383
   func   core_clk   ff         4.383  ...     0.062
   shift  lane1_clk  ss         6.761  ...     0.441

against +0.240, +0.384, +4.383, +0.062, +6.761 and +0.441 ns in sign-off.
Release 2.0's own ``14_eco`` report had read +0.162 ns of setup and +0.086 ns
of hold at ff on ``core_clk``. ``13_fill`` now reads +0.374 ns of setup for
``core_clk`` on its own netlist, before the slew ECO. Each extraction of
both corners takes about 80 s.

The slew ECO
~~~~~~~~~~~~

With sign-off's extraction, release 2.0's final layout has 62 pins over the
ECO's old target of 0.44 ns and 18 over 0.45 ns, the worst at 0.482 ns
(COR30-R14, ``14_eco_after_slews.txt``), where the router's own extraction
had found 12 over 0.44 ns. The old target sat 12% under the limit to make up
for that extraction, so it is now 0.45 ns, the 10% that repair keeps. One
round's extraction of the written layout (COR30-E) reads 19 pins over
0.45 ns on ``14_eco.odb`` with its fillers taken out.

Estimates before routing
------------------------

Repair works on placement estimates and nothing repairs on the global
routes' estimates, which the flow only reports. Sign-off less the estimate,
over each timer's 20 worst endpoints of every clock in both modes
(COR30-P, COR30-G, repeated by COR30-M):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Estimate, check
     - Most optimistic
     - Median
     - 1st percentile
   * - Repaired placement, setup at ss
     - -0.408 ns (``deskew[2] surplus[5]``)
     - +0.023
     - -0.203
   * - Repaired placement, hold at ff
     - -0.065 ns (``lane[3].u_sync.window[47]``)
     - -0.012
     - -0.047
   * - Global routes, setup at ss
     - -0.031 ns
     - +0.018
     - -0.026
   * - Global routes, hold at ff
     - -0.048 ns
     - -0.010
     - -0.038

Over the 1,000 worst placed endpoints at func ss, sign-off less placement is
+0.001 ns at the median, -0.408 at the 1st percentile and -0.645 at the
worst, at ``dec_data[70]`` of the decoder's register, which keeps 0.758 ns.
In hold at ff the 1st percentile is -0.029 ns and the worst -0.065. The
worst path reads +0.470 ns on placement estimates and +0.240 ns in sign-off.
The most optimistic endpoint of the clocks' worst is release 2.0's worst
path itself (0.647 ns estimated, 0.240 signed off), whose long nets the
placement prices light.

Repair therefore keeps 0.41 ns of setup and 0.07 ns of hold in hand, in
place of 0.25 and 0.12 ns (``flow/settings.tcl``). The hold margin is
smaller than before, which saves hold buffers, and it still covers every
endpoint measured.

Output ports with a reference pin
---------------------------------

The constraints count every port budget from the mean clock arrival through
sign-off's helper, which gives each output delay a reference pin, a
register's clock pin near the mean. The delay then counts from the clock's
arrival at that pin, which stands for the register that captures the port
outside the block. Such an arrival is a capture clock: in setup it must be
taken early and in hold late, with credit for the clock path that it shares
with the launching register, as the capture clock of any register to
register path is. The router's timer reads it so. Sign-off's timer takes the
pin's late arrival for setup and its early one for hold, and gives no
credit, which is the optimistic reading.

``dec_data[25]`` at func ss, setup, worked from both timers' reports
(COR30-D, ``openroad_ss.log`` and ``flow_ss.log``). The data arrives at
5.1191 ns in both. Sign-off chose the reference pin
``deskew[3].u_deskew_buffer.u_sram.deselect`` and the router's timer
``deskew[3].u_deskew_buffer.marker_distance[7]``, whose arrivals differ by
0.2 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (ns)
     - Sign-off's reading
     - By definition
     - Router's timer
   * - Capture edge
     - 12.0000
     - 12.0000
     - 12.0000
   * - Clock arrival at the reference pin
     - +3.6149 (late)
     - +3.2706 (early)
     - +3.2704 (early)
   * - Uncertainty
     - -0.3600
     - -0.3600
     - -0.3600
   * - Credit for the shared trunk, to ``clk_trunk_rise``
     - 0
     - +0.0852
     - +0.0852
   * - Output delay
     - -4.8000
     - -4.8000
     - -4.8000
   * - Required time
     - 10.4549
     - 10.1958
     - 10.1956
   * - Slack
     - +5.3358
     - +5.0767
     - +5.0759

The credit is the late less the early arrival at ``clk_trunk_rise/Y``
(0.8950 less 0.8098 ns), the last cell that the two clock paths share. In
hold at ff the same port reads +0.3413 ns in sign-off, from the reference
pin's early arrival of 1.2286 ns, and +0.2120 ns from its late one of 1.3580
ns without credit. Sign-off's ``sta.tsv`` gives +5.3358 and +0.3413 ns, as
the single-corner OpenROAD session does.

The two readings cannot be brought together in the constraints. A number in
place of the reference pin would take one corner's mean in a session that
times both corners, and sign-off's reading cannot be changed. The project's
own check ``make port-reference`` therefore reads every output port whose
delay has a reference pin in OpenROAD, as sign-off does, and takes the pin's
early arrival for setup and its late one for hold, without the credit, which
is pessimistic by the credit (0.085 ns at ss). It runs in both modes at ss
and ff on the routed DEF, and fails on a port under 0, or on a port whose
reference arrival it cannot read. On release 2.0 all 16 items pass
(COR30-C), among them::

   port_reference: pass setup: 164 ports, worst dec_keep[0] at 4.7555 ns with the pin's early arrival (5.0997 ns as sign-off reads it)
   port_reference: pass hold: 164 ports, worst dec_data[82] at 0.5898 ns with the pin's late arrival (0.9340 ns as sign-off reads it)
   port_reference: pass hold: 164 ports, worst dec_data[86] at 0.1217 ns with the pin's late arrival (0.2510 ns as sign-off reads it)

The bad case ``tests/cases/port_reference_late_budget.tcl`` raises the
budget of ``dec_data[25]`` until half of the pin's early-to-late spread is
left in sign-off's reading, and the check fails on it::

   port_reference: FAIL setup_dec_data[25]: -0.1721 ns read with the pin's early arrival, 0.1721 ns as sign-off reads it, reference u_lane_align.deskew[3].u_deskew_buffer.u_sram.deselect$_DFF_P_/CLK

Input delays with a reference pin are launch clocks, taken late for setup
and early for hold by both timers. The 1,732 endpoints whose worst path
starts at an input port, in every mode, corner and check, agree within 2 ps
in COR30-F.

Changes
-------

* ``flow/stage.tcl``: ``extract_def`` has OpenROAD extract a written DEF at
  both corners, ``read_parasitics`` gives each scene its corner's file, and
  ``report_routed`` times a routed stage on its own extraction. The file
  reads the router's timer settings from ``tools/timer.tcl``, or from
  ``FLOW_TIMER_SETTINGS``, and says so where there is none.
* ``flow/detail_route.tcl``, ``flow/fill.tcl``: report on the written DEF's
  extraction. ``12_detail_route`` now has timing reports.
* ``flow/eco.tcl``: each round and the final reports extract the written
  layout; the slew target is 0.45 ns.
* ``flow/settings.tcl``: the via resistances of the extraction, and the
  repair margins above.
* ``scripts/timing_session.tcl``: a check can ask for sign-off's
  extraction, with the kit's via resistances and the parasitics read ahead
  of the constraints, and every check takes ``CHECK_MODE``. The port check
  asks for it; the clock and Gray bus checks keep their extraction.
* ``scripts/slack_correlation.py``: ``clocks`` compares a flow's tables with
  a sign-off run over each clock's worst endpoints, and the placed-routed
  comparison takes hold rows with ``--side min``.
* ``scripts/scripts.mk``: ``make slack-correlation`` writes every check of
  the placement, the global routes and the routed layout, and compares them
  with ``SLACK_SIGNOFF``; ``make port-reference`` and ``make
  port-reference-cases``, with ``scripts/port_reference.tcl``.

What was not checked
--------------------

* No layout was run with these changes. Each routed stage's report part ran
  on release 2.0's databases, and one extraction round of the slew ECO, but
  not detailed routing, filling or an ECO round with edits.
* Without ``tools/timer.tcl`` the router's timer keeps its default, which
  read ``deskew[3] surplus[8]`` 32 ps pessimistic here.
* The hand-off views' parasitics are still extracted by the router, and the
  typical corner, which only sign-off times, was not compared.
* ``make clock-targets`` and ``make gray-report`` still extract without the
  via resistances and read the parasitics after the constraints, as when
  ``scripts/clock_reference.csv`` was recorded on release 1.0. With
  sign-off's extraction, release 2.0's mean insertion of ``core_clk`` at ss
  reads 3.6149 ns in place of 3.6040, 51.2 ps over release 1.0's figure,
  and the port budgets' mean arrival 3.4428 ns in place of 3.4324
  (``make clock-targets`` at ss on the copy, run while every check took
  sign-off's extraction; its folder was then reused). Moving those checks
  to sign-off's extraction needs release 1.0's reference recorded again the
  same way.
* The margins come from one layout. The 0.07 ns of hold covers the worst
  endpoint measured (0.065 ns) with 5 ps to spare.
