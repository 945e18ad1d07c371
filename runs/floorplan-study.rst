Floorplan study at 45% utilization
==================================

The outline was cut to the specification's 45% starting utilization:
2,624.24 x 1,874.08 um of core, 1.40:1, 45.1% at the floorplan. The bank
column of four 416.54 um memories then leaves 207.9 um of core height for
its five channels, so the arrangement of the memories had to be chosen
again. Two arrangements were placed and routed from the same netlist (the
synthesis of the RTL of commit 4e479d8, 28,225 cells) with the same
settings, those of ``flow/settings.tcl`` at this study's commit, and only
``FLOW_MACRO_ARRANGEMENT`` told apart:

* Columns (run FS-columns, ``build/fp-columns4``): each kind of memory
  stacked in lane order from the north, orientations alternating so that
  each inner channel serves two write edges or two read edges. The spare
  height is shared among the five channels of a column in proportion to
  what the channel rule asks of each.
* Rows (run FS-rows, ``build/fp-rows8``): deskew memories and banks of
  lanes 0 and 1 along the north edge, those of lanes 2 and 3 along the south
  edge, the north row mirrored so that every read edge faces the logic band
  between the rows and every write edge a core edge. Lane and decoder pins
  sit along the band, and the register pins enter a wide channel of the
  south row.

A 2 x 2 bank block was not placed. It leaves the deskew memories in a column
of their own, which meets the same limits as the deskew column here.

Channel rule
------------

Every memory edge with used pins gets a channel to the next memory or the
core edge. The channel carries half the used pins of the two edges that face
each other, since the wires leave by both ends, and a side channel also
carries half the pins of each outward edge beside it and the block pins that
enter it. Half of the tracks of the channel's two preferred layers are
counted as free (met1 and met3 across, met2 and met4 along), and 5 um of
halo is added at each edge. ``flow/macros.tcl`` applies the rule while it
places the memories, and ``scripts/check_layout.tcl`` measures it again on
the placed layout. Both arrangements meet it: the narrowest columns channel
is 21.88 um south of bank 3, against 18.16 um asked, and the narrowest rows
channel 47.84 um beside deskew 0, against 43.73 um.

Results
-------

Stages 1 to 14 ran in full for each arrangement. Setup is the worst
core_clk slack at ss in the function mode, from the placement estimate
(stage 8), the global routes (stage 11, after the tree and the repair) and
the routed, extracted layout (stage 14).

======================================  ================  ================
Figure                                  Columns           Rows
======================================  ================  ================
Cells after placement, taps aside       34,002            34,307
Repair buffers at placement             5,736             6,027
Placed setup slack                      +0.354 ns         +0.507 ns
Global-route overflow (final)           0 tracks          21 tracks, met2
Global-route wire length                2.98 m            3.14 m
Setup slack at global route             +1.790 ns         +1.164 ns
Routed setup, hold slack                +2.235, +0.090    +1.775, +0.111
Router violations                       0                 0
Slew misses left after the ECO          0                 5
Cells at the end, taps and fill aside   38,440            38,680
core_clk trunk                          3.13 mm           3.13 mm
Tap arrival spread at ss                3.030 to 3.178    3.020 to 3.172
======================================  ================  ================

The trunk is the same in both: from the pin at the southeast corner up the
east side to y 947.9 um, then west to x 400 um.

.. image:: images/floorplan-study.png
   :width: 640
   :alt: Placed layouts after the repair stage (columns left, rows right)
         with the congested cells of the global routes below them

The rows' congestion sits where the loop, the register logic and the deskew
control meet in the middle of the band, since the rows take the band's
height and push that logic together. Their write pins face the core edges,
so every write wire runs round a memory through a side channel, which gives
the longer wire and the lower slack.

Columns are chosen. They route without overflow, keep 0.6 ns more slack at
global route and 0.46 ns more when routed, need about 5% less wire and 300
fewer repair buffers, and their channels meet the rule with room to spare
in every channel but the two at the core edge.

An earlier pair of runs (FS-columns-1 and FS-rows-1) used the placement
settings of the old outline: timing-driven placement that kept its repair
buffers, a fanout limit of 16 on every net and a placement density of 0.55,
and in the columns run lane regions 640 um wide, which reached the deskew
column. There the columns overflowed by 7,618 tracks at global routing
without a clock tree, mostly at the west mouths of the deskew channels, and
the rows by 21. Those settings, not the arrangement, made that difference,
and the runs above use the settings that replaced them (see the repair
buffers below).

Repair buffers
--------------

At the old outline, placement took the netlist from 25,502 to 37,220 cells
(run P3). On this outline with the old settings, the synthesized 28,225
cells placed as 39,432 (run FS-rows-1), and 10,638 of the new cells were buffers that
timing-driven placement had added in its first repair, at 30% overflow,
while the cells were still spread out. Its report gave that repair 29,773
um2, 2.6 times the area of the cells it served. Two further causes showed
when that repair was left out: the fanout limit of 16 on every net, which
no library or limit of the block asks for, and the legalizer, which pushed
the repair's buffers out of the exclusive lane and centre regions they
were placed in (up to 834 um, raising the wire length by 43%).

The fix keeps timing-driven placement but not its buffers
(``-keep_resize_below_overflow 0``), drops the fanout limit, lets repair
work on the final placement only for slew and load, and gives each new
buffer the region it stands in before legalizing. With the lower placement
density above, the same netlist then placed as 34,002 cells with +0.354 ns
of setup slack (run FS-columns).

Not checked
-----------

The 2 x 2 bank block was not placed. The study compared one netlist and one
set of settings; it did not look for the best settings of the rows.

Repeating the study
-------------------

Each arrangement was run from the project's root with its own folder::

    make route FLOW_DIR=build/fp-columns4
    FLOW_MACRO_ARRANGEMENT=rows make route FLOW_DIR=build/fp-rows8

``scripts/route_probe.tcl`` routed a placed database globally without a
clock tree for the figures of the first pair, and
``scripts/congestion_map.py`` drew the congested cells from the global
route's report. The picture joins the layout drawn by ``flow/picture.tcl``
after the repair stage with that map.
