# Clock insertion and skew

set check_name clock_targets
source [file join [file dirname [info script]] timing_session.tcl]

# Limits by clock
# Insertion and skew in ns. The register clock has no target and is only reported.
set limits {
  core_clk  {4.0 0.7}
  lane0_clk {3.0 0.5}
  lane1_clk {3.0 0.5}
  lane2_clk {3.0 0.5}
  lane3_clk {3.0 0.5}
  reg_clk   {}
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

# Measure each clock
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
    continue
  }
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  say [format "%s: %d registers, latency %.3f to %.3f ns, skew %.3f ns (late arrivals)" $clock $count $earliest $latest $skew]
  say "  earliest $earliest_pin"
  say "  latest   $latest_pin"

  # Report macro clock pins apart
  set macro_pins [lsort -real -index 1 [dict get $sinks $clock macros]]
  if {[llength $macro_pins] > 0} {
    say [format "%s: %d macro clock pins, latency %.3f to %.3f ns" $clock [llength $macro_pins] \
      [lindex $macro_pins 0 1] [lindex $macro_pins end 1]]
  }

  if {[llength $wrong_source] > 0} {
    result "$clock sources" 0 "[llength $wrong_source] register clock pins have no arrival from $clock, first [lindex $wrong_source 0]"
  }
  if {[llength $limit] == 0} {
    continue
  }
  lassign $limit insertion_limit skew_limit
  result "$clock insertion" [expr {$latest <= $insertion_limit}] [format "%.3f ns, limit %.1f ns" $latest $insertion_limit]
  result "$clock skew" [expr {$skew <= $skew_limit}] [format "%.3f ns, limit %.1f ns" $skew $skew_limit]
}

finish
