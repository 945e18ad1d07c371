# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check_layout: reading $::env(CHECK_DEF)"

# Apply a deliberate fault for the check's own tests
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_layout: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_layout: pass $name: $detail"
  } else {
    incr failed
    puts "check_layout: FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Check the outline and utilization
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
result outline [expr {$aspect >= 1.3 && $aspect <= 1.5}] \
  [format "core %.2f x %.2f um, aspect %.2f" $width $height $aspect]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($width * $height)}]
lassign $placed_utilization_window low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, window %.0f%% to %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]

# Check the pin sides and layers
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return NULL
}

proc pin_side {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set wrong_side {}
set wrong_layer {}
set lane_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "NULL"} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set side [pin_side $box]
  switch -regexp -matchvar match -- $name {
    {^lane([0-3])_} { set want west; lappend lane_pins [list [lindex $match 1] [$box yMin] $name] }
    {^dec_} { set want east }
    {^(reg_|core_)} { set want south }
    {^scan_} { set want west }
    default { set want unknown }
  }
  if {$side ne $want} {
    lappend wrong_side "$name on $side"
  }
  if {[[$box getTechLayer] getName] ni {met2 met3}} {
    lappend wrong_layer "$name on [[$box getTechLayer] getName]"
  }
  if {$name in {core_clk core_rst_n} && [um [expr {[$die xMax] - [$box xMax]}]] > 150.0} {
    lappend wrong_side "$name [format %.0f [um [expr {[$die xMax] - [$box xMax]}]]] um from the southeast corner"
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] ", "] : "lanes and scan west, decoder east, register and core south"}]
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] ", "] : "every signal pin on met2 or met3"}]

# Check the lane pin order, lane 0 northmost and each lane together
set order [lsort -integer -decreasing -index 1 $lane_pins]
set lanes [lmap pin $order {lindex $pin 0}]
set ordered [expr {[llength $lanes] == 76 && $lanes eq [lsort -integer $lanes]}]
result lane_pin_order $ordered \
  [expr {$ordered ? "76 lane pins, lanes 0 to 3 from north to south" : "lane pins out of order from north: [lrange [lmap pin $order {lindex $pin 2}] 0 5] ..."}]

# Check the routing layers
lassign [split $signal_layers -] bottom top
lassign [split $clock_layers -] clock_bottom clock_top
set high_wires 0
set section ""
set definition [open $::env(CHECK_DEF)]
while {[gets $definition line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS|END) } $line -> keyword]} {
    set section $keyword
  } elseif {$section eq "NETS" && [regexp {\mmet5\M} $line]} {
    incr high_wires
  }
}
close $definition
set layers_ok [expr {$top eq "met4" && $clock_top ne "met5" && $high_wires == 0}]
result routing_layers $layers_ok \
  "signals on $signal_layers, clocks on $clock_layers, $high_wires signal wire segments on met5"

# Check the memories
proc lane_index {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{(?:lane|bank|deskew)_?\[?([0-3])\]?} {\[([0-3])\]}} {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  return -1
}

set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {0.5 * ($core_bottom + $core_top)}]
set memories [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] .]

# Find the placed edge that holds a pin
proc placed_edge {inst box} {
  set macro [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax])}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax])}]
  set distances [dict create W [expr {$x - [$macro xMin]}] E [expr {[$macro xMax] - $x}] \
    S [expr {$y - [$macro yMin]}] N [expr {[$macro yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Count the used signal pins on each placed edge
# A pin whose net reaches nothing else needs no track.
proc used_pins {inst} {
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict incr counts [placed_edge $inst [$iterm getBBox]]
  }
  return $counts
}

# Check the order of the memories and the edges that face the logic
# In rows the north row holds lanes 0 and 1 and the south row lanes 2 and 3,
# each kind in lane order from the west, with every read edge towards the
# logic band. In columns each kind runs in lane order from the north, and
# like edges face each other.
set problems {}
set orients {}
foreach inst $memories {
  set lane [lane_index [$inst getName]]
  set box [$inst getBBox]
  set read [placed_edge $inst [[$inst findITerm dout1\[0\]] getBBox]]
  set write [placed_edge $inst [[$inst findITerm din0\[0\]] getBBox]]
  lappend orients [$inst getOrient]
  if {$macro_arrangement eq "rows"} {
    set north [expr {[um [$box yMin]] > $core_middle}]
    if {$north != ($lane < 2)} {
      lappend problems "lane $lane's [[$inst getMaster] getName] in the [expr {$north ? "north" : "south"}] row"
    }
    if {$read ne ($north ? "S" : "N") || $write ne ($north ? "N" : "S")} {
      lappend problems "[$inst getName] reads on $read and writes on $write"
    }
    foreach other $memories {
      if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && [lane_index [$other getName]] == $lane + 1 && $lane % 2 == 0
          && [[$other getBBox] xMin] < [$box xMin]} {
        lappend problems "lane [expr {$lane + 1}] west of lane $lane in [[$inst getMaster] getName]"
      }
    }
  } else {
    set row [expr {$lane % 2}]
    if {$read ne ($row ? "S" : "N")} {
      lappend problems "[$inst getName] reads on $read"
    }
    foreach other $memories {
      if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && [lane_index [$other getName]] == $lane + 1
          && [[$other getBBox] yMin] > [$box yMin]} {
        lappend problems "lane [expr {$lane + 1}] north of lane $lane in [[$inst getMaster] getName]"
      }
    }
  }
  set top [um [$box yMax]]
  set residue [expr {fmod($top - $sram_top_offset + 0.001, $sram_top_grid)}]
  if {$residue > 0.01} {
    lappend problems [format "top edge of %s at %.3f um is off the %.1f um grid" [$inst getName] $top $sram_top_grid]
  }
}
result memory_order [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] ", "] : "$macro_arrangement in lane order, orientations [lsort -unique $orients], read edges towards the logic"}]

# Find what an edge of a memory faces
# The answer is the gap to the nearest memory or core edge across from it,
# and that memory, if any.
proc facing {inst edge} {
  global memories core_left core_right core_bottom core_top
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
  switch $edge {
    N { set gap [expr {$core_top - $top}] }
    S { set gap [expr {$bottom - $core_bottom}] }
    E { set gap [expr {$core_right - $right}] }
    W { set gap [expr {$left - $core_left}] }
  }
  set across NULL
  foreach other $memories {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    lassign [list [um [$other_box xMin]] [um [$other_box yMin]] [um [$other_box xMax]] [um [$other_box yMax]]] other_left other_bottom other_right other_top
    if {$edge in {N S}} {
      if {$other_right <= $left || $other_left >= $right} {
        continue
      }
      set distance [expr {$edge eq "N" ? $other_bottom - $top : $bottom - $other_top}]
    } else {
      if {$other_top <= $bottom || $other_bottom >= $top} {
        continue
      }
      set distance [expr {$edge eq "E" ? $other_left - $right : $left - $other_right}]
    }
    if {$distance >= 0.0 && $distance < $gap} {
      set gap $distance
      set across $other
    }
  }
  return [list $gap $across]
}

proc opposite {edge} {
  return [string map {N S S N E W W E} $edge]
}

# Width that a channel needs for a number of tracks
proc channel_need {tracks pitches} {
  global macro_halo channel_track_share
  set density 0.0
  foreach pitch $pitches {
    set density [expr {$density + 1.0 / $pitch}]
  }
  expr {2.0 * $macro_halo + $tracks / ($channel_track_share * $density)}
}

# Half the pins of an edge that faces the core edge leave through the side channels
proc outward_half {inst counts} {
  set half 0
  foreach edge {N S} {
    lassign [facing $inst $edge] gap across
    if {$across eq "NULL"} {
      incr half [expr {int(ceil([dict get $counts $edge] / 2.0))}]
    }
  }
  return $half
}

# Check each channel against the rule
# Every memory edge with used pins needs a channel to the next memory or the
# core edge that carries half the pins of both facing edges, and a side
# channel also carries what leaves the outward edges beside it and the block
# pins that enter it.
set short {}
set judged 0
set counts [dict create]
foreach inst $memories {
  dict set counts $inst [used_pins $inst]
}
foreach inst $memories {
  dict for {edge pins} [dict get $counts $inst] {
    if {$pins == 0} {
      continue
    }
    lassign [facing $inst $edge] gap across
    set tracks $pins
    if {$across ne "NULL"} {
      incr tracks [dict get $counts $across [opposite $edge]]
    }
    if {$edge in {N S}} {
      set tracks [expr {int(ceil($tracks / 2.0))}]
      set pitches $horizontal_track_pitches
    } else {
      incr tracks [outward_half $inst [dict get $counts $inst]]
      if {$across ne "NULL"} {
        incr tracks [outward_half $across [dict get $counts $across]]
      }
      set box [$inst getBBox]
      set left [expr {$edge eq "E" ? [um [$box xMax]] : [um [$box xMax]] - $gap - [um [$box getDX]]}]
      set right [expr {$left + $gap}]
      foreach bterm [$block getBTerms] {
        set pin [pin_box $bterm]
        if {$pin ne "NULL" && [pin_side $pin] in {north south} && [um [$pin xMin]] >= $left && [um [$pin xMax]] <= $right} {
          incr tracks
        }
      }
      set pitches $vertical_track_pitches
    }
    set need [channel_need $tracks $pitches]
    incr judged
    if {$gap + 0.005 < $need} {
      lappend short [format "%s %s: %.2f um for %d tracks, needs %.2f um" [$inst getName] $edge $gap $tracks $need]
    }
    if {$gap > 0.0 && $gap < $tap_free_row + $macro_halo && $across eq "NULL"} {
      lappend short [format "%s %s: sliver of %.2f um at the core edge" [$inst getName] $edge $gap]
    }
  }
}
result channels [expr {[llength $short] == 0 && $judged > 0}] \
  [expr {[llength $short] ? [join [lrange $short 0 4] "; "] : "$judged memory edges with pins, each with a channel that meets the rule"}]

# Check the keep-outs round the macros
set halo [ord::microns_to_dbu $macro_halo]
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] .]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set blockages [llength [lsearch -all -inline [lmap blockage [$block getBlockages] {$blockage isSoft}] 0]]
result keep_outs [expr {[llength $intruders] == 0 && $blockages >= [llength $macros]}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4], $blockages hard blockages for [llength $macros] macros"

# Trace the scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set result [concat $result [sinks [$output getNet]]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}

proc ports_reached {net} {
  set result [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set result [concat $result [ports_reached [$output getNet]]]
        }
      }
    }
  }
  return $result
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      set input [[$source getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return none
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[is_flop $inst] ? $inst : ""}
}] .]

# Read the synchronizer first stages of the RTL
# The list comes from the elaborated RTL, not from the netlist, so that a
# fault in the stitcher's own rule for finding first stages shows up here.
set sync_list [expr {[info exists ::env(CHECK_SYNC_LIST)] ? $::env(CHECK_SYNC_LIST) : "build/sync-list/first_stages.txt"}]
set listed {}
set expected_stages 0
if {[file readable $sync_list]} {
  set channel [open $sync_list]
  while {[gets $channel line] >= 0} {
    if {[regexp {^# expect ([0-9]+)$} $line -> count]} {
      set expected_stages $count
    } elseif {$line ne "" && ![string match "#*" $line]} {
      lappend listed $line
    }
  }
  close $channel
}
puts "check_layout: reading [llength $listed] first stages from $sync_list"

# Find each listed name among the flops
# Synthesis escapes the brackets of a flat name and appends the register's
# cell type, as in lane\[2\].u_capture.u_drop_sync.stage1\[0\]$_DFF_P_.
set rtl_names [dict create]
foreach inst $flops {
  dict lappend rtl_names [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] $inst
}
set first_stages [dict create]
set lost {}
foreach name $listed {
  set matches [expr {[dict exists $rtl_names $name] ? [dict get $rtl_names $name] : {}}]
  if {[llength $matches] == 1} {
    dict set first_stages [lindex $matches 0] $name
  } else {
    lappend lost "$name ([llength $matches] flops)"
  }
}
set list_problems {}
if {![file readable $sync_list]} {
  lappend list_problems "no list at $sync_list"
} elseif {[llength $listed] == 0 || [llength $listed] != $expected_stages} {
  lappend list_problems "[llength $listed] first stages in $sync_list, $expected_stages expected"
}
if {[llength $lost] > 0} {
  lappend list_problems "the layout lacks [llength $lost]: [join [lrange $lost 0 4] ", "]"
}
result sync_list [expr {[llength $list_problems] == 0}] \
  [expr {[llength $list_problems] ? [join $list_problems ", "] : "[llength $listed] first stages of the RTL, each one flop of the layout"}]

# Follow each chain from scan_in to scan_out
set plain [llength [lsearch -all -inline -not -regexp [lmap inst $flops {[$inst getMaster] getName}] {__s}]]
set chained [dict create]
set clocks {}
set chain_problems {}
for {set index 0} {$index < 13} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set chain {}
  while {$net ne "NULL"} {
    if {"scan_out\[$index\]" in [ports_reached $net]} {
      break
    }
    set next [lsearch -all -inline -regexp [lmap iterm [sinks $net] {
      expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : ""}
    }] .]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $index breaks after [llength $chain] flops"
      set chain {}
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained $inst]} {
      lappend chain_problems "chain $index loops at [$inst getName]"
      break
    }
    dict set chained $inst $index
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $chain] == 0} {
    lappend clocks none
    continue
  }
  set chain_clocks [lsort -unique [lmap inst $chain {clock_port $inst}]]
  if {[llength $chain_clocks] != 1} {
    lappend chain_problems "chain $index mixes $chain_clocks"
  }
  lappend clocks [lindex $chain_clocks 0]
  if {[dict exists $first_stages [lindex $chain end]]} {
    lappend chain_problems "chain $index ends on the first stage [dict get $first_stages [lindex $chain end]]"
  }
}
set expected [list core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk]
if {$clocks ne $expected} {
  lappend chain_problems "chain clocks are $clocks"
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained > 0 || $plain > 0} {
  lappend chain_problems "$unchained flops outside the chains, $plain without scan"
}
result scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] ", "] : "13 chains hold all [llength $flops] flops, one clock each"}]

set enable_loads [llength [lsearch -all -inline [lmap iterm [sinks [[$block findBTerm scan_en] getNet]] {[$iterm getMTerm] getName}] SCE]]
set scan_flops [expr {[llength $flops] - $plain}]
result scan_enable [expr {$enable_loads >= $scan_flops}] "scan_en reaches $enable_loads SCE pins for $scan_flops scan flops"

puts "check_layout: $passed passed, $failed failed"
exit [expr {$failed > 0}]
