# Timing repair

source [file join [file dirname [info script]] stage.tcl]
open_stage 9_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Read both modes against the built tree
# Port budgets now count from the mean clock arrival. The shift mode brings
# the hold checks of the scan chains and of the lane inputs at their tester
# budget.
read_modes placement
report_slack 10_before_repair

# Lift the scan controls' case analysis
# Scan enable and scan mode are constant in both modes, so the timer gives
# their nets no slew and their buffer trees would be sized blind. Their
# values are kept and set again once the design is repaired.
set scan_controls [get_ports {scan_en scan_mode}]
set held {}
foreach mode {func shift} {
  set_mode $mode
  foreach port $scan_controls {
    dict set held $mode [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis $scan_controls
}

# Buffer the ports
buffer_ports
progress "buffered the ports"

# Repair slew and load
# A margin is kept for what the routes add to the placement's estimate.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
progress "repaired design"

# Hold the scan controls again
dict for {mode values} $held {
  set_mode $mode
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func

# Repair setup and hold
# Only cells on failing paths change. Without -few_cells the repair sizes
# and rebuffers the whole design for one failing end, which added about
# 6,000 buffers and rebuilt 1,185 cones of logic for a miss of 25 ps.
repair_timing -setup -setup_margin $setup_margin -few_cells
progress "repaired setup"
repair_timing -hold -hold_margin $hold_margin
progress "repaired hold"

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 10_repair

# Report
estimate_parasitics -placement
report_slack 10_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_repair_limits.txt
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/10_repair_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/10_repair_hold_paths.txt
report_design_area
