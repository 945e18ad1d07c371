Whole sign-off passes
=====================

Run F2 rebuilt the layout from commit 42b8d45 (floorplan to GDS, with the
ECO stage and and2_0 left unused) and ran the whole ``signoff run
signoff/ppmrx.toml --record`` on it in 19 minutes. It ended in ``SIGNOFF
PASS ppmrx: 29 passed``; frozen, rebuilt, levels and faults had nothing to
judge, and record wrote ``runs/signoff.csv``.

=======================  ==============  ==============
Figure                   F1              F2
=======================  ==============  ==============
drc                      12 npc.2        0
gatesim                  23 of 24        24 of 24
electrical, slew         11 pins over    0
setup slack (ns)         +2.449          +2.313
hold slack (ns)          +0.098          +0.108
IR drop (%)              0.30            0.29
power (mW)               118.4           117.9
wire length (um)         2,334,000       2,182,008
placed cells             40,500          40,594
=======================  ==============  ==============

The project's own checks (``make checks``) passed on the same layout, 6 of
6: core_clk insertion 3.603 ns and skew 0.407 ns at ss, lane clocks at most
0.854 ns and 0.015 ns, the 16 Gray pointer buses at most 1.102 ns of
datapath and 0.297 ns of spread, the outline at 1.395 with 39.9% and 43.3%
utilization, no control output unknown after reset, every scan chain
shifting its pattern through, and a loop latency of at most 11 core cycles.

The SRAMs have typical-only views, so their paths, power and IR figures are
estimates.
