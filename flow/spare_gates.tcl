# Spare gates after repair

source [file join [file dirname [info script]] stage.tcl]
open_stage 10_repair

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Size the change targets back up
# The early spare stage took them to drive 2, and a register among them may
# have been sized down by repair since.
set kept 0
set resized 0
set resized_cells [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern counts} $spare_change_tier {
    if {![regexp $pattern $name]} {
      continue
    }
    set members [list $inst]
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set source [driver_of [$data getNet]]
      if {$source ne "NULL" && ![[[$source getInst] getMaster] isSequential]} {
        lappend members [$source getInst]
      }
    }
    foreach member $members {
      regexp {^(.*)_([0-9]+)$} [[$member getMaster] getName] -> family drive
      if {$drive >= $spare_change_drive} {
        incr kept
        continue
      }
      $member swapMaster [[ord::get_db] findMaster ${family}_$spare_change_drive]
      progress "sized [$member getName] back up to ${family}_$spare_change_drive"
      lassign [$member getLocation] x y
      dict set resized_cells [$member getName] [list [um $x] [um $y]]
      incr resized
    }
  }
}
progress "change targets: $kept at drive $spare_change_drive or more, $resized sized back up"

# Write the repaired logic for the site planner
# Spares, ties, diodes and constants ask for no spare. Every other cell
# does, the repair, tree and control buffers included.
set kind_of_master [dict create]
dict for {kind master} $spare_gates {
  dict set kind_of_master $master $kind
}
set cells_file $report_dir/spare_gates_logic.tsv
set spares_file $report_dir/spare_gates_placed.tsv
set cells [open $cells_file w]
set spares [open $spares_file w]
puts $cells "name\tx_um\ty_um\tregion\tregister\tclock\tgroup\thost\ttarget\treach_um"
puts $spares "name\tkind\tcluster\tx_um\ty_um"
set last_cluster -1
set last_number -1
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill_|decap|diode|conb)} $master_name]} {
    regexp {^spare_base_tie([0-9]+)$} $name -> number
    if {[info exists number]} {
      set last_cluster [expr {max($last_cluster, $number)}]
      unset number
    }
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_} $name]} {
    regexp {^spare_base_([0-9]+)$} $name -> number
    if {[info exists number]} {
      set last_number [expr {max($last_number, $number)}]
      unset number
    }
    if {![dict exists $kind_of_master $master_name]} {
      continue
    }
    set tie -
    foreach iterm [inputs_of $inst] {
      if {[$iterm getNet] ne "NULL" && [set source [driver_of [$iterm getNet]]] ne "NULL"} {
        set tie [[$source getInst] getName]
      }
    }
    puts $spares [format "%s\t%s\t%s\t%.3f\t%.3f" $name [dict get $kind_of_master $master_name] $tie $x $y]
    continue
  }
  puts $cells [format "%s\t%.3f\t%.3f\tfree\t%d\t-\t-\t1\t-\t0.0" $name $x $y [$master isSequential]]
}

# Count the memories' signal pins too
# The antenna repair after routing puts buffers beside them, where no cell
# may stand yet.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    puts $cells [format "%s\t%.3f\t%.3f\tfree\t0\t-\t-\t0\t-\t0.0" [$iterm getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $cells
close $spares

# Write the macros and core
set blocks_file $report_dir/spare_gates_blocks.tsv
set output [open $blocks_file w]
puts $output "kind\tname\tx0\ty0\tx1\ty1"
set core [[block] getCoreArea]
puts $output [format "core\t-\t%.3f\t%.3f\t%.3f\t%.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {[um [$box xMin]] - $macro_halo}] \
      [expr {[um [$box yMin]] - $macro_halo}] [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
close $output

# Plan the cluster sites
set sites_file $report_dir/spare_gates_sites.tsv
set planner [list python3 [file join [file dirname [info script]] spare_sites.py] --tier late --cells $cells_file \
  --blocks $blocks_file --spares $spares_file --out $sites_file --kinds [join [dict keys $spare_gates] ,] \
  --reach $spare_reach --buffer-reach $spare_buffer_reach --flop-reach $spare_flop_reach \
  --margin $spare_plan_margin --grid $spare_grid --first-cluster [expr {$last_cluster + 1}]]
progress "planning cluster sites: [join $planner]"
puts [exec {*}$planner 2>@1]

set input [open $sites_file]
gets $input
set sites {}
while {[gets $input line] >= 0} {
  lappend sites [split $line \t]
}
close $input

# Make the ties
# The low output ties every gate input and the high output is left on a
# net of its own for a change. A lone buffer shares the tie of the nearest
# cluster.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set ties [dict create]
set new_cells [dict create]
foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  if {$shared eq "own"} {
    set tie [odb::dbInst_create [block] $tie_master spare_${group}_tie$cluster]
    set low [odb::dbNet_create [block] spare_${group}_tie${cluster}_low]
    set high [odb::dbNet_create [block] spare_${group}_tie${cluster}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    dict set ties $group:$cluster [list $tie $low]
  }
}

# Make the gates and lay each cluster out round its site
# A cluster is about square, since every cell of it must stay near the
# site, and the gates are kept from the repairs after this stage.
set number $last_number
set count 0
set lone_buffers [dict create]
set report [open $report_dir/spare_gates.txt w]
foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  lassign [dict get $ties $group:$cluster] tie low
  set members {}
  if {$shared eq "own"} {
    lappend members $tie
  }
  foreach item [split $gates ,] {
    lassign [split $item :] kind copies
    for {set index 0} {$index < $copies} {incr index} {
      set name spare_${group}_[incr number]
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $spare_gates $kind]] $name]
      foreach iterm [inputs_of $inst] {
        $iterm connect $low
      }
      $inst setDoNotTouch 1
      lappend members $inst
      if {$shared ne "own"} {
        dict set lone_buffers $name 1
      }
      puts $report [format "%-20s %-26s %-6s %4d %9.2f %9.2f" $name [dict get $spare_gates $kind] $group $cluster $x $y]
      incr count
    }
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set site_width [expr {max(int(sqrt(double($width) * $row_height)), 1)}]
  set rows [expr {int(ceil(double($width) / $site_width)) + 1}]
  set left [expr {[micron $x] - $site_width / 2}]
  set place_x $left
  set place_y [expr {[micron $y] - $rows * $row_height / 2}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$place_x + $width > $left + $site_width} {
      set place_x $left
      set place_y [expr {$place_y + $row_height}]
    }
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    dict set new_cells [$inst getName] [list $x $y]
    set place_x [expr {$place_x + $width}]
  }
}
close $report
global_connect
progress "made $count spare gates and [dict size $ties] tie cells at [llength $sites] sites"

# Legalize the new and resized cells alone
# Every other placed cell is locked for the run and set back to placed
# after it, so that the repaired placement stays as it was.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] &&
      ![dict exists $resized_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $spare_tie_cell -left 1 -right 1
detailed_placement
set_placement_padding -masters $spare_tie_cell -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved them from their sites
set farthest 0.0
set total 0.0
dict for {name site} $new_cells {
  lassign $site x y
  set box [[[block] findInst $name] getBBox]
  set moved [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x, \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
  set farthest [expr {max($farthest, $moved)}]
  set total [expr {$total + $moved}]
}
progress [format "placed %d new cells with %d others locked, %.1f um from their sites on average and %.1f um at most" \
  [dict size $new_cells] [llength $locked] [expr {$total / max(1, [dict size $new_cells])}] $farthest]

# Drop the spares that the placed ones can spare
# The sites were planned short of the reach by the margin, for the
# legalizer. Now that every spare stands where it stays, the planner drops
# the late clusters and buffers whose cells keep every kind within the
# reach less the prune margin.
set placed_file $report_dir/spare_gates_pruning.tsv
set output [open $placed_file w]
puts $output "name\tkind\tcluster\tx_um\ty_um\tlate\tlone"
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || ![dict exists $kind_of_master $master_name]} {
    continue
  }
  set tie -
  foreach iterm [inputs_of $inst] {
    if {[$iterm getNet] ne "NULL" && [set source [driver_of [$iterm getNet]]] ne "NULL"} {
      set tie [[$source getInst] getName]
    }
  }
  set late [dict exists $new_cells [$inst getName]]
  set lone [expr {$late && [dict exists $lone_buffers [$inst getName]]}]
  set box [$inst getBBox]
  puts $output [format "%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" [$inst getName] [dict get $kind_of_master $master_name] $tie \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $late $lone]
}
close $output
set dropped_file $report_dir/spare_gates_dropped.tsv
set pruner [list python3 [file join [file dirname [info script]] spare_sites.py] --tier prune --cells $cells_file \
  --blocks $blocks_file --spares $placed_file --out $dropped_file --kinds [join [dict keys $spare_gates] ,] \
  --reach $spare_reach --buffer-reach $spare_buffer_reach --flop-reach $spare_flop_reach \
  --margin $spare_prune_margin --grid $spare_grid --additions $report_dir/spare_gates_added.tsv \
  --plan-margin $spare_plan_margin]
progress "pruning: [join $pruner]"
puts [exec {*}$pruner 2>@1]
set input [open $dropped_file]
gets $input
set dropped 0
while {[gets $input name] >= 0} {
  set inst [[block] findInst $name]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr dropped
}
close $input

# Drop the ties left without a spare
set idle 0
dict for {key item} $ties {
  lassign $item tie low
  if {[llength [$low getITerms]] > 1} {
    continue
  }
  set high [[$tie findITerm HI] getNet]
  $tie setDoNotTouch 0
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $low
  odb::dbNet_destroy $high
  incr idle
}
progress "dropped $dropped spare gates and $idle idle ties"

# Add the lone spares beside the cells still short
# Each takes the low net of the nearest spare tie of the base tier, and
# they are legalized alone as the clusters were.
set base_ties {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_base_tie[0-9]+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend base_ties [list $inst [um $x] [um $y]]
  }
}
set input [open $report_dir/spare_gates_added.tsv]
gets $input
set added [dict create]
while {[gets $input line] >= 0} {
  lassign [split $line \t] kind x y
  set nearest {}
  set distance 1e18
  foreach item $base_ties {
    lassign $item tie tie_x tie_y
    if {hypot($tie_x - $x, $tie_y - $y) < $distance} {
      set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
      set nearest $tie
    }
  }
  set name spare_base_[incr number]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $spare_gates $kind]] $name]
  foreach iterm [inputs_of $inst] {
    $iterm connect [[$nearest findITerm LO] getNet]
  }
  $inst setDoNotTouch 1
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  dict set added $name 1
  progress [format "added %s (%s) at %.1f %.1f on %s" $name $kind $x $y [$nearest getName]]
}
close $input
if {[dict size $added]} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_connect

save_stage 10_spare_gates
