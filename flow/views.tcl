# Hand-off timing views

source [file join [file dirname [info script]] stage.tcl]
open_stage 14_eco

# Read one corner
# A session with both corners would give the fast view the slow clock to
# output, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set liberty [dict get [list ss $slow_liberty ff $fast_liberty] $corner]
read_liberty $liberty
foreach master $sram_masters {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}

# Extract with the kit's rules of the corner's side
set rules [dict get {ss max ff min} $corner]
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(VIEW_DIR)/ppmrx_$corner.spef
read_spef $::env(VIEW_DIR)/ppmrx_$corner.spef

# Read the constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the copy read here leaves them out.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ppmrx_$corner -cell_name ppmrx $::env(VIEW_DIR)/ppmrx_$corner.lib
progress "wrote the $corner views"
