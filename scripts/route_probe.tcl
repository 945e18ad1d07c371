# Global-route probe of a placed floorplan

source [file join [file dirname [info script]] .. flow stage.tcl]
open_stage 8_detail_place
read_libraries
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set probe_dir $flow_dir/probe
file mkdir $probe_dir

# Count the cells that placement added
# Repair names its buffers by the reason it added them.
set counts [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr counts macro_or_tap
    continue
  }
  set name [$inst getName]
  if {[regexp {^(max_cap|max_length|wire|fanout|split|rebuffer|load_slew|input|output|hold|place)[_0-9]} $name -> reason]} {
    dict incr counts repair_$reason
  } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} [$master getName]]} {
    dict incr counts other_buffers
  } else {
    dict incr counts logic
  }
}

# Route globally without a clock tree
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $probe_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Write the figures
set report [open $probe_dir/figures.txt w]
dict for {kind count} $counts {
  puts $report [format "%-22s %d" $kind $count]
}
foreach {name command} {setup_wns_ns report_worst_slack setup_tns_ns report_tns} {
  with_output_to_variable text [list $command -max -digits 3]
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "no figure in: $text"
  }
  puts $report [format "%-22s %s" $name $value]
}
close $report
puts [exec cat $probe_dir/figures.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $probe_dir/setup_paths.txt
progress "probe written to $probe_dir"
