# Timing of the routed ECO

source [file join [file dirname [info script]] .. flow stage.tcl]
open_stage ppmrx

# Extract the layout as sign-off does
# The extraction that eco/spares.tcl writes reads short nets heavier and
# long met3 and met4 wires lighter than sign-off's, which put release 1.3's
# worst setup 0.32 ns under sign-off's. OpenROAD extracts the written DEF
# instead, with the kit's nominal via resistances, as sign-off does.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set lefs [concat $tech_lef $cell_lef [lmap master $sram_masters {string cat $macro_dir/$master.lef}]]
set extraction [format {
  foreach lef {%s} { read_lef $lef }
  read_def %s
  foreach {layer ohms} {%s} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  foreach corner {ss ff} rules {max min} {
    extract_parasitics -ext_model_file %s/rules.openrcx.sky130A.$rules.calibre
    write_spef %s/ppmrx_rcx_$corner.spef
  }
} $lefs $flow_dir/ppmrx.def $cut_ohms $rc_rules_dir $flow_dir]
file delete $flow_dir/ppmrx_rcx_ss.spef $flow_dir/ppmrx_rcx_ff.spef
exec openroad -threads $threads -no_splash -exit << $extraction >@ stdout 2>@ stderr
foreach corner {ss ff} {
  if {![file exists $flow_dir/ppmrx_rcx_$corner.spef]} {
    error "no extraction of the $corner corner"
  }
}
progress "extracted both corners from ppmrx.def"

# Time the extracted layout
read_modes [dict create ss $flow_dir/ppmrx_rcx_ss.spef ff $flow_dir/ppmrx_rcx_ff.spef]
report_slack eco
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.txt

# Time the changed paths again
# A layout that no change has touched has no list of changed pins, and then
# only the whole layout is timed, as it is above.
if {![file exists $flow_dir/eco_pins.txt]} {
  progress "no eco_pins.txt in $flow_dir, so no changed paths are timed"
} else {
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
}
progress "timed the routed ECO"
