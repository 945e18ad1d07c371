# Timing session for the own checks

source [file join [file dirname [info script]] .. flow settings.tcl]

# The calling script sets check_name before it sources this file.
set passed 0
set failed 0

proc say {message} {
  global check_name
  puts "$check_name: $message"
}

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "pass $name: $detail"
  } else {
    incr failed
    say "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  say "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Pick the corner
# Slow cells go with the maximum RC rules, typical with the nominal and fast
# with the minimum ones.
set corner $::env(CHECK_CORNER)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch -- $corner {
  ss {
    set cell_liberty $slow_liberty
    set rc_rules $rules_dir/rules.openrcx.sky130A.max.calibre
  }
  tt {
    set cell_liberty [file join [file dirname $slow_liberty] sky130_fd_sc_hd__tt_025C_1v80.lib]
    set rc_rules $rules_dir/rules.openrcx.sky130A.nom.calibre
  }
  ff {
    set cell_liberty $fast_liberty
    set rc_rules $rules_dir/rules.openrcx.sky130A.min.calibre
  }
  default {
    say "FAIL corner: unknown corner '$corner'"
    say "0 passed, 1 failed"
    exit 1
  }
}

# Read the layout
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  say "FAIL database: $def is missing"
  say "0 passed, 1 failed"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
read_def $def
set block [ord::get_db_block]

# Find what the database holds
# The tree counts as built when no clock port drives more loads than the
# number of pins of a wide net, since before the tree each port drives every sink.
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}
set tree_built 1
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  if {[$net getITermCount] > $wide_net_pins} {
    set tree_built 0
  }
}
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$signal_nets > 0 && $wired_nets == $signal_nets}]

# Annotate parasitics
# A database that is not fully routed gets placement estimates, and every
# figure from it is then an estimate that the check does not accept. A
# check that sets signoff_extraction before it sources this file gets the
# kit's via resistances and the parasitics ahead of the constraints, as in
# sign-off. The clock checks keep the extraction of their recorded
# reference, which reads core_clk's mean insertion about 11 ps earlier at ss.
if {![info exists signoff_extraction]} {
  set signoff_extraction 0
}
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/checks/parasitics"}]
file mkdir $spef_dir

proc annotate_parasitics {} {
  global routed block signoff_extraction cut_ohms corner rc_rules spef_dir def wired_nets signal_nets parasitics
  if {$routed} {
    # Rename each instance that shares a net's name, in this session only,
    # because the SPEF reader otherwise takes that net's nodes for pins of the
    # instance and drops their resistors and capacitors.
    set renamed 0
    foreach inst [$block getInsts] {
      if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
      }
    }
    say "renamed $renamed instances that share a net's name"
    if {$signoff_extraction} {
      dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rc_rules
    set spef $spef_dir/[file rootname [file tail $def]]_$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $rc_rules]"
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement ($wired_nets of $signal_nets nets routed)"
  }
}

if {$signoff_extraction} {
  annotate_parasitics
}

# Read the constraints
# The functional mode unless CHECK_MODE names another.
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
  set mode $::env(CHECK_MODE)
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/ppmrx_$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply a deliberate fault for the check's own tests
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  say "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

if {!$signoff_extraction} {
  annotate_parasitics
}

suppress_message STA 1010
sta::find_timing

# Check the annotation
# Outputs that drive nothing and tie cells have no wire to annotate and are
# left out. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
if {![regexp {Found [0-9]+ unannotated} $annotation]} {
  lappend unannotated "(annotation report unread)"
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [string match *conb* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

say "read $def at $corner ([file tail $cell_liberty]), mode $mode"
say "clocks [expr {$tree_built ? {propagated through the built tree} : {ideal, no clock tree in this database}}]"
say "parasitics $parasitics"
result database_routed $routed "[file tail $def]: $wired_nets of $signal_nets signal nets routed"
if {$routed} {
  result parasitics [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4]"
}

# Latency of one pin
# The active edge at the pin is traced back to the clock port, and the edge
# time at the port is taken off, so an inverting tree is read correctly.
proc pin_latency {pin} {
  set edge [expr {[regexp {/(CLK_N|GATE_N)$} [get_full_name $pin]] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    return {}
  }
  set start [$path start_path]
  return [list [ns [expr {[$path arrival] - [$start arrival]}]] [get_full_name [$start pin]]]
}
