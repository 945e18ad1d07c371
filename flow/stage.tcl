# Stage helpers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $report_dir

proc progress {message} {
  puts "flow: [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc read_libraries {} {
  global slow_liberty sram_masters macro_dir dont_use_cells
  read_liberty $slow_liberty
  foreach master $sram_masters {
    read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
  }
  set_dont_use $dont_use_cells
}

# Read the wire values
# The platform's values lie near the kit's lowest resistance, while sign-off
# extracts the slow corner with its highest, so values fitted to that
# extraction replace them.
set wire_values [file join [file dirname [info script]] wire_rc.tcl]

proc read_wire_values {} {
  global platform_dir wire_values
  source $platform_dir/setRC.tcl
  source $wire_values
}

# Read the router's own timer settings
# The timer settings that only the router knows stand with the tool's other
# files, so that the layout scripts keep to OpenROAD's commands. Sign-off's
# timer takes a gate's inputs that carry one signal one by one, and the
# file sets the router's timer to do the same.
set timer_settings [file join [file dirname [info script]] .. tools timer.tcl]
if {[info exists ::env(FLOW_TIMER_SETTINGS)]} {
  set timer_settings $::env(FLOW_TIMER_SETTINGS)
}
if {[file exists $timer_settings]} {
  source $timer_settings
} else {
  progress "no $timer_settings, so gates whose inputs share a signal are timed as the router's timer does by default"
}

proc open_stage {name} {
  global flow_dir
  progress "reading $name"
  read_db $flow_dir/$name.odb
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  progress "saved $name"
  report_cell_area $name
}

# Write the cell area by reason
# Taps, fill, decap and macros are left out, as in sign-off's cell area.
# The reason comes from the name that each layout step gives its cells, the
# first pattern that matches deciding, as in scripts/buffer_report.py.
set cell_reasons {
  {clock tree} {^(clk|clkbuf_|clkload)}
  {port buffers} {^(input|output)[0-9]}
  slew {^(load_slew|eco_slew)[0-9]}
  capacitance {^max_cap[0-9]}
  fanout {^fanout[0-9]}
  {wire length} {^(max_length|wire)[0-9]}
  {setup buffers} {^(rebuffer|split)[0-9]}
  {setup, rebuilt logic} {^remap[0-9]}
  hold {^hold[0-9]}
  {antenna diodes} {^ANTENNA_}
  {antenna buffers} {^(antbuf|antload)[0-9]}
  {tie cells} {^tie}
  {control trees} {^control}
  spares {^spare}
}

proc report_cell_area {stage} {
  global report_dir cell_reasons
  set counts [dict create synthesized 0]
  set areas [dict create synthesized 0.0]
  foreach {reason pattern} $cell_reasons {
    dict set counts $reason 0
    dict set areas $reason 0.0
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill_|decap)} [$master getName]]} {
      continue
    }
    set reason synthesized
    foreach {name pattern} $cell_reasons {
      if {[regexp $pattern [$inst getName]]} {
        set reason $name
        break
      }
    }
    dict incr counts $reason
    dict set areas $reason [expr {[dict get $areas $reason] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set total_count 0
  set total_area 0.0
  set report [open $report_dir/${stage}_cell_area.txt w]
  puts $report [format "%-24s %7s %11s" reason cells area_um2]
  dict for {reason count} $counts {
    if {$count > 0} {
      puts $report [format "%-24s %7d %11.0f" $reason $count [dict get $areas $reason]]
      incr total_count $count
      set total_area [expr {$total_area + [dict get $areas $reason]}]
    }
  }
  puts $report [format "%-24s %7d %11.0f" total $total_count $total_area]
  close $report
  progress [format "cell area of %s: %.0f um2 in %d cells, taps, fill and macros aside" $stage $total_area $total_count]
}

proc block {} {
  return [ord::get_db_block]
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Check the macros
# Each must be fixed, inside the core, on the placement grid and clear of the
# others; the stage stops otherwise.
proc check_macros {} {
  set core [[block] getCoreArea]
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set macros [lsearch -all -inline -exact -index 1 \
    [lmap inst [[block] getInsts] {list $inst [[$inst getMaster] isBlock]}] 1]
  set boxes {}
  foreach item $macros {
    set inst [lindex $item 0]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      error "macro $name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name xmin ymin xmax ymax
      if {[$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  progress "[llength $macros] macros fixed, inside the core, on the grid and apart"
}

# Audit the constraints
# Every endpoint must be constrained and every register clocked. Scan data
# pins are the only exception a caller may name: the functional mode holds
# scan enable low, and the shift mode times them. Commands that matched nothing are caught in the stage's log.
proc audit_constraints {{allowed_pin ""}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set lines [split [sta::redirect_string_end] "\n"]
  set faults {}
  foreach line $lines {
    if {[regexp {^  (\S+)$} $line -> item]} {
      if {$allowed_pin eq "" || ![string match "*/$allowed_pin" $item]} {
        lappend faults $item
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $lines 0 40] "\n"]
    error "[llength $faults] unconstrained endpoints or unclocked registers, first [lindex $faults 0]"
  }
  progress "constraints audited"
}

# Read both corners
# The memories' typical view serves both corners.
proc read_corners {} {
  global slow_liberty fast_liberty sram_masters macro_dir
  define_corners ss ff
  read_liberty -corner ss $slow_liberty
  read_liberty -corner ff $fast_liberty
  foreach master $sram_masters {
    foreach corner {ss ff} {
      read_liberty -corner $corner $macro_dir/${master}_TT_1p8V_25C.lib
    }
  }
}

# Read both modes at both corners
# Each mode is timed at the slow and the fast corner, with the memories'
# typical view in every scene. The unused cells are set once the libraries
# are read, since a set_dont_use before that reaches no cell. The
# parasitics are estimated, from placement or global routes, or read from
# one file a corner. The wire values are set once the scenes stand, so that
# every scene gets them, and the parasitics must be there before the
# constraints, which count port budgets from the tree.
proc read_modes {parasitics} {
  global slow_liberty fast_liberty sram_masters macro_dir platform_dir dont_use_cells
  set memories [lmap master $sram_masters {string cat $macro_dir/${master}_TT_1p8V_25C.lib}]
  foreach file [concat $slow_liberty $fast_liberty $memories] {
    read_liberty $file
  }
  set_dont_use $dont_use_cells
  set estimated [expr {$parasitics in {placement global_routing}}]
  if {!$estimated} {
    dict for {corner file} $parasitics {
      read_spef -name $corner $file
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {ss ff} liberty [list $slow_liberty $fast_liberty] {
      set spef [expr {$estimated ? {} : [list -spef $corner]}]
      define_scene ${mode}_$corner -mode $mode -liberty [concat $liberty $memories] {*}$spef
    }
  }
  read_wire_values
  if {$estimated} {
    estimate_parasitics -$parasitics
  }
  set ::modes_read 1
  set ::clock_tree_built 1
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Extract a written DEF
# The router's own extraction adds about 0.1 fF a pin and 0.06 fF a via and
# reads long met3 and met4 wires light, which put release 2.0's routed
# slack up to 0.2 ns away from sign-off's. OpenROAD extracts the DEF
# instead, as sign-off does, with the kit's via resistances and each
# corner's rules of its own side. The files are named after the DEF.
proc extract_def {name} {
  global tech_lef cell_lef sram_masters macro_dir cut_ohms rc_rules_dir flow_dir threads
  set lefs [concat $tech_lef $cell_lef [lmap master $sram_masters {string cat $macro_dir/$master.lef}]]
  set parasitics {}
  foreach corner {ss ff} {
    file delete $flow_dir/${name}_$corner.spef
    dict set parasitics $corner $flow_dir/${name}_$corner.spef
  }
  set script [format {
    foreach lef {%s} { read_lef $lef }
    read_def %s
    foreach {layer ohms} {%s} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {ss max ff min} {
      extract_parasitics -ext_model_file %s/rules.openrcx.sky130A.$rules.calibre
      write_spef %s/%s_$corner.spef
    }
  } $lefs $flow_dir/$name.def $cut_ohms $rc_rules_dir $flow_dir $name]
  exec openroad -threads $threads -no_splash -exit << $script >@ stdout 2>@ stderr
  dict for {corner file} $parasitics {
    if {![file exists $file]} {
      error "no extraction of $name.def at $corner"
    }
  }
  progress "extracted $name.def at both corners"
  return $parasitics
}

# Give every scene its corner's extraction
# Reading a file again under its old name leaves the scenes as they were,
# so each scene is given the file directly.
proc read_parasitics {parasitics} {
  dict for {corner file} $parasitics {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $file
    }
  }
}

# Time a routed stage
# The stage's written DEF is extracted and timed in both modes at both
# corners. A session that has no scenes yet reads them here.
proc report_routed {stage} {
  global report_dir path_count
  set parasitics [extract_def $stage]
  if {[info exists ::modes_read]} {
    read_parasitics $parasitics
  } else {
    read_modes $parasitics
  }
  report_slack $stage
  report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
}

# Write setup and hold slack by mode, clock and corner
proc report_slack {stage} {
  global report_dir
  set summary [open $report_dir/${stage}_slack.txt w]
  puts $summary [format "%-6s %-10s %-6s %9s %10s %7s %9s %10s %7s" mode clock corner setup_ns tns_ns failing hold_ns tns_ns failing]
  foreach mode {func func shift shift} corner {ss ff ss ff} {
    set_mode $mode
    foreach clock [get_clocks *] {
      set name [get_property $clock name]
      set figures {}
      foreach side {max min} {
        set wns inf
        foreach end [find_timing_paths -path_delay $side -to $clock -scenes ${mode}_$corner -group_path_count 1 \
                       -endpoint_path_count 1] {
          set wns [expr {min($wns, [get_property $end slack])}]
        }
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $side -to $clock -scenes ${mode}_$corner -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $end slack]
          if {$slack < 0.0} {
            set tns [expr {$tns + $slack}]
            incr failing
          }
        }
        lappend figures $wns $tns $failing
      }
      puts $summary [format "%-6s %-10s %-6s %9.3f %10.3f %7d %9.3f %10.3f %7d" $mode $name $corner {*}$figures]
    }
  }
  close $summary
  puts [string trimright [exec cat $report_dir/${stage}_slack.txt]]
  set_mode func
  foreach corner {ss ff} {
    report_clock_latency -scenes func_$corner -digits 3 > $report_dir/${stage}_latency_$corner.txt
  }
}
