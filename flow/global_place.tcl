# Global placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 5_scan_swap
read_libraries
read_sdc $::env(FUNC_SDC)
audit_constraints SCD
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [[block] getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set band_middle [expr {0.5 * ($band_bottom + $band_top)}]

# Keep units near their pins
proc add_region {name box pattern} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {micron $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name matches no cell"
  }
}

# Fence each lane in its part of the logic band, lane 0 north, with the lane clock's flops beside the pins
set band [expr {($band_top - $band_bottom) / 4.0}]
set capture_right [expr {$core_left + $capture_width}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$band_top - $lane * $band}]
  set bottom [expr {$top - $band}]
  add_region capture$lane [list $core_left $bottom $capture_right $top] [format $capture_region_pattern $lane]
  add_region lane$lane [list $capture_right $bottom [expr {$core_left + $lane_strip_width}] $top] \
    [format $lane_region_pattern $lane]
}

# Fence the shared units
set half [expr {0.5 * $centre_height}]
add_region centre [list [lindex $centre_x 0] [expr {$band_middle - $half}] [lindex $centre_x 1] [expr {$band_middle + $half}]] \
  $centre_region_pattern
add_region south [list [lindex $south_x 0] $band_bottom [lindex $south_x 1] [expr {$band_bottom + $south_band}]] \
  $south_region_pattern
add_region east [list [expr {$core_right - $east_strip_width}] $band_bottom $core_right $band_top] $east_region_pattern

# Pull each unit's logic into its region
# Synthesis names only the flops, so a gate joins a region when every fenced
# cell that it shares a net with lies in that region. Nets wider than the
# wide-net limit are left out, since they carry resets and settings.
set member [dict create]
foreach group [[block] getGroups] {
  foreach inst [$group getInsts] {
    dict set member $inst $group
  }
}
set pending {}
foreach inst [[block] getInsts] {
  if {![dict exists $member $inst] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend pending $inst
  }
}
for {set round 0} {$round < 64} {incr round} {
  set added 0
  set waiting {}
  foreach inst $pending {
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $wide_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $member [$other getInst]]} {
          lappend groups [dict get $member [$other getInst]]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} {
      [lindex $groups 0] addInst $inst
      dict set member $inst [lindex $groups 0]
      incr added
    } else {
      lappend waiting $inst
    }
  }
  set pending $waiting
  if {$added == 0} {
    break
  }
}
foreach group [[block] getGroups] {
  progress "region [$group getName] holds [llength [$group getInsts]] cells"
}

# Place
# Timing weights the nets, but the buffers and sizes of its repairs are not
# kept. They come while the cells are still spread out and are sized for
# wires that the final placement does not have, so detailed placement
# repairs the netlist on the final one.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
progress "placed [llength [[block] getInsts]] instances"

# Put each read register beside its memory's pin
# A memory's read data pin may drive only 27.6 fF, some 100 um of wire, so a
# register that takes the data straight from the pin goes next to it, just
# outside the macro's halo, and needs no buffer.
set moved 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set gap [micron [expr {$macro_halo + 1.0}]]
    if {[$pin yMax] >= [$macro yMax]} {
      set y [expr {[$macro yMax] + $gap}]
    } elseif {[$pin yMin] <= [$macro yMin]} {
      set y [expr {[$macro yMin] - $gap - [[$register getMaster] getHeight]}]
    } elseif {[$pin xMax] >= [$macro xMax]} {
      set x [expr {[$macro xMax] + $gap}]
    } else {
      set x [expr {[$macro xMin] - $gap - [[$register getMaster] getWidth]}]
    }
    $register setLocation $x $y
    incr moved
  }
}
progress "put $moved read registers beside their memory pins"

save_stage 6_global_place
