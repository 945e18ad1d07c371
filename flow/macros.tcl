# Macro placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Find each column's memories in lane order
proc lane_index {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{(?:lane|bank|deskew)_?\[?([0-3])\]?} {\[([0-3])\]}} {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  error "no lane index in macro name $name"
}

proc column {master} {
  set members {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend members [list [lane_index [$inst getName]] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  if {[llength $members] != 4 || [join [lmap member $members {lindex $member 0}]] ne "0 1 2 3"} {
    error "expected one $master for each of lanes 0 to 3, found [llength $members]"
  }
  return [lmap member $members {lindex $member 1}]
}

# Stack a column, lane 0 north
# Orientations alternate so that every channel holds two write edges or two
# read edges: R0 has the read pins on the north edge, MX on the south.
proc place_column {insts x} {
  global sram_top_grid sram_top_offset channel_min core_left core_bottom core_top
  set height [um [[[lindex $insts 0] getMaster] getHeight]]
  set pitch [expr {$sram_top_grid * ceil(($height + $channel_min) / $sram_top_grid)}]
  set x [expr {$core_left + 0.46 * round(($x - $core_left) / 0.46)}]
  set south_top [expr {0.5 * ($core_bottom + $core_top) - 0.5 * (3 * $pitch - $height)}]
  set south_top [expr {$sram_top_grid * round(($south_top - $sram_top_offset) / $sram_top_grid) + $sram_top_offset}]
  set north_channel [expr {$core_top - $south_top - 3 * $pitch}]
  set south_channel [expr {$south_top - $height - $core_bottom}]
  if {min($north_channel, $south_channel, $pitch - $height) < $channel_min} {
    error [format "column of %s leaves channels of %.2f, %.2f and %.2f um" \
      [[[lindex $insts 0] getMaster] getName] $north_channel [expr {$pitch - $height}] $south_channel]
  }
  foreach inst $insts lane {0 1 2 3} {
    set y [expr {$south_top + (3 - $lane) * $pitch - $height}]
    set orientation [expr {$lane % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
  progress [format "placed %s at x %.2f, channels %.2f, %.2f and %.2f um" \
    [[[lindex $insts 0] getMaster] getName] $x $north_channel [expr {$pitch - $height}] $south_channel]
}

# Place the deskew and bank columns
set deskew [column sky130_sram_1kbyte_1rw1r_32x256_8]
set banks [column sky130_sram_2kbyte_1rw1r_32x512_8]
place_column $deskew $deskew_x
place_column $banks $bank_x

# Keep cells off the macro edges
# A gap under 14 um between a macro and the core edge would hold rows that
# get no tap, so such a macro must move to the edge or away from it.
foreach inst [concat $deskew $banks] {
  set box [$inst getBBox]
  foreach gap [list [expr {[um [$box xMin]] - $core_left}] [expr {$core_right - [um [$box xMax]]}] \
      [expr {[um [$box yMin]] - $core_bottom}] [expr {$core_top - [um [$box yMax]]}]] {
    if {$gap > 0.0 && $gap < $tap_free_row + $macro_halo} {
      error "[$inst getName] leaves a sliver of $gap um at the core edge"
    }
  }
  set halo [micron $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the channel mouths for wires
foreach insts [list $deskew $banks] {
  for {set lane 0} {$channel_mouth > 0.0 && $lane < 3} {incr lane} {
    set upper [[lindex $insts $lane] getBBox]
    set lower [[lindex $insts [expr {$lane + 1}]] getBBox]
    set mouth [micron $channel_mouth]
    foreach x [list [$upper xMin] [expr {[$upper xMax] - $mouth}]] {
      set blockage [odb::dbBlockage_create [block] $x [$lower yMax] [expr {$x + $mouth}] [$upper yMin]]
      $blockage setSoft
    }
  }
}

check_macros
save_stage 2_macros
