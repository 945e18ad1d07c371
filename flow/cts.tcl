# Clock tree

source [file join [file dirname [info script]] stage.tcl]
open_stage 8_detail_place
read_corners
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Add a buffer or inverter ahead of some loads
# The cell takes the loads' net as its input and drives them on a new net.
# The net's name differs from the cell's, since a parasitics file that maps
# both to one name loses the net's wires in other readers.
proc add_buffer {name master x y loads {net_name ""}} {
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set core [[block] getCoreArea]
  set input [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set left [expr {[$core xMin] + $site_width * round(([micron $x] - [$core xMin]) / double($site_width))}]
  set bottom [expr {[$core yMin] + $row_height * round(([micron $y] - [$core yMin]) / double($row_height))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  if {$net_name eq ""} {
    set net_name [regsub {^clk_} $name clknet_]
  }
  set output [odb::dbNet_create [block] $net_name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [output_of $inst] connect $output
  [$inst findITerm A] connect $input
  return $inst
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc centroid {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + [um $x]}]
    set ys [expr {$ys + [um $y]}]
  }
  list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
}

# Drop the placement regions
# They served global placement. The legalizer keeps each region for its own
# group, so the tree's and the repairs' buffers would be pushed out to the
# region edges, far from their loads.
foreach group [[block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Take the memories off the core clock
# The tree builder would clock them on a tree of their own, apart from the
# registers, so their pins join the register tree once it stands. A memory
# pin behind a clock gate joins it through its gate, whose clock input is
# taken off instead.
set sram_pins {}
set sram_gates [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      set sink $iterm
      foreach driver [[$iterm getNet] getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && [string match *sdlclkp* [[$gate getMaster] getName]]} {
          set sink [$gate findITerm CLK]
          dict set sram_gates [$gate getName] $iterm
        }
      }
      lappend sram_pins [list $sink $iterm]
      $sink disconnect
    }
  }
}
progress "took [llength $sram_pins] memory clock pins off core_clk, [dict size $sram_gates] through gates"

# Find the line of the trunk
# It runs west along the middle of the logic band.
set channel_y [expr {0.5 * ($band_bottom + $band_top)}]

# Sort the core clock's sinks into tap groups
# West of the lane regions' edge they go by lane, lane 0 north, and the rest
# by half of the band. The clock gates of each lane get a tap of their own
# too, so that the gate and the tree behind it start as early as the lane's
# own tree. The read registers beside the deskew memories join the centre
# taps, since taps of their own hung long stubs on the trunk.
# The spare clock gates with a tree below get a tap for each side of the
# trunk, for the same reason. Hung on a tap's first buffers, a gate and its
# tree took a level more than the registers beside it and clocked its flops
# at up to 4.165 ns at ss (run C37), and long stubs to such gates on a tap's
# own net took its slew over the limit (C36).
proc sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}

proc treed_spare_gate {inst} {
  expr {[string match spare_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL" &&
    [sink_span [[$inst findITerm GCLK] getNet]] > $::spare_gate_tree_span}
}

set band [expr {($band_top - $band_bottom) / 4.0}]
set groups [dict create]
foreach iterm [[[[block] findBTerm core_clk] getNet] getITerms] {
  set box [$iterm getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set lane [expr {max(0, min(3, int(($band_top - $y) / $band)))}]
  set half [expr {$y >= $channel_y ? "north" : "south"}]
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
    dict lappend groups gates$lane $iterm
  } elseif {[treed_spare_gate [$iterm getInst]]} {
    dict lappend groups spare_[expr {$x >= $east_left_x ? "east" : $x >= $clock_west_x ? "centre" : "west"}] $iterm
  } elseif {$x >= $east_left_x} {
    dict lappend groups east $iterm
  } elseif {$x >= $centre_left_x} {
    dict lappend groups centre_$half $iterm
  } elseif {$x >= $clock_west_x} {
    dict lappend groups centre_$half $iterm
  } else {
    dict lappend groups west$lane $iterm
  }
}

# Put a tap at the middle of each group
# The centre and column taps hang after an odd number of trunk inverters, so
# they are inverters too. So is the west spare tap, which hangs from the
# deskew inverter, one ahead of the west taps, since hung with them its
# flops came 0.1 ns after the latest register in a placement estimate
# (run CT5).
set taps [dict create]
dict for {group sinks} $groups {
  lassign [centroid $sinks] x y
  set master $tap_cell
  switch -glob $group {
    east { set x $tap_east_x }
    west* { set x $tap_west_x }
    centre* - spare_centre - spare_west { set master $inverting_tap_cell }
  }
  dict set taps $group [add_buffer clk_tap_$group $master $x $y $sinks]
  progress [format "tap %s at %.0f %.0f drives %d sinks" $group $x $y [llength $sinks]]
}

# Build the trunk
# It climbs from the pin up the east channel of the south row to the middle
# of the logic band and runs west along it, so that no branch doubles back.
# Its cells are inverters, which are faster than buffers at the slow corner.
proc tap_inputs {args} {
  set groups [lsort [concat {*}[lmap pattern $args {dict keys $::taps $pattern}]]]
  lmap group $groups {[dict get $::taps $group] findITerm A}
}
set west [add_buffer clk_trunk_west $trunk_cell $trunk_west_x $channel_y [tap_inputs {[wg]*}]]
set deskew [add_buffer clk_trunk_deskew $trunk_cell $trunk_deskew_x $channel_y \
  [list [$west findITerm A] {*}[tap_inputs centre* spare_centre spare_west]]]
set rise [add_buffer clk_trunk_rise $trunk_cell $trunk_rise_x $channel_y \
  [list [$deskew findITerm A] {*}[tap_inputs east spare_east]]]
set pin_box [[[block] findBTerm core_clk] getBBox]
set core [[block] getCoreArea]
set root [add_buffer clk_trunk_root $trunk_root_cell [um [$pin_box xMin]] [expr {[um [$core yMin]] + 5.0}] \
  [list [$rise findITerm A]]]
set trunk [list $root $rise $deskew $west]
global_connect
progress "trunk of [llength $trunk] inverters along y [format %.1f $channel_y]"

# Give the trunk a spaced rule
# A wider trunk would add more load than it saves in resistance.
create_ndr -name clock_trunk -spacing $clock_ndr_spacing
foreach inst $trunk {
  assign_ndr -ndr clock_trunk -net [[[output_of $inst] getNet] getName]
}
assign_ndr -ndr clock_trunk -net core_clk

# Put a buffer at each of the other clock pins
# The port's own driver would otherwise reach the root of the tree over a
# long wire.
set roots {}
foreach port {lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  set net [[[block] findBTerm $port] getNet]
  set box [[[block] findBTerm $port] getBBox]
  set root [add_buffer clk_root_$port $tap_cell [um [$box xMin]] [um [$box yMin]] [$net getITerms]]
  lappend roots [[[output_of $root] getNet] getName]
}

# Build the trees below the taps and the gates
# The clock gates are sized up, since each drives the root of its own tree.
set tree_nets {}
dict for {group tap} $taps {
  if {![string match gates* $group]} {
    lappend tree_nets [[[output_of $tap] getNet] getName]
  }
}
# Collect the registers behind each gate of a gate or spare tap
proc measure_behind {inst} {
  set net [[$inst findITerm GCLK] getNet]
  foreach group [concat [dict keys $::groups gates*] [dict keys $::groups spare_*]] {
    if {[lsearch -exact [dict get $::groups $group] [$inst findITerm CLK]] >= 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend ::gated $group $iterm
        }
      }
    }
  }
}

# A spare clock gate whose flops stand close to it drives them directly at
# its own size, since a tree would only make them later. One with a tree
# below takes the size of the other clock gates, which drive the roots of
# their trees. They are kept from later repairs once the trees stand.
# A lane or register clock gate without a tree leaves its clock for the
# tree builder's run and joins the root net after it. One more sink gave a
# lane tree a second level, 0.17 ns later at ss.
set gated {}
set spare_clock_gates {}
set untreed 0
set held_gates {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend spare_clock_gates $inst
    set net [[$inst findITerm GCLK] getNet]
    if {[treed_spare_gate $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
      lappend tree_nets [$net getName]
      measure_behind $inst
    } else {
      $inst swapMaster [[ord::get_db] findMaster $spare_clock_gate_cell]
      incr untreed
      set clock_net [[$inst findITerm CLK] getNet]
      if {[string match clknet_root_* [$clock_net getName]]} {
        lappend held_gates [list [$inst findITerm CLK] $clock_net]
        [$inst findITerm CLK] disconnect
      }
    }
    continue
  }
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![dict exists $sram_gates [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    set net [[$inst findITerm GCLK] getNet]
    lappend tree_nets [$net getName]
    measure_behind $inst
  }
}

# Give each port clock its leaves
# The root at the pin drives every leaf of its clock over the wire between
# them, so each leaf adds its pin and branch to the load of all, about
# 20 ps at ss. The tree builder chose 9 to 11 leaves for the same 189 lane
# registers from one placement to the next, and lane 2 came 55 ps over
# release 1.0's mean insertion with 11 (run C41). The leaves are placed
# here instead, port_leaf_sinks registers to each: the registers are cut
# across the longer side of their spread, in proportion to the leaves that
# each side gets, and a leaf stands at the middle of each group.
proc split_sinks {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm [um $x] [um $y]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -real -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]
}

foreach root_net $roots {
  set sinks [lsearch -all -inline -not -exact [[[block] findNet $root_net] getITerms] \
    [output_of_net [[block] findNet $root_net]]]
  set count [expr {int(ceil([llength $sinks] / double($port_leaf_sinks)))}]
  set index 0
  foreach group [split_sinks $sinks $count] {
    lassign [centroid $group] x y
    add_buffer clkbuf_leaf_${index}_$root_net $port_leaf_cell $x $y $group clknet_leaf_${index}_$root_net
    incr index
  }
  progress "[llength $sinks] sinks of $root_net on $count leaves"
}

clock_tree_synthesis -clk_nets $tree_nets -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $max_clock_skew -max_sink_slew $max_clock_sink_slew {*}$clock_cluster_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
progress "trees built on [llength $tree_nets] nets, [llength $spare_clock_gates] of them behind spare clock gates"
foreach item $held_gates {
  lassign $item clock_pin clock_net
  $clock_pin connect $clock_net
}

estimate_parasitics -placement
progress "[llength $spare_clock_gates] spare clock gates, $untreed of them with no tree below and left on their leaves"

# Measure each gate and spare tap by the registers behind its gates
set measured [dict merge $groups $gated]

# Hang the memories on the register tree
# Each clock pin gets a buffer of its own, a copy of the nearest leaf buffer
# of the core clock, fed from that buffer's input net. A gated pin's gate
# takes the place of that buffer beside the pin.
set leaves {}
foreach net [[block] getNets] {
  if {![string match clknet_leaf_*_clknet_tap_* [$net getName]] || [string match *_clknet_tap_spare_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [$iterm getInst]
    }
  }
}
foreach pair $sram_pins {
  lassign $pair sink iterm
  set box [$iterm getBBox]
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set length [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$length < $distance} {
      set distance $length
      set nearest $leaf
    }
  }
  set macro [[$iterm getInst] getBBox]
  set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ?
    [$macro yMin] - [[$nearest getMaster] getHeight] : [$macro yMax]}]
  if {$sink ne $iterm} {
    set gate [$sink getInst]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    $gate setLocation [$box xMin] $y
    $gate setPlacementStatus PLACED
    $sink connect [[$nearest findITerm A] getNet]
    set_dont_touch [$gate getName]
    set name [$gate getName]
  } else {
    set name clk_[string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    $iterm connect [[$nearest findITerm A] getNet]
    add_buffer $name [[$nearest getMaster] getName] [um [$box xMin]] [um $y] [list $iterm]
  }
  progress [format "%s/%s by %s from %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$nearest getName] [um $distance]]
}
global_connect

# Legalize the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Mean clock arrival of a sample of sinks
proc mean_arrival {iterms corner} {
  set total 0.0
  set count 0
  set step [expr {max(1, [llength $iterms] / 40)}]
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set iterm [lindex $iterms $index]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      set total [expr {$total + 0.5 * ($early + $late)}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Balance the taps
# Integration balanced the chip against release 1.0's mean arrival, so
# buffers go ahead of the earliest tap, one at a time, until the mean
# arrival of the registers reaches the target. The earliest tap is always
# the one padded, which also evens the taps out.
proc weighted_arrival {arrivals} {
  set total 0.0
  set count 0
  dict for {group arrival} $arrivals {
    set sinks [llength [dict get $::measured $group]]
    set total [expr {$total + $sinks * $arrival}]
    incr count $sinks
  }
  expr {$total / $count}
}

for {set round 0} {$round < $max_tap_pads} {incr round} {
  set arrivals [dict create]
  dict for {group sinks} $measured {
    dict set arrivals $group [mean_arrival $sinks ss]
  }
  set mean [weighted_arrival $arrivals]
  set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  progress [format "round %d mean arrival %.3f ns, earliest tap %s %.3f ns" $round $mean $earliest \
              [dict get $arrivals $earliest]]
  if {$mean >= $clock_mean_arrival} {
    break
  }
  set tap [dict get $taps $earliest]
  lassign [$tap getLocation] x y
  add_buffer clk_pad_${earliest}_$round $pad_cell [um $x] [um $y] [list [$tap findITerm A]]
  global_connect
  estimate_parasitics -placement
}
dict for {group arrival} $arrivals {
  progress [format "tap %s mean arrival %.3f ns before legalizing" $group $arrival]
}

# Keep the cells placed here as built
foreach inst [[block] getInsts] {
  if {[string match clk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Keep the spare clock gates as built
foreach inst $spare_clock_gates {
  $inst setDoNotTouch 1
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
save_stage 9_cts

# Report the trees
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.txt
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3 > $report_dir/clock_latency_$corner.txt
  report_clock_skew -scenes $corner -digits 3 > $report_dir/clock_skew_$corner.txt
  puts [exec cat $report_dir/clock_latency_$corner.txt]
}
dict for {group sinks} $measured {
  progress [format "tap %s mean arrival %.3f ns at ss, %.3f ns at ff" $group [mean_arrival $sinks ss] \
    [mean_arrival $sinks ff]]
}
