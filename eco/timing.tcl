# Timing of the routed ECO

source [file join [file dirname [info script]] .. flow stage.tcl]
open_stage ppmrx

# Time the extracted layout
read_modes [dict create ss $flow_dir/ppmrx_ss.spef ff $flow_dir/ppmrx_ff.spef]
report_slack eco
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.txt

# Time the changed paths again
set input [open $flow_dir/eco_pins.txt]
set pins [get_pins [split [string trim [read $input]] "\n"]]
close $input
foreach mode {func shift} {
  set_mode $mode
  foreach corner {ss ff} {
    set figures {}
    foreach side {max min} {
      set worst inf
      foreach path [find_timing_paths -through $pins -path_delay $side -scenes ${mode}_$corner \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend figures [expr {$worst eq "inf" ? "none" : [format %.3f $worst]}]
    }
    puts [format "eco: routed %-5s %-2s setup %8s ns, hold %8s ns through the changed pins" $mode $corner {*}$figures]
  }
}
set_mode func
report_checks -path_delay max -through $pins -scenes func_ss -digits 3 > $report_dir/eco_changed_paths.txt
progress "timed the routed ECO"
