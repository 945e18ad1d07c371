First routed layout
===================

Run R1 placed the RTL of commit eb39e59 (28,202 synthesized cells) with
stages 1 to 8 and took it through stages 9 to 13 and the GDS stream: clock
trees, repair of both modes at ss and ff, global and detailed routing on
met1 to met4, fill, and the hand-off views. The stages took about 2.5
minutes together. Figures come from the stages' own reports under
``build/flow/reports/`` and from ``signoff run --only
slack,clocks,electrical,sdc,constrained,exceptions`` and ``--only
placement,macros,grid,routing,antenna`` on the routed database. DRC and LVS
were not part of these runs.

Clock trees
-----------

The first tree, built from the placer's regions, gave leaf slews up to
0.28 ns, because the region fences pushed leaf buffers out of the lanes'
strips. The clock tree stage now deletes the regions, which serve only
global placement. The trunk of ``core_clk`` starts at the southeast pin and
runs west in the channel between the middle deskew memories to 13 taps,
with pad buffers that bring each tap within 0.15 ns of the latest.

===========  ====================  ===============  ==================
Clock        Insertion at ss (ns)  Skew at ss (ns)  Insertion at ff
===========  ====================  ===============  ==================
core_clk     3.426                 0.338            1.285
lane clocks  0.81 to 0.82          0.015 at most    0.32
reg_clk      0.781                 0.009            0.303
===========  ====================  ===============  ==================

Timing
------

Slack in ns of the worst endpoint, setup at ss and hold at ff, from the
stages' timer with extracted parasitics after fill:

=====================  =============  ============  =============
Stage                  core_clk func  core_clk      lane clocks,
                       setup / hold   shift hold    shift hold
=====================  =============  ============  =============
after tree             +0.796 /       -0.081        -0.018
                       -0.081                       (67 ends)
after repair           +2.488 /       +0.129        +0.10 or more
                       +0.129
after fill             +2.405 /       +0.118        +0.101 or more
                       +0.118
=====================  =============  ============  =============

Routing
-------

Global routing left no edge over capacity once the layer adjustments were
lowered to 0.05 on met1 and met2 and 0 on met3 and met4; the tightest spot
is 118% of a gcell edge at the write edge of ``deskew[3]``, on 0.4% of the
die. Antenna repair added 75 diodes and 31 repeaters. Detailed routing
ended with 0 violations, 2,333,986 um of wire and 323,091 vias.

Sign-off of the routed layout passed slack (setup +2.449 ns, hold +0.098
ns over both modes and three corners), clocks, sdc, constrained,
exceptions, placement, macros, grid, routing and antenna.

Open
----

Eleven pins stay over the 0.5 ns slew limit at ss (worst ``antbuf23662/A``
at 0.925 ns) and two at tt. They sit on long nets of the deskew write
channels, most behind repeaters of the antenna repair. Three fixes were
tried and taken out: repair on the global routes with rerouting gave more
overflow, a repair loop on the routed layout placed buffers with 2 mm
detours, and diode-only antenna repair left three pins over in a trial
copy. The cause lies upstream, in about 1,400 repair buffers that detailed
placement piles at the east edge of the lanes' strips, where the region
fences end, and in crowded channel mouths.
