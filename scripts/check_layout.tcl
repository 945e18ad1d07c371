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
lassign $utilization_window low high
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
    {^(reg_|scan_|core_)} { set want south }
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
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] ", "] : "lanes west, decoder east, register, scan and core south"}]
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

# Check the memory columns
proc lane_index {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{(?:lane|bank|deskew)_?\[?([0-3])\]?} {\[([0-3])\]}} {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  return -1
}

# Find the edge that holds the pins of a port
proc port_edge {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set macro [$inst getBBox]
  return [expr {[$box yMin] + [$box yMax] > [$macro yMin] + [$macro yMax] ? "north" : "south"}]
}

set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
foreach master $sram_masters {
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend column [list [lane_index [$inst getName]] [um [[$inst getBBox] yMin]] $inst]
    }
  }
  set by_lane [lmap entry [lsort -integer -index 0 $column] {lindex $entry 0}]
  set by_height [lmap entry [lsort -real -decreasing -index 1 $column] {lindex $entry 0}]
  result "column_order $master" [expr {$by_lane eq "0 1 2 3" && $by_height eq "0 1 2 3"}] \
    "lanes from north to south: $by_height"

  set column [lmap entry [lsort -real -decreasing -index 1 $column] {lindex $entry 2}]
  set problems {}
  set edges {}
  set previous_bottom $core_top
  set previous_port ""
  foreach inst $column {
    set box [$inst getBBox]
    set top [um [$box yMax]]
    set bottom [um [$box yMin]]
    set channel [expr {$previous_bottom - $top}]
    if {$channel < $channel_min} {
      lappend problems [format "channel of %.2f um above %s" $channel [$inst getName]]
    }
    set residue [expr {fmod($top - $sram_top_offset + 0.001, $sram_top_grid)}]
    if {$residue > 0.01} {
      lappend problems [format "top edge %.3f um is off the %.1f um grid" $top $sram_top_grid]
    }
    set write [port_edge $inst din0\[0\]]
    set read [port_edge $inst dout1\[0\]]
    set upper_port [expr {$write eq "north" ? "write" : "read"}]
    set lower_port [expr {$write eq "north" ? "read" : "write"}]
    if {$previous_port ne "" && $previous_port ne $upper_port} {
      lappend problems "[$inst getName] faces a $previous_port edge with its $upper_port edge"
    }
    lappend edges "[$inst getOrient]"
    foreach gap [list [expr {[um [$box xMin]] - $core_left}] [expr {$core_right - [um [$box xMax]]}]] {
      if {$gap > 0.0 && $gap < $tap_free_row} {
        lappend problems [format "sliver of %.2f um beside %s" $gap [$inst getName]]
      }
    }
    set previous_bottom $bottom
    set previous_port $lower_port
  }
  set channel [expr {$previous_bottom - $core_bottom}]
  if {$channel < $channel_min} {
    lappend problems [format "channel of %.2f um at the south edge" $channel]
  }
  result "column_channels $master" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "orientations $edges, like ports face, channels at least $channel_min um"}]
}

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

proc data_source {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $iterm
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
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

proc first_stage {inst} {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  set from [$source getInst]
  if {[string match *conb* [[$from getMaster] getName]]} {
    return 1
  }
  return [expr {[is_flop $from] && [clock_port $from] ne [clock_port $inst]}]
}

set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[is_flop $inst] ? $inst : ""}
}] .]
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
  if {[first_stage [lindex $chain end]]} {
    lappend chain_problems "chain $index ends on the first stage [[lindex $chain end] getName]"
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
