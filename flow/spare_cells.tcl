# Spare cells

source [file join [file dirname [info script]] stage.tcl]
open_stage 6_global_place

proc inside {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Trace a register's clock pin to its port, through clock gates
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return -
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      break
    }
    set input [[$source getInst] findITerm CLK]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return -
}

# Name the spare region of each fence
set region_of_fence [dict create]
foreach {region fences clock} $spare_regions {
  foreach fence $fences {
    dict set region_of_fence $fence $region
  }
}

# Write the placed logic for the site planner
# A fenced cell counts in its fence's region when it lies inside the fence,
# and in the free region otherwise, since the read registers of a fence
# stand at their memory pins outside it. Only a cell inside its own fence,
# or a free cell outside every fence, can host a cluster, because a cluster
# joins the fence of the cell that it stands beside.
set fence_boxes {}
foreach group [[block] getGroups] {
  lappend fence_boxes {*}[[$group getRegion] getBoundaries]
}
set cells_file $report_dir/spare_logic.tsv
set output [open $cells_file w]
puts $output "name\tx_um\ty_um\tregion\tregister\tclock\tgroup\thost"
set hosts [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set group [$inst getGroup]
  set region free
  set host 0
  if {$group ne "NULL"} {
    if {[inside $inst [[$group getRegion] getBoundaries]]} {
      set region [dict get $region_of_fence [$group getName]]
      set host 1
    }
  } elseif {![inside $inst $fence_boxes]} {
    set host 1
  }
  set register [$master isSequential]
  set clock [expr {$register ? [clock_of $inst] : "-"}]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  puts $output [format "%s\t%.3f\t%.3f\t%s\t%d\t%s\t%s\t%d" [$inst getName] [um $x] [um $y] $region $register $clock \
    [expr {$group eq "NULL" ? "-" : [$group getName]}] $host]
  if {$host} {
    dict set hosts [$inst getName] $inst
  }
}
close $output

# Plan the cluster sites
set sites_file $report_dir/spare_sites.tsv
set lane_clocks [lmap {region fences clock} $spare_regions {expr {[string match lane* $region] ? $clock : [continue]}}]
set planner [list python3 [file join [file dirname [info script]] spare_sites.py] --cells $cells_file --out $sites_file \
  --plan-reach $spare_plan_reach --lane-mix [join $spare_lane_mix ,] --lane-clocks [join $lane_clocks ,] \
  --register-clock reg_clk]
progress "planning cluster sites: [join $planner]"
puts [exec {*}$planner 2>@1]

# Make the clusters
# Each gate input is tied low through the cluster's tie cell. The gates and
# the tie are kept from every later repair. The flop is left free, since
# the tree builder stops on a flop that it may not touch, and its clock and
# scan enable are connected here, so that the stitcher chains it with its
# domain.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set scan_enable [[[block] findBTerm scan_en] getNet]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set cluster_width [micron 28.0]
set report [open $report_dir/spare_cells.txt w]
set input [open $sites_file]
gets $input
set numbers [dict create]
set clusters 0
set total 0
while {[gets $input line] >= 0} {
  lassign [split $line \t] region cluster x y clock neighbour extra
  set host [dict get $hosts $neighbour]
  set group [$host getGroup]
  set tie_name spare_${region}_tie$cluster
  set tie [odb::dbInst_create [block] $tie_master $tie_name]
  set low [odb::dbNet_create [block] ${tie_name}_low]
  set high [odb::dbNet_create [block] ${tie_name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high

  # Make one gate of each kind, the planned further gates and the flop
  set kinds [concat $spare_gates [list flop $spare_flop_cell]]
  if {$extra ne "-"} {
    foreach item [split $extra ,] {
      lassign [split $item :] kind count
      for {set index 0} {$index < $count} {incr index} {
        lappend kinds $kind [dict get $spare_gates $kind]
      }
    }
  }
  set members [list $tie]
  foreach {kind master_name} $kinds {
    set name spare_${region}_[expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
    dict incr numbers $region
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect [[[block] findBTerm $clock] getNet] }
        SCE { $iterm connect $scan_enable }
        SCD { }
        default { $iterm connect $low }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend members $inst
    puts $report [format "%-20s %-26s %-9s %4d %-10s %9.2f %9.2f" $name $master_name $region $cluster \
      [expr {$kind eq "flop" ? $clock : "-"}] $x $y]
    incr total
  }
  if {[llength [$high getITerms]] < 2} {
    odb::dbNet_destroy $high
  }
  $tie setDoNotTouch 1

  # Lay the cluster out in rows round its site
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {int(ceil(double($width) / $cluster_width)) + 1}]
  set left [expr {[micron $x] - $cluster_width / 2}]
  set place_x $left
  set place_y [expr {[micron $y] - $rows * $row_height / 2}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$place_x + $width > $left + $cluster_width} {
      set place_x $left
      set place_y [expr {$place_y + $row_height}]
    }
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set place_x [expr {$place_x + $width}]
  }
  incr clusters
}
close $input
close $report
global_connect
progress "made $clusters spare clusters, $total spare cells and $clusters tie cells"

save_stage 6_spare_cells
