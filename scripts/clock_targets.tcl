# Clock insertion and skew

set check_name clock_targets

# Read the reference figures
# Each clock's mean insertion and each port group's mean arrival must stay
# within 50 ps of release 1.0's, against which the chip was balanced. A
# session that records figures for a new reference compares nothing.
set record_file [expr {[info exists ::env(CLOCK_RECORD)] ? $::env(CLOCK_RECORD) : ""}]
set reference_file [expr {[info exists ::env(CLOCK_REFERENCE)] ? $::env(CLOCK_REFERENCE) : ""}]
set reference_tolerance 0.050
set reference {}
set reference_fault ""
if {$record_file ne ""} {
  set reference_file ""
} elseif {$reference_file eq "" || ![file exists $reference_file]} {
  set reference_fault "reference '$reference_file' is missing"
} else {
  set input [open $reference_file]
  set number 0
  foreach line [split [read $input] "\n"] {
    incr number
    if {$line eq "" || [string match #* $line] || [string match corner,* $line]} {
      continue
    }
    set fields [split $line ,]
    lassign $fields row_corner figure name clock mean
    if {[llength $fields] != 7 || $figure ni {insertion arrival} || ![string is double -strict $mean]} {
      set reference_fault "line $number of $reference_file unread: $line"
      break
    }
    dict set reference $row_corner $figure $name [lrange $fields 3 end]
  }
  close $input
}

source [file join [file dirname [info script]] timing_session.tcl]

# Limits by clock
# Insertion and skew in ns. The lanes are held to their design target of
# 1.5 ns, half the specification's limit, because lane inputs are timed from
# the clock edge at the pin. The register clock has no target and is only
# reported.
set limits {
  core_clk  {4.0 0.7}
  lane0_clk {1.5 0.5}
  lane1_clk {1.5 0.5}
  lane2_clk {1.5 0.5}
  lane3_clk {1.5 0.5}
  reg_clk   {}
}

# Port groups by the clock that their budgets count from
# The lane words count from the lane clock's pin in the functional mode and
# from its mean arrival in shift.
set port_groups {
  {lane0 inputs} lane0_clk {lane0_data[*] lane0_valid}
  {lane1 inputs} lane1_clk {lane1_data[*] lane1_valid}
  {lane2 inputs} lane2_clk {lane2_data[*] lane2_valid}
  {lane3 inputs} lane3_clk {lane3_data[*] lane3_valid}
  {decoder inputs} core_clk {dec_ready}
  {decoder outputs} core_clk {dec_valid dec_data[*] dec_keep[*] dec_marker}
  {register inputs} reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*]}
  {register outputs} reg_clk {reg_ack reg_rdata[*]}
  {scan chains 0-7} core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  {scan chain 8} lane0_clk {scan_in[8] scan_out[8]}
  {scan chain 9} lane1_clk {scan_in[9] scan_out[9]}
  {scan chain 10} lane2_clk {scan_in[10] scan_out[10]}
  {scan chain 11} lane3_clk {scan_in[11] scan_out[11]}
  {scan chain 12} reg_clk {scan_in[12] scan_out[12]}
  {scan controls} core_clk {scan_en scan_mode}
}

# Sort the clock pins
# Clock gates are part of the tree, not its sinks. Macros are reported apart.
foreach {clock limit} $limits {
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match {sky130_fd_sc_hd__s?dlclkp_*} [file tail $cell]]} {
      continue
    } elseif {[file tail $cell] in $sram_masters} {
      set latency [lindex [pin_latency $pin] 0]
      if {$latency ne ""} {
        lappend macro_pins [list [get_full_name $pin] $latency]
      }
    } else {
      lappend register_pins $pin
    }
  }
  dict set sinks $clock registers $register_pins
  dict set sinks $clock macros $macro_pins
}

# Compare one figure with release 1.0
proc compare {figure name clock value} {
  global reference reference_file reference_fault reference_tolerance corner
  set label [expr {$figure eq "insertion" ? "$name mean insertion" : "$name mean arrival"}]
  if {$reference_fault ne ""} {
    result "$label from release 1.0" 0 $reference_fault
    return
  }
  if {![dict exists $reference $corner $figure $name]} {
    result "$label from release 1.0" 0 "no $corner row in $reference_file"
    return
  }
  lassign [dict get $reference $corner $figure $name] reference_clock reference_value
  if {$reference_clock ne $clock} {
    result "$label from release 1.0" 0 "counts from $clock here and from $reference_clock in $reference_file"
    return
  }
  set difference [expr {round(1e4 * ($value - $reference_value)) / 10.0}]
  result "$label from release 1.0" [expr {abs($difference) <= 1000 * $reference_tolerance}] \
    [format "%.4f ns on %s, release 1.0 %.4f ns, difference %+.1f ps (at most %.0f ps)" \
      $value $clock $reference_value $difference [expr {1000 * $reference_tolerance}]]
}

# Measure each clock
set records {}
foreach {clock limit} $limits {
  set latencies {}
  set wrong_source {}
  foreach pin [dict get $sinks $clock registers] {
    lassign [pin_latency $pin] latency source
    if {$source ne $clock} {
      lappend wrong_source [get_full_name $pin]
      continue
    }
    lappend latencies [list $latency [get_full_name $pin]]
  }
  set latencies [lsort -real -index 0 $latencies]
  set count [llength $latencies]
  if {$count == 0} {
    result "$clock insertion" 0 "no register clock pins found"
    continue
  }
  if {!$tree_built} {
    say "$clock: $count registers, ideal clock"
    if {[llength $limit] > 0} {
      result "$clock insertion" 0 "no clock tree in this database, so insertion is not measured"
      result "$clock skew" 0 "no clock tree in this database, so skew is not measured"
    }
    if {$record_file eq ""} {
      result "$clock mean insertion from release 1.0" 0 "no clock tree in this database"
    }
    continue
  }
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lsearch -all -inline -index 0 -subindices $latencies *]] / $count}]
  say [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (late arrivals)" \
    $clock $count $earliest $latest $mean $skew]
  say "  earliest $earliest_pin"
  say "  latest   $latest_pin"
  lappend records [format "%s,insertion,%s,%s,%.4f,%.4f,%.4f" $corner $clock $clock $mean $earliest $latest]

  # Report macro clock pins apart
  set macro_pins [lsort -real -index 1 [dict get $sinks $clock macros]]
  if {[llength $macro_pins] > 0} {
    say [format "%s: %d macro clock pins, latency %.3f to %.3f ns" $clock [llength $macro_pins] \
      [lindex $macro_pins 0 1] [lindex $macro_pins end 1]]
  }

  if {[llength $wrong_source] > 0} {
    result "$clock sources" 0 "[llength $wrong_source] register clock pins have no arrival from $clock, first [lindex $wrong_source 0]"
  }
  if {[llength $limit] > 0} {
    lassign $limit insertion_limit skew_limit
    result "$clock insertion" [expr {$latest <= $insertion_limit}] [format "%.3f ns, limit %.1f ns" $latest $insertion_limit]
    result "$clock skew" [expr {$skew <= $skew_limit}] [format "%.3f ns, limit %.1f ns" $skew $skew_limit]
  }
  if {$record_file eq ""} {
    compare insertion $clock $clock $mean
  }
}

# Measure each port group
# The mean arrival is the one that the constraints count the port budgets
# from, midway between early and late at every register of the clock.
set arrivals {}
foreach {group clock ports} $port_groups {
  set missing [lmap pattern $ports {expr {[llength [get_ports -quiet $pattern]] ? [continue] : $pattern}}]
  if {[llength $missing] > 0} {
    result "$group mean arrival" 0 "no port matches [join $missing {, }]"
    continue
  }
  set found [get_ports $ports]
  if {!$tree_built} {
    result "$group mean arrival" 0 "no clock tree in this database, so the arrival is not measured"
    continue
  }
  if {![dict exists $arrivals $clock]} {
    dict set arrivals $clock [mean_clock_arrival $clock]
  }
  set arrival [dict get $arrivals $clock]
  say [format "%s: %d ports, mean arrival %.4f ns on %s" $group [llength $found] $arrival $clock]
  lappend records [format "%s,arrival,%s,%s,%.4f,," $corner $group $clock $arrival]
  if {$record_file eq ""} {
    compare arrival $group $clock $arrival
  }
}

# Record the figures for a new reference
if {$record_file ne ""} {
  set output [open $record_file w]
  puts $output [join $records "\n"]
  close $output
  say "recorded [llength $records] figures in $record_file"
}

finish
