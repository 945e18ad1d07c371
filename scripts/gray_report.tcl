# Gray pointer bus report

set check_name gray_report
source [file join [file dirname [info script]] timing_session.tcl]

set delay_limit 8.0
set spread_limit 1.5

# Expected buses
# Four lane FIFOs of depth 8 and two register FIFOs of depth 2 each carry a
# write and a read pointer one bit wider than their address, and each lane
# carries an 8-bit Gray count of dropped words.
set expected_widths {
  {^lane\[[0-3]\]\.u_capture\.u_fifo\.(wr|rd)_gray$} 4
  {^u_reg_port\.u_(request|response)_fifo\.(wr|rd)_gray$} 2
  {^lane\[[0-3]\]\.u_capture\.drop_gray$} 8
}
set expected_buses 16

# Find the pointer registers by name
set buses [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^(.+\.(?:wr_gray|rd_gray|drop_gray))\[([0-9]+)\]\$} [get_full_name $cell] -> bus bit]} {
    dict set buses $bus $bit $cell
  }
}
say "found [dict size $buses] Gray buses, $expected_buses expected"

# Collect the first synchronizer stages
set first_stages {}
foreach pin [all_registers -data_pins] {
  if {[string match {*_sync.stage1*/D} [get_full_name $pin]]} {
    lappend first_stages $pin
  }
}
say "found [llength $first_stages] synchronizer first stages"

# Measure each bit
# The datapath runs from the launch clock pin to the first stage's D pin.
# The arrival adds the launch clock's latency, and the spread of the
# arrivals over a bus is what its receiver sees between bits.
proc late_arrival {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    return {}
  }
  return [ns [$path arrival]]
}

set widths_ok 1
dict for {bus bits} $buses {
  set width_expected 0
  foreach {pattern width} $expected_widths {
    if {[regexp $pattern $bus]} {
      set width_expected $width
    }
  }
  set problems {}
  if {[dict size $bits] != $width_expected} {
    lappend problems "[dict size $bits] bits where $width_expected are expected"
    set widths_ok 0
  }
  set delays {}
  set arrivals {}
  foreach bit [lsort -integer [dict keys $bits]] {
    set cell [dict get $bits $bit]
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    set ends [find_timing_paths -from $clock_pin -to $first_stages -path_delay max \
      -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] != 1} {
      lappend problems "bit $bit reaches [llength $ends] first stages"
      continue
    }
    set end_pin [get_property [lindex $ends 0] endpoint]
    set latency [lindex [pin_latency $clock_pin] 0]
    set launch [late_arrival $clock_pin rise]
    set data [expr {max([late_arrival $end_pin rise], [late_arrival $end_pin fall])}]
    if {$latency eq "" || $launch eq ""} {
      lappend problems "bit $bit has no arrival"
      continue
    }
    # Launch from the edge itself under ideal clocks, whose data leaves the
    # flop with no latency while its clock pin still shows the port net's delay.
    if {!$tree_built} {
      set launch [expr {$launch - $latency}]
      set latency 0.0
    }
    set delay [expr {$data - $launch}]
    if {$delay <= 0.0} {
      lappend problems [format "bit %d has a datapath of %.3f ns, so its arrivals were not read" $bit $delay]
      continue
    }
    lappend delays $delay
    lappend arrivals [expr {$latency + $delay}]
    say [format "  %s\[%d\] -> %s: datapath %.3f ns, launch latency %.3f ns" $bus $bit [get_full_name $end_pin] $delay $latency]
  }
  if {[llength $delays] == 0} {
    result $bus 0 [join $problems ", "]
    continue
  }
  set worst [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$worst > $delay_limit} {
    lappend problems [format "datapath %.3f ns over %.1f ns" $worst $delay_limit]
  }
  if {$spread > $spread_limit} {
    lappend problems [format "spread %.3f ns over %.1f ns" $spread $spread_limit]
  }
  result $bus [expr {[llength $problems] == 0}] \
    [format "%d bits, datapath at most %.3f ns, arrival spread %.3f ns%s" [llength $delays] $worst $spread \
      [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

result bus_count [expr {[dict size $buses] >= $expected_buses && $widths_ok}] \
  "[dict size $buses] buses found, $expected_buses expected from the FIFOs and drop counters"

finish
