# Output ports with a reference pin

set check_name port_reference
set signoff_extraction 1
source [file join [file dirname [info script]] timing_session.tcl]

# Read the reference pin as a capture clock
# An output delay with a reference pin counts from the clock's arrival at
# that pin, which stands for the register that captures the port outside.
# Sign-off's timer takes the pin's late arrival for setup and its early one
# for hold. The check takes the early arrival for setup and the late one
# for hold, as for any capture clock, and leaves out the credit for the
# clock path that the pin shares with the launching register.
proc reference_arrivals {pin used} {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$early eq "NULL" || $late eq "NULL"} {
      continue
    }
    foreach arrival [list [$early arrival] [$late arrival]] {
      if {abs($arrival - $used) < 1e-13} {
        return [list [$early arrival] [$late arrival]]
      }
    }
  }
  return {}
}

# Judge every referenced output port
# Each port's worst path of each check is read again with the pin's other
# arrival. A port whose reference arrival cannot be read fails.
set referenced {}
foreach side {max min} check {setup hold} {
  set worst {}
  set count 0
  foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$end is_output_delay]} {
      continue
    }
    set port [get_full_name [$end pin]]
    set reference [[$end target_clk_path] pin]
    if {[$reference is_top_level_port]} {
      continue
    }
    dict set referenced $port [get_full_name $reference]
    incr count
    set used [$end target_clk_delay]
    set arrivals [reference_arrivals $reference $used]
    if {![llength $arrivals]} {
      result ${check}_$port 0 "no arrival at [get_full_name $reference] matches the timer's [format %.4f [ns $used]] ns"
      continue
    }
    lassign $arrivals early late
    set slack [$end slack]
    if {$check eq "setup"} {
      set held [expr {$slack - ($used - $early)}]
    } else {
      set held [expr {$slack - ($late - $used)}]
    }
    if {$held < 0.0} {
      result ${check}_$port 0 [format "%.4f ns read with the pin's %s arrival, %.4f ns as sign-off reads it, reference %s" \
                                 [ns $held] [expr {$check eq "setup" ? "early" : "late"}] [ns $slack] \
                                 [get_full_name $reference]]
    }
    if {![llength $worst] || $held < [lindex $worst 1]} {
      set worst [list $port $held $slack]
    }
  }
  if {$count == 0} {
    result $check 0 "no output port with a reference pin is timed in $mode at $corner"
    continue
  }
  lassign $worst port held slack
  result $check [expr {$held >= 0.0}] [format "%d ports, worst %s at %.4f ns with the pin's %s arrival (%.4f ns as sign-off reads it)" \
                                         $count $port [ns $held] [expr {$check eq "setup" ? "early" : "late"}] [ns $slack]]
}
say "[dict size $referenced] output ports count from a reference pin in $mode"
finish
