# Outline and utilization

source [file join [file dirname [info script]] .. flow settings.tcl]

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "outline: pass $name: $detail"
  } else {
    incr failed
    puts "outline: FAIL $name: $detail"
  }
}

set aspect_window {1.3 1.5}

# Read the cell views
# The DEFs are read as text, so that the starting and the final one can be
# measured in one session.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
set db [ord::get_db]

proc site_height {name} {
  global db
  foreach lib [$db getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [$site getHeight]
    }
  }
  error "site $name is in no LEF"
}

# Measure one DEF
# Utilization is cells, taps and macros over the core, which the rows span.
# Fill cells are left out.
proc measure {def} {
  global db
  set units 1000.0
  set die {}
  set rows {}
  set cell_area 0.0
  set cells 0
  set unknown {}
  set section ""
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $line -> site x y count_x count_y step_x step_y]} {
      set height [site_height $site]
      lappend rows [list $x $y [expr {$x + $count_x * $step_x}] [expr {$y + ($count_y - 1) * $step_y + $height}]]
    } elseif {[regexp {^COMPONENTS } $line]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
      }
      if {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $master_name]} {
        continue
      }
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      incr cells
    }
  }
  close $file
  return [list $units $die $rows $cell_area $cells [lsort -unique $unknown]]
}

# Report each stage
set start_def $::env(OUTLINE_START_DEF)
set final_def $::env(OUTLINE_FINAL_DEF)
set figures {}
foreach {stage def} [list starting $start_def final $final_def] {
  if {![file exists $def]} {
    result "$stage DEF" 0 "$def is missing"
    continue
  }
  puts "outline: reading the $stage DEF $def"
  lassign [measure $def] units die rows cell_area cells unknown
  if {[llength $unknown] > 0 || [llength $die] != 4 || [llength $rows] == 0} {
    result "$stage DEF" 0 "unread: [llength $rows] rows, die '$die', masters without a view [lrange $unknown 0 4]"
    continue
  }
  set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set core_y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set core_width [expr {($core_x1 - $core_x0) / $units}]
  set core_height [expr {($core_y1 - $core_y0) / $units}]
  lassign $die x0 y0 x1 y1
  set die_width [expr {($x1 - $x0) / $units}]
  set die_height [expr {($y1 - $y0) / $units}]
  set utilization [expr {100.0 * $cell_area / ($units * $units) / ($core_width * $core_height)}]
  puts [format "outline: %s: die %.2f x %.2f um, core %.2f x %.2f um, %d cells and macros, %.0f um2, utilization %.1f%%" \
    $stage $die_width $die_height $core_width $core_height $cells [expr {$cell_area / ($units * $units)}] $utilization]
  dict set figures $stage [list $die_width $die_height $utilization]
  result "$stage DEF" 1 "[file tail $def] read"
}

# Check the aspect ratio of the outline
lassign $aspect_window low high
if {[dict exists $figures final]} {
  lassign [dict get $figures final] width height
  set aspect [expr {$width / $height}]
  result aspect [expr {$aspect >= $low && $aspect <= $high}] [format "die %.2f x %.2f um, aspect %.3f, window %.1f to %.1f" $width $height $aspect $low $high]
} else {
  result aspect 0 "no final DEF to measure"
}
if {[dict exists $figures starting] && [dict exists $figures final]} {
  puts [format "outline: utilization %.1f%% at the floorplan, %.1f%% final" [lindex [dict get $figures starting] 2] [lindex [dict get $figures final] 2]]
}

# Check the starting utilization
# The floorplan's cells and macros over the core, against the window round
# the specification's 45%.
lassign $utilization_window low high
if {[dict exists $figures starting]} {
  set start [lindex [dict get $figures starting] 2]
  result starting_utilization [expr {$start >= 100.0 * $low && $start <= 100.0 * $high}] \
    [format "%.1f%% at the floorplan, window %.0f%% to %.0f%%" $start [expr {100.0 * $low}] [expr {100.0 * $high}]]
} else {
  result starting_utilization 0 "no starting DEF to measure"
}

puts "outline: $passed passed, $failed failed"
exit [expr {$failed > 0}]
