# Stage helpers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $report_dir

proc progress {message} {
  puts "flow: [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc read_libraries {} {
  global slow_liberty sram_masters macro_dir
  read_liberty $slow_liberty
  foreach master $sram_masters {
    read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
  }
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
