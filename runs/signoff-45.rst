Sign-off on the 45% outline
===========================

Runs G1 to G3 were whole ``signoff run signoff/ppmrx.toml --record`` runs on
layouts of ten engines on the 2,644.48 x 1,895.84 um die, each rebuilt from
its commit. G3 ended in ``SIGNOFF PASS ppmrx: 30 passed``, with frozen,
levels, faults and record having nothing to judge, and wrote
``runs/signoff.csv``. ``make checks`` passed on the same layout (8 of 8).

G1 and G2
---------

G1 (layout of 5f60fa7) passed 28 checks and failed two. The IR check
stopped because ``[power] sources`` still held the feed points of the old
outline (``['met5', 0.8, 1996.48] lies on no wire of VDD``); the grid
stage's list for the new strap ends replaced them. DRC found three npc.2
markers, each at an ``and2_0`` beside a ``buf_1``:

::

   fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (417.30, 575.15),
   (392.46, 1282.35), (485.38, 213.65)

The repair, routing and ECO stages set the unused cells before reading the
libraries, so the bar reached no cell and timing repair sized 223 cells to
``and2_0``. ``read_modes`` now sets the bar after the libraries.

G2 (layout of 63560e1) then failed the electrical check on one net, which
it was stopped after:

::

   fail slew/func/ss_100C_1v60: 5 pins over; worst _46009_/A 0.8383 ns

The ECO had split that net three times. Each split counted the net's
antenna diodes, left where the old route had needed them 700 um away, as
far loads, so each new wire ran back to them. Split nets now lose their
diodes before routing, and the antenna repair adds what the new route
needs.

Earlier trial layouts on the study's netlist had shown the other causes of
the slews that sign-off finds and the router's timer does not: a constant
net gets no slew in that timer, which hid a tie cell that reached 44
registers and the trees of ``scan_en`` and ``scan_mode`` (up to 1.9 ns at
sign-off). Each constant input has its own tie cell, setup repair leaves the
scan control trees alone, and the ECO lifts the scan controls' case
analysis while it measures.

Figures
-------

==============================  ============  ============  ============
Figure                          G1            G3            Limit
==============================  ============  ============  ============
Verdict                         FAIL (ir,     PASS          
                                drc)
Setup slack, worst of 6 scenes  +1.731 ns     +1.754 ns     0
Hold slack, worst of 6 scenes   +0.096 ns     +0.092 ns     0
Static IR drop                  not run       0.28%         3%
Power, test=workload            120.4 mW      120.4 mW      
DRC, LVS, antenna, router       3, 0, 0, 0    0, 0, 0, 0    0
Die area                        5.01 mm2      5.01 mm2      5.02 mm2
Cells, taps and fill aside      41,568        41,564        
core_clk skew (clocks check)    not read      0.44 ns       0.7 ns
==============================  ============  ============  ============

The checks of G3 (``make checks`` on its layout) gave:

* Clock insertion and skew at ss, worst register: ``core_clk`` 3.796 ns and
  0.465 ns, each lane clock at most 0.837 ns and 0.010 ns; at ff
  ``core_clk`` 1.422 ns and 0.178 ns.
* Gray pointer buses, worst of 16 at ss and ff: 1.171 ns of data path and
  0.425 ns of spread.
* Outline: aspect 1.395, 45.6% at the floorplan and 49.5% final.
* Four-state reset, scan shift through all 13 chains, and the loop latency
  (at most 12 core cycles over 330,859 evaluations of its assertion).
* Engine clock gating: no clock edge on an idle engine in any of the 12
  bench runs.
* Timing models against the flat layout: 168 items within 15 ps or 0.5%.

Cells added by the layout
-------------------------

``scripts/buffer_report.py`` counted the cells of the final layout of G3 by
the reason that the step which added them gives in their names:

=====================  ======
Reason                 Cells
=====================  ======
Synthesized, kept      29,292
scan_en tree           874
Clock trees            701
Port buffers           268
Slew                   4,954
Capacitance            107
Wire length            155
Setup                  5,042
Hold                   41
Antenna diodes         92
Antenna buffers        46
Total                  41,572
=====================  ======

Synthesis gave 30,838 cells, placement 37,099 (20% more, against 46% in
run P3), and the final layout 41,572 (35% more). Setup repair sizes the
whole design once, which took out 1,546 synthesized buffers and added 5,042
of its own; cutting it to failing paths alone missed timing by 0.7 ns after
the wire-length repair.

Not checked
-----------

The SRAM views are typical only, so the figures that rest on them are
estimates. The slew target of the ECO (0.44 ns against the limit of 0.5 ns)
is a margin for the difference between the router's extraction and
sign-off's, not a measured bound.
