# Spare cells

source [file join [file dirname [info script]] stage.tcl]
open_stage 6_global_place

proc clock_net {port} {
  return [[[block] findBTerm $port] getNet]
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc clocked_by {inst net} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm ne "NULL" && [$iterm getNet] eq $net}]
}

# Sample places among a region's cells
# The cells are cut into bands across the region's height and read in a
# serpentine through the bands, so that evenly spaced picks from the list
# follow the density of the logic and still cover the whole region.
proc sample_places {insts count} {
  if {[llength $insts] < $count} {
    error "only [llength $insts] cells to place $count spares among"
  }
  set points [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(1, int(ceil(sqrt($count * double($height) / $width))))}]
  set points [lsort -integer -index 1 $points]
  set size [expr {int(ceil([llength $points] / double($bands)))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lsort -integer -index 0 [lrange $points [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
    if {$band % 2} {
      set slice [lreverse $slice]
    }
    lappend order {*}$slice
  }
  set step [expr {[llength $order] / double($count)}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [lindex $order [expr {int(($index + 0.5) * $step)}]]
  }
  return $places
}

proc inside {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find the cells of each spare region
# A fenced region's spares stand among the cells of its fences that lie
# inside them, since the read registers of a fence stand at their memory
# pins outside it, and join the fence that they stand in. The free region's
# stand among the cells of no fence that lie outside every fence.
set member [dict create]
set fence_boxes {}
foreach group [[block] getGroups] {
  set boxes [[$group getRegion] getBoundaries]
  lappend fence_boxes {*}$boxes
  foreach inst [$group getInsts] {
    if {[inside $inst $boxes]} {
      dict set member $inst $group
    }
  }
}
set free {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock] && [$master getType] eq "CORE" && ![$inst isFixed]
      && ![inside $inst $fence_boxes]} {
    lappend free $inst
  }
}

# Make the spares
# Every functional input is tied low through a tie cell of the spare's own,
# except a reset, which is tied high. The gates and the ties are kept from
# every later repair. The flops are left free, since the tree builder stops
# on a flop that it may not touch, and their clock and scan enable are
# connected here, so that the stitcher chains them with their domain.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set scan_enable [clock_net scan_en]
set report [open $report_dir/spare_cells.txt w]
set total 0
set counts [dict create]
foreach {region fences clock groups} $spare_regions {
  if {[llength $fences] > 0} {
    set cells {}
    foreach name $fences {
      set group [[block] findGroup $name]
      if {$group eq "NULL"} {
        error "spare region $region names no fence $name"
      }
      lappend cells {*}[lsearch -all -inline -not -exact [lmap inst [$group getInsts] {
        expr {[dict exists $member $inst] && [[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] ? $inst : ""}
      }] {}]
    }
  } else {
    set cells $free
  }
  set net [clock_net $clock]
  set registers [lsearch -all -inline -not -exact [lmap inst $cells {
    expr {[is_flop $inst] && [clocked_by $inst $net] ? $inst : ""}
  }] {}]

  # Keep the flops to the nearer half of the clock's registers
  # A spare flop 150 um from the rest of lane 0's registers gave its tree
  # another level and 0.24 ns more insertion at ss.
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]
  set registers [lmap pair [lsort -real -index 0 [lmap inst $registers {
    lassign [$inst getLocation] x y
    list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst
  }]] {lindex $pair 1}]
  set registers [lrange $registers 0 [expr {[llength $registers] / 2}]]

  # Interleave the kit's kinds, so that each part of the region gets a mix
  set gates {}
  set flops {}
  for {set copy 0} {$copy < $groups} {incr copy} {
    dict for {master count} $spare_kit {
      for {set index 0} {$index < $count} {incr index} {
        if {[string match {*__s*df*} $master]} {
          lappend flops $master
        } else {
          lappend gates $master
        }
      }
    }
  }
  set places [concat [lmap master $gates place [sample_places $cells [llength $gates]] {list $master $place}] \
                [lmap master $flops place [sample_places $registers [llength $flops]] {list $master $place}]]

  set number 0
  foreach item $places {
    lassign $item master_name place
    lassign $place x y neighbour
    set name spare_${region}_$number
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    set tie [odb::dbInst_create [block] $tie_master ${name}_tie]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $tie setLocation [expr {$x + [$master getWidth]}] $y
    $tie setPlacementStatus PLACED
    if {[dict exists $member $neighbour]} {
      [dict get $member $neighbour] addInst $inst
      [dict get $member $neighbour] addInst $tie
    }
    set low [odb::dbNet_create [block] ${name}_low]
    set high [odb::dbNet_create [block] ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set tied_high 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      switch $pin {
        CLK { $iterm connect $net }
        SCE { $iterm connect $scan_enable }
        SCD { }
        RESET_B - SET_B { $iterm connect $high; incr tied_high }
        default { $iterm connect $low }
      }
    }
    if {!$tied_high} {
      odb::dbNet_destroy $high
    }
    $tie setDoNotTouch 1
    if {![is_flop $inst]} {
      $inst setDoNotTouch 1
    }
    puts $report [format "%-20s %-26s %-9s %-10s %9.2f %9.2f" $name $master_name $region \
      [expr {[is_flop $inst] ? $clock : "-"}] [um $x] [um $y]]
    dict incr counts $master_name
    incr number
    incr total
  }
  progress [format "%s: %d gates and %d flops on %s among %d cells" $region [llength $gates] [llength $flops] \
    $clock [llength $cells]]
}
close $report
global_connect
dict for {master count} $counts {
  progress "$count x $master"
}
progress "made $total spare cells, each with its own tie cell"

save_stage 6_spare_cells
