# Global routing

source [file join [file dirname [info script]] stage.tcl]
open_stage 10_spare_gates
read_modes placement

# Route on met1 to met4
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/11_congestion.rpt -verbose
progress "routed globally"

# Repair antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/11_antennas.txt
progress "repaired antennas"

# Time the global routes
estimate_parasitics -global_routing
report_slack 11_global_route
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/11_global_route_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/11_global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11_global_route_limits.txt

check_placement -verbose
save_stage 11_global_route
write_guides $flow_dir/11_global_route.guide
