First whole sign-off
====================

Run F1 was the first whole ``signoff run signoff/ppmrx.toml`` (26 minutes),
on the layout of run R1 and the testbench of commit be64a6b. It passed 26
checks, among them bench, coverage, mutants, equiv, rtl, structure,
crossings, slack in both modes at ss, tt and ff, clocks, sdc, constrained,
exceptions, placement, macros, grid, routing, antenna, power, ir and lvs.
Four did not pass:

* ``gatesim``: the run ``test=reg_reset`` failed on the final netlist from
  every start, "reg_ack rose with no request". The run raised scan enable
  together with scan mode to test the reset bypass, and in the stitched
  netlist scan enable turns every flop into a shift stage. The bench now
  holds scan enable low there; scan mode alone bypasses the reset
  synchronizers.
* ``drc``: 12 markers of rule npc.2, each on a ``sky130_fd_sc_hd__and2_0``
  that the placement's repair had chosen, beside a buffer, a fill or a tap.
  The layout stages now leave that cell unused.
* ``electrical``: 11 pins over the 0.5 ns slew limit at ss (run R1's open
  item). Stage 14_eco now sizes their drivers and splits the worst nets with
  one buffer half way, with unchanged cells locked and only the touched nets
  rerouted: 13 cells resized, 8 buffers added, 41 nets rerouted. A run of
  ``--only electrical,slack,routing,antenna`` on that layout found no pin
  over the limit, with setup +2.450 ns and hold +0.098 ns.
* ``record``: ``runs/signoff.csv`` had no row yet.

Figures of F1::

   power_mw=118.41 setup_slack_ns=2.4491 hold_slack_ns=0.097748
   wire_length_um=2.334e+06 cell_area_um2=4.4652e+05 synth_cells=28217

   PASS  ir           2 of 2 items passed, 562 s
   PASS  lvs          11 of 11 items passed, 854 s
   FAIL  drc          3 of 4 items passed, 1582 s
           fail rule/npc.2: 12 of 'npc.2 : min. npc spacing ...'
