# Layout settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set site unithd
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Run folders
set flow_dir $::env(FLOW_DIR)
set macro_dir $::env(MACRO_DIR)
set report_dir $flow_dir/reports

# Floorplan
# The first synthesis of the frozen RTL at HYPOTHESES = 5 gives 315,195 um2
# of cells and 1,901,004 um2 of memories, so 45% starting utilization needs
# a core of 4.92 mm2. At 1.4:1 that is 689 rows (1,874.08 um) high and
# 2,624.24 um wide (5,704 sites of rows, 2,623.84 um), and the die with its
# ring is 5.01 mm2. With ten engines the floorplan starts at 45.6%.
set core_width 2624.24
set core_height 1874.08
set core_x 10.12
set core_y 10.88
set utilization_window {0.44 0.46}

# Placement adds repair buffers to the cells of the floorplan.
set placed_utilization_window {0.44 0.52}

# Macro arrangement
# Columns stack each kind of memory in lane order, with channels sized by
# the rule below. Rows put the deskew memories of lanes 0 and 1 and banks 0
# and 1 along the north edge and the rest along the south edge, with the
# logic band between them. The floorplan study in runs/ compares the two on
# one netlist, and columns gave less overflow, more slack and less wire.
# FLOW_MACRO_ARRANGEMENT sets the other one for such a study.
set macro_arrangement columns
if {[info exists ::env(FLOW_MACRO_ARRANGEMENT)]} {
  set macro_arrangement $::env(FLOW_MACRO_ARRANGEMENT)
}

# Channel rule
# A channel must carry half the used pins of the macro edges that face it,
# plus the wires that pass through it, on the free tracks of its two
# preferred layers. Half of those tracks are taken as free, after pin
# access, rails, straps and vias.
set channel_track_share 0.5
set horizontal_track_pitches {0.34 0.68}
set vertical_track_pitches {0.46 0.92}

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set lane_pin_pitch 5.44
set decoder_pin_pitch 2.72
set scan_pin_pitch 5.44
set register_pin_pitch 1.38
set core_pin_pitch 6.90
set core_pin_corner_gap 40.0

# Macros
# Memory top edges sit 0.8 um above a multiple of 6.9 um, an offset at which
# the pins of these memories route on this kit. In rows, the gaps run from
# the west edge: the west strip, then the channel east of each memory. The
# third channel of the south row takes the register pins, and the east
# channel the core clock pins.
set sram_top_grid 6.9
set sram_top_offset 0.8
set row_gaps {40.0 48.0 80.0 48.0}
set deskew_x 650.0
set bank_x 1880.0
set macro_halo 5.0
set tap_free_row 14.0
set channel_mouth 15.0

# Logic band
# With rows, the band between them holds the lanes, the loop and the
# output stage, and the lane and decoder pins lie along its height. Its
# edges allow for the snap of the memories to their grid.
set bank_height 416.54
set outer_channel 30.0
if {$macro_arrangement eq "rows"} {
  set band_bottom [expr {$core_y + $outer_channel + $bank_height + $sram_top_grid + $macro_halo}]
  set band_top [expr {$core_y + $core_height - $outer_channel - $bank_height - $sram_top_grid - $macro_halo}]
} else {
  set band_bottom $core_y
  set band_top [expr {$core_y + $core_height}]
}

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Regions
# Each pattern is a regular expression on the flat instance name, %d the lane.
# The lane regions split the logic band in four, lane 0 north.
set capture_width 150.0
set capture_region_pattern {^lane\[%d\]\.u_(reset|capture)\.}
set lane_region_pattern {^lane\[%d\]\.u_(sync|marker)\.}
set centre_x {1180.0 1820.0}
set centre_height 600.0
set centre_region_pattern {^(u_timing_loop|u_lane_align\.u_skew_estimator)\.}
set south_region_pattern {^(u_csr|u_reg_port|u_reg_reset)\.}
set east_region_pattern {^u_lane_align\.u_decoder_port\.}
if {$macro_arrangement eq "rows"} {
  set lane_strip_width 640.0
  set south_x {880.0 1320.0}
  set south_band 260.0
  set east_strip_width 220.0
} else {
  set lane_strip_width 560.0
  set south_x $centre_x
  set south_band 420.0
  set east_strip_width 66.0
}

# Scan
set core_chains 8

# Spare cells
# Spares stand in two tiers, each cluster with a tie cell whose low output
# ties every input and whose high output is left for a change. The early
# spare stage, after global placement, places the change tier and the
# spare flops with their clock gates and enable flops, since a flop placed
# later would be off the tree and out of the chains. The late spare stage,
# after the last repair that adds logic cells, covers the repaired cells
# with the base tier's gates: plain clusters with one gate of each kind
# within the reach, and lone buffers within the buffer reach. The ECO stage
# puts a lone spare beside each cell that routing or its own rounds added
# out of reach. The change tier puts what release 2.1's mappings needed,
# one more of each kind, beside each lane's wrap finder and beside the
# loop's rate and phase registers, so that every one of them lies within
# the net rule's reach of the targets.
# Reach is planned short by the margin, since a cluster's own size and
# legalization move its cells from its site.
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_flop_cell sky130_fd_sc_hd__sdfxtp_1
set spare_gates {
  inv   sky130_fd_sc_hd__inv_4
  buf   sky130_fd_sc_hd__buf_4
  nand2 sky130_fd_sc_hd__nand2_4
  nor2  sky130_fd_sc_hd__nor2_4
  and2  sky130_fd_sc_hd__and2_4
  or2   sky130_fd_sc_hd__or2_4
  mux2  sky130_fd_sc_hd__mux2_4
  a21oi sky130_fd_sc_hd__a21oi_4
  o21ai sky130_fd_sc_hd__o21ai_4
}
set spare_reach 150.0
set spare_buffer_reach 100.0
set spare_flop_reach 150.0
set spare_plan_margin 7.0
# Once placed, late spares go where the others still reach every cell
# within the reach less this margin, which is left for the cells that the
# slew repair after routing adds.
set spare_prune_margin 2.0
set spare_grid 20.0
set spare_regions {
  lane0    {capture0 lane0}
  lane1    {capture1 lane1}
  lane2    {capture2 lane2}
  lane3    {capture3 lane3}
  centre   centre
  decoder  east
  register south
  free     {}
}
set spare_lane_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}

# A lane clock's spare flop must stand this close to a register of its clock.
set spare_flop_among 30.0

# Spare clock gates
# Each gate clocks up to this many spare flops of one clock, within the
# span of the first of them. A gate's own clock pin draws power in
# function, so fewer, fuller gates draw less, but the tree builder gave a
# gate over 500 um four levels below it, 1.5 ns that no tap can make up.
# A drive-1 gate with no tree gave 171 ps of clock slew at tt over 100 um
# (run REC30, limit 150 ps), so such gates take drive 2.
set spare_clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set spare_flops_per_gate 6
set spare_gate_span 350.0
# A gate whose flops span less than this, in x plus y, gets no tree below.
set spare_gate_tree_span 100.0

# One enable flop holds shut the gates of its clock within this span, and
# repair buffers its net. Each enable flop draws about 4.5 uW of clock
# power at tt, and the enable net is constant in function, so one flop
# serves every gate of a clock across the block.
set spare_enable_span 4000.0

# Change tier
# Each group names a pattern on its registers' flat names and its spares.
# The targets are those registers and the gates that drive their data
# inputs. A register that drives a target's data input is left out.
# The net rule bounds the wire that a change may add from a driver of each
# drive strength, and a stronger driver counts as drive 2.
set spare_change_clock core_clk
set spare_net_rule {1 100.0 2 150.0}

# The targets are sized up to this drive, because a drive-1 output reaches
# too little wire for one cluster beside all of a group's targets
# (loop_doppler[29] and [22] stood 172 um apart in x - y).
set spare_change_drive 2
set spare_change_tier {
  lane0 {^lane\[0\]\.u_sync\.(tentative|stage1_extract)}
    {buf 13 mux2 9 nor2 6 nand2 5 or2 3 o21ai 3 inv 1 and2 1 a21oi 1 flop 3}
  lane1 {^lane\[1\]\.u_sync\.(tentative|stage1_extract)}
    {buf 13 mux2 9 nor2 6 nand2 5 or2 3 o21ai 3 inv 1 and2 1 a21oi 1 flop 3}
  lane2 {^lane\[2\]\.u_sync\.(tentative|stage1_extract)}
    {buf 13 mux2 9 nor2 6 nand2 5 or2 3 o21ai 3 inv 1 and2 1 a21oi 1 flop 3}
  lane3 {^lane\[3\]\.u_sync\.(tentative|stage1_extract)}
    {buf 13 mux2 9 nor2 6 nand2 5 or2 3 o21ai 3 inv 1 and2 1 a21oi 1 flop 3}
  loop {^u_timing_loop\.(loop_doppler\[(2[1-9]|3[01])\]|nco\[(2[89]|3[01])\])}
    {nand2 8 nor2 8 buf 4 inv 1 and2 1 or2 1 mux2 1 a21oi 1 o21ai 1}
}

# Placement
# The logic band has about three times the room that the cells need, and
# at a density of 0.55 the placer packed the loop, the register logic and
# the deskew control where they meet until global routing detoured round
# them.
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.40
# A net with more pins than this counts as wide: regions do not follow it,
# and a clock port that drives more has no tree yet.
set wide_net_pins 16
set path_count 40

# Control trees
# Nets with more loads than this get a tree of the control buffer, each
# buffer driving at most a group of loads from one bin of the placement,
# and fewer on the upper levels, whose wires are longer.
set control_net_pins 200
set control_buffer sky130_fd_sc_hd__buf_16
set control_group 40
set control_upper_group 8
set control_bin 120.0

# Pictures
set picture_resolution 2.0

# Corners and cells
# Repair times setup at the slow corner and hold at the fast one, in both
# modes. The SRAMs have a typical view only, which serves both corners with
# the derates of the constraints. Probe and low-power cells stay unused, and
# so does and2_0, whose npc layer breaks rule npc.2 beside some neighbours.
set fast_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# Clock tree
# The core clock enters at the southeast corner. A trunk of inverters placed
# here climbs the east channel of the south row to the middle of the logic
# band and runs west along it, and the tree builder adds a tree below each
# tap. Buffers ahead of the earliest taps bring the registers' mean arrival
# to a target.
set trunk_cell sky130_fd_sc_hd__clkinv_16
set tap_cell sky130_fd_sc_hd__clkbuf_16
set inverting_tap_cell sky130_fd_sc_hd__clkinv_16
set pad_cell sky130_fd_sc_hd__clkbuf_2
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set trunk_rise_x 2593.0
set trunk_deskew_x 1250.0
set trunk_west_x 400.0
set tap_east_x 2300.0
set tap_west_x 330.0
set clock_west_x 650.0
set centre_left_x 1140.0
set east_left_x 1870.0
set clock_ndr_spacing *2
set max_clock_skew 0.3

# Mean arrival of the registers
# Release 1.0's mean insertion of core_clk in sign-off is 3.564 ns at ss.
# Sign-off read 0.32 to 0.40 ns (0.36 on average) above the flow's own
# estimate after the tree, weighted by registers, on runs REL1-R, C3, C5,
# C6, I1 and I2, and the last pad overshoots by up to 0.02 ns, so the tree
# aimed at 3.19 ns in the flow's estimate. Release 3.0's layouts read 0.447
# to 0.469 ns above the estimate on C41's netlist (REC30, C41, LC3) and
# 0.502 to 0.535 ns on the netlist that counts the frame (C42, C42a), the
# trunk's routed delay varying most. Aimed at 3.05 ns, trial C42a landed
# 3 ps under release 1.0's mean after detailed routing.
set clock_mean_arrival 3.05
set max_tap_pads 60

# Root inverter
# Its size sets the arrival of every tap before the pads. clkinv_8 adds
# about 0.1 ns at ss over clkinv_16 (runs C3 and ROOT8), which spares pads,
# and its net stays under the slew limit in sign-off.
set trunk_root_cell sky130_fd_sc_hd__clkinv_8

# Clock slew at the registers
# Sign-off holds clock pins to 150 ps at the typical corner. On release
# 1.0 the worst pin's slew at tt was 0.709 of its placement estimate at ss,
# and sign-off's extraction reads 1.4% above the flow's, so the tree aims
# at 150 / 0.709 / 1.014 = 209 ps less 5% for another tree, 0.19 ns.
set max_clock_sink_slew 0.19
set clock_cluster_options {}

# Leaves of the port clocks
# Fewer leaves load the root less. At 24 registers a leaf (eight for a
# lane) the worst register clock slew at tt stayed at 117 ps in the tree
# step's estimate, against the 139 ps bound of make clock-slew.
set port_leaf_sinks 24
set port_leaf_cell sky130_fd_sc_hd__clkbuf_16

# Timing repair
# The slew limit is the constraints'. With wire values fitted to sign-off's
# extraction, extracted over estimated slew has a median of 0.99 and a 95th
# percentile of 1.35 on a placement. Repair keeps 10% of the slew and load
# limits in hand, and the slew ECO after routing, which times the extracted
# layout, mends the nets that routing takes over. Nets are not cut by length,
# since the slew limit already bounds what one driver sees. Drivers are sized
# against a target 18% under the limit, below the one at which repair plans
# buffers, so that a net that a larger cell can mend gets no buffer.
set max_slew 0.5
set slew_margin 10
set cap_margin 10
set sizing_margin 18
set max_wire_length 0
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

# Setup and hold margins
# Repair times the placement's estimates. On release 2.0's repaired
# placement, over each timer's 20 worst endpoints of every clock in both
# modes, sign-off's slack came out at most 0.408 ns under the estimate in
# setup at ss and 0.065 ns under in hold at ff (run COR30-P in
# runs/correlation-3.0.rst), so repair keeps those amounts in hand.
set setup_margin 0.41
set hold_margin 0.07

# Setup repair moves and options, and the share of paths with slack whose cells are
# downsized for power after it (0 for none)
set setup_repair_moves size,swap
set setup_repair_options {}
set power_recovery 0
set power_recovery_options {}

# Hold cells
# Hold repair pads with these delay cells alone. The scan inputs of the
# gated spare flops need about 0.75 ns at ss in shift, which took chains of
# clkbuf_1 before.
set hold_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd1_1}

# Sizing taken back after setup repair
# A cell that setup repair made larger returns to its old size where the
# worst setup slack through it exceeds this (0 for none). At 0.75 ns the
# repair of run AR2 afterwards resized 18 cells, and the few-cell repair
# closes what the returned cells take.
set recovery_slack 0.75

# Global routing
# The write channels of the deskew column carry two macro edges of pins
# each, and the row of routing cells along each write edge overflows under
# the usual adjustments. The lower layers keep a small reserve and the upper
# ones none, and detailed routing still ends clean.
set layer_adjustments {met1 0.05 met2 0.05 met3 0 met4 0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Extraction
# Routed stages extract with the kit's RC rules and the via resistances of
# its nominal technology LEF, in ohms a cut, as sign-off does.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Trial settings
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
