# Fill

source [file join [file dirname [info script]] stage.tcl]
open_stage 12_detail_route

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
progress "filled the rows"
save_stage 13_fill

# Time the extracted layout
# Each corner takes the kit's RC rules of its own side. The ECO stage reads
# the same files.
set parasitics {}
foreach corner {ss ff} rules {max min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $flow_dir/13_fill_$corner.spef
  dict set parasitics $corner $flow_dir/13_fill_$corner.spef
}
read_modes $parasitics
report_slack 13_fill
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/13_fill_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/13_fill_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/13_fill_limits.txt
report_design_area
