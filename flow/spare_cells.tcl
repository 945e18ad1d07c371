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

# Find the change tier's targets
# Each group's targets are its registers and the gates that drive their
# data inputs.
set targets [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern counts} $spare_change_tier {
    if {![regexp $pattern $name]} {
      continue
    }
    dict set targets $inst $group
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
          dict set targets [$iterm getInst] $group
        }
      }
    }
  }
}
foreach {group pattern counts} $spare_change_tier {
  set count [llength [lsearch -all -exact [dict values $targets] $group]]
  if {$count == 0} {
    error "the change group $group matches no register ($pattern)"
  }
  progress "change group $group: $count target cells"
}

# Size the targets up to drive 2
# A change taps a target's output under the net rule, and a drive-0 or
# drive-1 output reaches too little wire for a cluster beside several
# targets. The logic targets are kept from later repairs here. The
# registers stay free for the tree builder, and the late spare stage sizes
# back any that repair took down.
set sized 0
set sized_area 0.0
foreach inst [dict keys $targets] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive] || $drive >= $spare_change_drive} {
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    continue
  }
  set stronger [[ord::get_db] findMaster ${family}_$spare_change_drive]
  if {$stronger eq "NULL"} {
    error "[$inst getName] is a [$master getName], which has no drive-$spare_change_drive variant"
  }
  $inst swapMaster $stronger
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
  incr sized
  set sized_area [expr {$sized_area + [um [$stronger getWidth]] * [um [$stronger getHeight]] \
    - [um [$master getWidth]] * [um [$master getHeight]]}]
}
progress [format "sized %d of %d change targets up to drive %d, %.1f um2 more" $sized [dict size $targets] \
  $spare_change_drive $sized_area]

# Write the placed logic for the site planner
# A fenced cell counts in its fence's region when it lies inside the fence,
# and in the free region otherwise, since the read registers of a fence
# stand at their memory pins outside it. A cell inside its own fence, or any
# cell outside every fence, can host a cluster. A cluster joins the fence of
# a host inside it and stays free beside one outside, since a fenced cell
# outside its fence took none in run C41, whose read registers at lane 3's
# memory pins were pulled into the centre fence and left 21 bins of core
# clock flops with no site in reach.
set region_of_fence [dict create]
foreach {region fences} $spare_regions {
  foreach fence $fences {
    dict set region_of_fence $fence $region
  }
}
set fence_boxes {}
set named_fences {}
foreach group [[block] getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fence_boxes $box
    lappend named_fences [$group getName] $box
  }
}
set cells_file $report_dir/spare_logic.tsv
set output [open $cells_file w]
puts $output "name\tx_um\ty_um\tregion\tregister\tclock\tgroup\thost\ttarget\treach_um"
set hosts [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set group [$inst getGroup]
  set region free
  set host 0
  if {$group ne "NULL" && [inside $inst [[$group getRegion] getBoundaries]]} {
    set region [dict get $region_of_fence [$group getName]]
    set host 1
  } elseif {![inside $inst $fence_boxes]} {
    set host 1
  }
  set register [$master isSequential]
  set clock [expr {$register ? [clock_of $inst] : "-"}]
  set target -
  set reach 0.0
  if {[dict exists $targets $inst]} {
    set target [dict get $targets $inst]
    regexp {_([0-9]+)$} [$master getName] -> drive
    set reach [dict get $spare_net_rule [expr {$drive <= 1 ? 1 : 2}]]
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  puts $output [format "%s\t%.3f\t%.3f\t%s\t%d\t%s\t%s\t%d\t%s\t%.1f" [$inst getName] [um $x] [um $y] $region \
    $register $clock [expr {$group eq "NULL" ? "-" : [$group getName]}] $host $target $reach]
  if {$host} {
    dict set hosts [$inst getName] $inst
  }
}
close $output

# Write the macros, pins, fences and core
set blocks_file $report_dir/spare_blocks.tsv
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
foreach bterm [[block] getBTerms] {
  set box [$bterm getBBox]
  puts $output [format "pin\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}
foreach {name box} $named_fences {
  puts $output [format "fence\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $output

# Plan the cluster sites
set sites_file $report_dir/spare_sites.tsv
set planner [list python3 [file join [file dirname [info script]] spare_sites.py] --tier early --cells $cells_file \
  --blocks $blocks_file --out $sites_file --kinds [join [dict keys $spare_gates] ,] --reach $spare_reach \
  --buffer-reach $spare_buffer_reach --flop-reach $spare_flop_reach --margin $spare_plan_margin --grid $spare_grid \
  --change-clock $spare_change_clock --lane-clocks [join $spare_lane_clocks ,] \
  --flops-per-gate $spare_flops_per_gate --gate-span $spare_gate_span --enable-span $spare_enable_span \
  --tree-span $spare_gate_tree_span]
foreach {group pattern counts} $spare_change_tier {
  lappend planner --change $group:[join [lmap {kind count} $counts {string cat $kind = $count}] ,]
}
progress "planning cluster sites: [join $planner]"
puts [exec {*}$planner 2>@1]

# Read the sites
set input [open $sites_file]
gets $input
set sites {}
while {[gets $input line] >= 0} {
  lappend sites [split $line \t]
}
close $input

# Make the clusters
# Every gate input is tied low through the cluster's tie cell, whose high
# output gets a net of its own, so that a change can tie an input either
# way in metal. The gates and ties are kept from every later repair. The
# flops stay free, since the tree builder stops on a flop that it may not
# touch, and so do the clock gates until the tree stage, since the scan
# enable's buffer tree must reach their scan enable inputs. The base
# tier's gates and ties follow in the late spare stage.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set gate_master [[ord::get_db] findMaster $spare_clock_gate_cell]
set flop_master [[ord::get_db] findMaster $spare_flop_cell]
set scan_enable [[[block] findBTerm scan_en] getNet]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set report [open $report_dir/spare_cells.txt w]
set numbers [dict create]
set gated_clocks [dict create]
set counts [dict create clusters 0 gates 0 flops 0 clock_gates 0 enables 0]

proc connect_inputs {inst low} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$mterm getName] ni {CLK SCE SCD}} {
      $iterm connect $low
    }
  }
}

# Make the ties
set ties [dict create]
foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  if {$shared eq "own"} {
    set tie_name spare_${group}_tie$cluster
    set tie [odb::dbInst_create [block] $tie_master $tie_name]
    set low [odb::dbNet_create [block] ${tie_name}_low]
    set high [odb::dbNet_create [block] ${tie_name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    dict set ties $group:$cluster [list $tie $low $high]
  }
}

# Make the enable flops
# A gate whose enable is a constant passes no clock in the timer, even with
# its scan enable high, so every spare flop behind it and every chain
# through them would go untimed. Each enable is a flop of the gate's own
# clock with its data tied low instead: after the first clock edge in
# function it holds the gate shut, and in shift the scan enable opens it.
# A change that uses a flop moves its gate's enable to the tie's high net.
set enable_nets [dict create]
set site_members [dict create]
foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  lassign [dict get $ties $group:$cluster] tie low high
  if {$enables eq "-"} {
    continue
  }
  foreach number [split $enables ,] {
    set flop [odb::dbInst_create [block] $flop_master spare_${group}_enable$number]
    set enable [odb::dbNet_create [block] spare_${group}_enable${number}_q]
    connect_inputs $flop $low
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm Q] connect $enable
    dict set enable_nets $number [list $enable $flop]
    dict lappend site_members $group:$x:$y $flop
    dict incr counts enables
  }
}

# Make the clock gates, so that every flop finds its gate's clock
foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  if {$clock_gates eq "-"} {
    continue
  }
  foreach item [split $clock_gates ,] {
    lassign [split $item :] number clock enable_number
    lassign [dict get $enable_nets $enable_number] enable flop
    set clock_net [[[block] findBTerm $clock] getNet]
    if {[[$flop findITerm CLK] getNet] eq "NULL"} {
      [$flop findITerm CLK] connect $clock_net
    } elseif {[[$flop findITerm CLK] getNet] ne $clock_net} {
      error "the enable flop [$flop getName] serves gates of two clocks"
    }
    set gate [odb::dbInst_create [block] $gate_master spare_${group}_gate$number]
    set gated [odb::dbNet_create [block] spare_${group}_gclk$number]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    dict set gated_clocks $number [list $gated $clock [$gate getName]]
    dict lappend site_members $group:$x:$y $gate
    dict incr counts clock_gates
  }
}

foreach site $sites {
  lassign $site group cluster x y neighbour gates flops clock_gates enables shared
  lassign [dict get $ties $group:$cluster] tie low
  set members {}
  if {$shared eq "own"} {
    lappend members $tie
  }
  if {[dict exists $site_members $group:$x:$y]} {
    lappend members {*}[dict get $site_members $group:$x:$y]
  }
  set group_db NULL
  if {[string match fence:* $neighbour]} {
    set group_db [[block] findGroup [string range $neighbour 6 end]]
  } elseif {$neighbour ne "-"} {
    set host_inst [dict get $hosts $neighbour]
    set host_group [$host_inst getGroup]
    if {$host_group ne "NULL" && [inside $host_inst [[$host_group getRegion] getBoundaries]]} {
      set group_db $host_group
    }
  }

  # Make the gates
  set kinds {}
  if {$gates ne "-"} {
    foreach item [split $gates ,] {
      lassign [split $item :] kind count
      for {set index 0} {$index < $count} {incr index} {
        lappend kinds $kind [dict get $spare_gates $kind]
      }
    }
  }
  foreach {kind master_name} $kinds {
    set name spare_${group}_[expr {[dict exists $numbers $group] ? [dict get $numbers $group] : 0}]
    dict incr numbers $group
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    connect_inputs $inst $low
    $inst setDoNotTouch 1
    lappend members $inst
    puts $report [format "%-20s %-26s %-6s %4d %-10s %-14s %9.2f %9.2f" $name $master_name $group $cluster - - $x $y]
    dict incr counts gates
  }

  # Make the flops behind their gates
  # The data input is tied low, the clock comes from the gate and the scan
  # enable from the port, and the stitcher chains each flop with its domain.
  if {$flops ne "-"} {
    foreach item [split $flops ,] {
      lassign [split $item :] clock count number
      lassign [dict get $gated_clocks $number] gated gate_clock gate_name
      if {$gate_clock ne $clock} {
        error "flops of $clock at $group $cluster lie behind a gate of $gate_clock"
      }
      for {set index 0} {$index < $count} {incr index} {
        set name spare_${group}_[expr {[dict exists $numbers $group] ? [dict get $numbers $group] : 0}]
        dict incr numbers $group
        set inst [odb::dbInst_create [block] $flop_master $name]
        connect_inputs $inst $low
        [$inst findITerm CLK] connect $gated
        [$inst findITerm SCE] connect $scan_enable
        lappend members $inst
        puts $report [format "%-20s %-26s %-6s %4d %-10s %-14s %9.2f %9.2f" $name $spare_flop_cell $group $cluster \
          $clock $gate_name $x $y]
        dict incr counts flops
      }
    }
  }

  # Lay the cluster out in rows round its site
  # It is about square, since every cell of it must stay near the site.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set site_width [expr {max(int(sqrt(double($width) * $row_height)), [$flop_master getWidth])}]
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
    if {$group_db ne "NULL"} {
      $group_db addInst $inst
    }
    set place_x [expr {$place_x + $width}]
  }
  dict incr counts clusters
}
close $report
global_connect
progress "made spares at [dict get $counts clusters] sites: [dict get $counts gates] gates, [dict get $counts flops]\
  flops behind [dict get $counts clock_gates] clock gates on [dict get $counts enables] enable flops, and\
  [dict size $ties] tie cells"

save_stage 6_spare_cells
