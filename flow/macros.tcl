# Macro placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Find each kind of memory in lane order
proc lane_index {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{(?:lane|bank|deskew)_?\[?([0-3])\]?} {\[([0-3])\]}} {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  error "no lane index in macro name $name"
}

proc memories {master} {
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

# Count the used signal pins on each edge of a memory
# Edges are named in the master's own frame, R0. A pin whose net reaches
# nothing else (the unused read data of port 0) needs no track.
proc edge_pins {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax])}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax])}]
    set distances [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr counts $edge
  }
  return $counts
}

# Map an edge of the master to the placed edge
proc placed_edge {edge orientation} {
  if {$orientation eq "MX"} {
    return [string map {N S S N} $edge]
  }
  return $edge
}

# Width that a channel needs for a number of tracks
proc channel_need {tracks pitches} {
  global macro_halo channel_track_share
  set density 0.0
  foreach pitch $pitches {
    set density [expr {$density + 1.0 / $pitch}]
  }
  expr {2.0 * $macro_halo + $tracks / ($channel_track_share * $density)}
}

# Hold a channel to the rule
set shortfalls {}
proc judge_channel {name width tracks pitches} {
  global shortfalls
  set need [channel_need $tracks $pitches]
  progress [format "channel %s: %.2f um for %d tracks, needs %.2f um" $name $width $tracks $need]
  if {$width + 0.005 < $need} {
    lappend shortfalls [format "%s is %.2f um, needs %.2f um" $name $width $need]
  }
}

# Snap a memory's top edge to the grid
proc grid_top {top direction} {
  global sram_top_grid sram_top_offset
  set steps [expr {($top - $sram_top_offset) / $sram_top_grid}]
  set steps [expr {$direction < 0 ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$sram_top_grid * $steps + $sram_top_offset}
}

proc snap_x {x} {
  global core_left
  expr {$core_left + 0.46 * round(($x - $core_left) / 0.46)}
}

# Count the block pins on the south edge between two x positions
proc south_pins {left right} {
  set count 0
  foreach bterm [[block] getBTerms] {
    set box [$bterm getBBox]
    if {[um [$box yMin]] <= 0.0 && [um [$box xMin]] >= $left && [um [$box xMax]] <= $right} {
      incr count
    }
  }
  return $count
}

# Place a row of memories from the west
# The north row is mirrored so that its read pins face the logic band below
# it, and the south row is not. Every write edge then faces a core edge.
# The gaps before each memory come from the settings, and the east channel
# takes the rest.
proc place_row {insts side} {
  global row_gaps outer_channel core_left core_right core_top core_bottom
  global horizontal_track_pitches vertical_track_pitches
  set orientation [expr {$side eq "north" ? "MX" : "R0"}]
  set outer [expr {$side eq "north" ? "N" : "S"}]
  set x $core_left
  set previous ""
  set spans {}
  foreach inst $insts gap $row_gaps {
    set x [snap_x [expr {$x + $gap}]]
    set height [um [[$inst getMaster] getHeight]]
    if {$side eq "north"} {
      set top [grid_top [expr {$core_top - $outer_channel}] -1]
    } else {
      set top [grid_top [expr {$core_bottom + $outer_channel + $height}] 1]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orientation -exact
    lappend spans [list $inst $x [expr {$x + [um [[$inst getMaster] getWidth]]}] $top [expr {$top - $height}]]
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
  }
  progress "placed the $side row, [llength $insts] memories in $orientation"

  # Judge the outer channel over each memory
  foreach span $spans {
    lassign $span inst left right top bottom
    set pins [dict get [edge_pins $inst] [placed_edge $outer $orientation]]
    set width [expr {$side eq "north" ? $core_top - $top : $bottom - $core_bottom}]
    judge_channel "$side of [$inst getName]" $width [expr {int(ceil($pins / 2.0))}] $horizontal_track_pitches
  }

  # Judge the channels between memories and at the row's ends
  # Each carries the side pins of the memories that face it, half the outer
  # pins of each, and the block pins that enter it from the south edge.
  for {set index 0} {$index <= [llength $spans]} {incr index} {
    set tracks 0
    if {$index > 0} {
      lassign [lindex $spans [expr {$index - 1}]] west_inst west_left left
      set counts [edge_pins $west_inst]
      incr tracks [expr {[dict get $counts E] + int(ceil([dict get $counts [placed_edge $outer $orientation]] / 2.0))}]
      set name "east of [$west_inst getName]"
    } else {
      set left $core_left
      set name "west of the $side row"
    }
    if {$index < [llength $spans]} {
      lassign [lindex $spans $index] east_inst right
      set counts [edge_pins $east_inst]
      incr tracks [expr {[dict get $counts W] + int(ceil([dict get $counts [placed_edge $outer $orientation]] / 2.0))}]
    } else {
      set right $core_right
    }
    if {$side eq "south"} {
      incr tracks [south_pins $left $right]
    }
    judge_channel "$name" [expr {$right - $left}] $tracks $vertical_track_pitches
  }
}

# Stack a column of memories, lane 0 north
# Orientations alternate so that every channel holds two write edges or two
# read edges: R0 has the read pins on the north edge, MX on the south. Each
# channel gets what the rule asks, and the spare height is shared in
# proportion to that.
proc place_column {insts x} {
  global core_top core_bottom horizontal_track_pitches
  set orientations {R0 MX R0 MX}
  set edges {}
  set heights {}
  foreach inst $insts orientation $orientations {
    set counts [edge_pins $inst]
    lappend edges [list [dict get $counts [placed_edge N $orientation]] [dict get $counts [placed_edge S $orientation]]]
    lappend heights [um [[$inst getMaster] getHeight]]
  }
  set tracks {}
  for {set index 0} {$index <= 4} {incr index} {
    set pins 0
    if {$index > 0} {
      incr pins [lindex $edges [expr {$index - 1}] 1]
    }
    if {$index < 4} {
      incr pins [lindex $edges $index 0]
    }
    lappend tracks [expr {int(ceil($pins / 2.0))}]
  }
  set needs [lmap count $tracks {channel_need $count $horizontal_track_pitches}]
  set spare [expr {$core_top - $core_bottom - [tcl::mathop::+ {*}$heights] - [tcl::mathop::+ {*}$needs]}]
  set total [tcl::mathop::+ {*}$needs]
  set x [snap_x $x]
  set top $core_top
  set bottoms {}
  foreach inst $insts orientation $orientations height $heights need [lrange $needs 0 3] {
    set top [grid_top [expr {$top - $need - $spare * $need / $total}] -1]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orientation -exact
    lappend bottoms [list $top [expr {$top - $height}]]
    set top [expr {$top - $height}]
  }
  set above $core_top
  foreach inst $insts span $bottoms count [lrange $tracks 0 3] {
    judge_channel "north of [$inst getName]" [expr {$above - [lindex $span 0]}] $count $horizontal_track_pitches
    set above [lindex $span 1]
  }
  judge_channel "south of [[lindex $insts 3] getName]" [expr {$above - $core_bottom}] [lindex $tracks 4] $horizontal_track_pitches
  progress [format "placed %s at x %.2f, %.2f um of height to spare" [[[lindex $insts 0] getMaster] getName] $x $spare]
}

# Place the memories
set deskew [memories [lindex $sram_masters 0]]
set banks [memories [lindex $sram_masters 1]]
if {$macro_arrangement eq "rows"} {
  place_row [list [lindex $deskew 0] [lindex $deskew 1] [lindex $banks 0] [lindex $banks 1]] north
  place_row [list [lindex $deskew 2] [lindex $deskew 3] [lindex $banks 2] [lindex $banks 3]] south
} elseif {$macro_arrangement eq "columns"} {
  place_column $deskew $deskew_x
  place_column $banks $bank_x
} else {
  error "unknown macro arrangement $macro_arrangement"
}

# Stop on a channel that breaks the rule
# The floorplan study sets FLOW_CHANNEL_RULE to report, so that an
# arrangement that breaks the rule can still be measured.
if {[llength $shortfalls] > 0} {
  set message "channels short of the rule: [join $shortfalls {; }]"
  if {[info exists ::env(FLOW_CHANNEL_RULE)] && $::env(FLOW_CHANNEL_RULE) eq "report"} {
    progress $message
  } else {
    error $message
  }
}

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

# Keep the channels for wires
# With rows, the strips that hold the memories are soft blockages, so the
# placer puts logic in the band and only repair cells enter the channels.
# With columns, only the channel mouths are.
proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [block] [micron $left] [micron $bottom] [micron $right] [micron $top]]
  $blockage setSoft
}
if {$macro_arrangement eq "rows"} {
  set north_bottom [tcl::mathfunc::min {*}[lmap inst [lrange [concat $deskew $banks] 0 end] {
    expr {[um [[$inst getBBox] yMax]] > 0.5 * ($core_top + $core_bottom) ? [um [[$inst getBBox] yMin]] : $core_top}
  }]]
  set south_top [tcl::mathfunc::max {*}[lmap inst [concat $deskew $banks] {
    expr {[um [[$inst getBBox] yMin]] < 0.5 * ($core_top + $core_bottom) ? [um [[$inst getBBox] yMax]] : $core_bottom}
  }]]
  soft_blockage $core_left [expr {$north_bottom - $macro_halo}] $core_right $core_top
  soft_blockage $core_left $core_bottom $core_right [expr {$south_top + $macro_halo}]
  progress [format "logic band from y %.2f to %.2f um" [expr {$south_top + $macro_halo}] [expr {$north_bottom - $macro_halo}]]
} else {
  foreach insts [list $deskew $banks] {
    for {set lane 0} {$channel_mouth > 0.0 && $lane < 3} {incr lane} {
      set upper [[lindex $insts $lane] getBBox]
      set lower [[lindex $insts [expr {$lane + 1}]] getBBox]
      foreach x [list [um [$upper xMin]] [expr {[um [$upper xMax]] - $channel_mouth}]] {
        soft_blockage $x [um [$lower yMax]] [expr {$x + $channel_mouth}] [um [$upper yMin]]
      }
    }
  }
}

check_macros
save_stage 2_macros
