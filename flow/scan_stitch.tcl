# Scan stitch by location

source [file join [file dirname [info script]] stage.tcl]
open_stage 6_spare_cells

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Look through the buffers and inverters that placement has added
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} [[$inst getMaster] getName]]
}

# A reset synchronizer's scan multiplexer passes its A0 input in function
proc data_source {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {u_(sync_)?reset_mux$} [$inst getName]]} {
      set net [[$inst findITerm A0] getNet]
    } else {
      return $iterm
    }
  }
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

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no clock port behind net [$net getName]"
}

proc flop_clock {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [clock_port [$iterm getNet]] [expr {$pin eq "CLK_N"}]]
    }
  }
  error "[$inst getName] has no clock pin"
}

# Sort the scan flops by clock
set flops {}
set domain [dict create]
set falling [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
    lassign [flop_clock $inst] clock negative
    dict set domain $inst $clock
    dict set falling $inst $negative
  }
}

# Find the synchronizer first stages
# A first stage takes its D from a flop of another clock, through buffers
# and a reset synchronizer's scan multiplexer, or is the constant-fed head
# of a reset synchronizer. A spare flop has a tied D too, but its Q drives
# nothing until an ECO uses it, so it is no head. It is kept in one piece
# with the
# stages behind it, so that in the chain each stage's output goes only to the
# next stage and no chain begins or ends on a first stage.
proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

set first_stages {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  set source [expr {$data eq "NULL" ? "NULL" : [data_source $data]}]
  if {$source eq "NULL"} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[dict exists $domain $source_inst] && [dict get $domain $source_inst] ne [dict get $domain $inst]} {
    lappend first_stages $inst
  } elseif {[string match *conb* $source_master] && [q_net $inst] ne "NULL"} {
    lappend first_stages $inst
  }
}
set first_stage_set [dict create]
foreach inst $first_stages {
  dict set first_stage_set $inst 1
}

proc next_stage {inst} {
  global domain
  set net [q_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads [lsearch -all -inline -not -regexp [lmap iterm [sinks $net] {
    list [[$iterm getMTerm] getName] [$iterm getInst]
  }] {^SC}]
  if {[llength $loads] != 1} {
    return NULL
  }
  lassign [lindex $loads 0] pin load
  if {$pin ne "D" || ![dict exists $domain $load] || [dict get $domain $load] ne [dict get $domain $inst]} {
    return NULL
  }
  return $load
}

# Group flops into units that stay together
set taken [dict create]
set units [dict create]
foreach inst $first_stages {
  set unit [list $inst]
  dict set taken $inst 1
  set next [next_stage $inst]
  while {$next ne "NULL" && ![dict exists $taken $next] && [llength $unit] < 4} {
    lappend unit $next
    dict set taken $next 1
    set next [next_stage $next]
  }
  dict lappend units [dict get $domain $inst] $unit
}
foreach inst $flops {
  if {![dict exists $taken $inst]} {
    dict lappend units [dict get $domain $inst] [list $inst]
  }
}
progress "[llength $flops] scan flops, [llength $first_stages] synchronizer first stages"

proc x_of {unit} {
  return [[[lindex $unit 0] getBBox] xMin]
}

proc y_of {unit} {
  return [[[lindex $unit 0] getBBox] yMin]
}

proc keyed {units key} {
  return [lmap unit $units {list [$key $unit] $unit}]
}

proc is_plain {unit} {
  global first_stage_set
  return [expr {[llength $unit] == 1 && ![dict exists $first_stage_set [lindex $unit 0]]}]
}

# Order a chain north along its west half and back south along its east
# half, so that both ends lie near the scan pins on the south edge.
proc order_units {units} {
  global falling first_stage_set
  set sorted [lmap pair [lsort -integer -index 0 [keyed $units x_of]] {lindex $pair 1}]
  set middle [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$middle - 1}]]
  set east [lrange $sorted $middle end]
  set order [concat \
    [lmap pair [lsort -integer -index 0 [keyed $west y_of]] {lindex $pair 1}] \
    [lmap pair [lsort -integer -decreasing -index 0 [keyed $east y_of]] {lindex $pair 1}]]
  # Lead with falling-edge flops, so that no bit is lost where the edges meet
  set leading {}
  set trailing {}
  foreach unit $order {
    if {[dict get $falling [lindex $unit 0]]} {
      lappend leading $unit
    } else {
      lappend trailing $unit
    }
  }
  set order [concat $leading $trailing]
  # Start and end on plain flops
  if {[dict exists $first_stage_set [lindex $order 0 0]]} {
    set pick [lindex [lsearch -all [lmap unit $order {is_plain $unit}] 1] 0]
    set order [linsert [lreplace $order $pick $pick] 0 [lindex $order $pick]]
  }
  if {[dict exists $first_stage_set [lindex $order end end]]} {
    set pick [lindex [lsearch -all [lmap unit $order {is_plain $unit}] 1] end]
    set order [linsert [lreplace $order $pick $pick] end [lindex $order $pick]]
  }
  if {[dict exists $first_stage_set [lindex $order 0 0]] || [dict exists $first_stage_set [lindex $order end end]]} {
    error "a chain has no plain flop to begin or end on"
  }
  return [concat {*}$order]
}

# Split the core clock into vertical strips of equal flop count
set chains {}
set core_units [lmap pair [lsort -integer -index 0 [keyed [dict get $units core_clk] x_of]] {lindex $pair 1}]
set total [llength [concat {*}$core_units]]
set strip {}
set count 0
foreach unit $core_units {
  lappend strip $unit
  incr count [llength $unit]
  if {$count >= ([llength $chains] + 1) * $total / double($core_chains) && [llength $chains] < $core_chains - 1} {
    lappend chains [list core_clk $strip]
    set strip {}
  }
}
lappend chains [list core_clk $strip]
foreach clock {lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  lappend chains [list $clock [dict get $units $clock]]
}
if {[llength $chains] != 13 || [dict size $units] != 6} {
  error "expected 8 core chains and 5 other clocks, found [llength $chains] chains on [dict keys $units]"
}

# Connect each chain from scan_in to scan_out
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie and its buffers once nothing reads them
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set source [driver $net]
  odb::dbNet_destroy $net
  if {$source eq "NULL"} {
    return
  }
  set inst [$source getInst]
  if {[is_buffer $inst]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_dead $input
  } elseif {[string match *conb* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

set report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock chain_units
  set order [order_units $chain_units]
  set previous [[[block] findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  # Replace the tie on the scan output by the chain's last flop
  set port [[block] findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead $tie_net
  puts $report [format "%2d %-10s %5d %s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  progress [format "chain %d on %s: %d flops" $index $clock [llength $order]]
  incr index
}
close $report

save_stage 7_scan_stitch
