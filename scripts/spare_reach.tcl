# Spare reach table

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
read_def $::env(SPARE_REACH_DEF)
set block [ord::get_db_block]
puts "spare_reach: reading $::env(SPARE_REACH_DEF)"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace a clock pin to its port
# The trace runs through the tree's buffers and inverters (input A) and
# through clock gates (input CLK). Any other cell on the way stops the
# check, since its clock would be a guess.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL" && [llength [signal_inputs $cell]] == 1} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      error "the clock of [[$iterm getInst] getName] passes through [$cell getName] ([[$cell getMaster] getName])"
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] ([[$inst getMaster] getName]) has no clock pin"
}

proc is_tie {inst} {
  return [regexp {^spare_[a-z]+[0-9]*_tie[0-9]+$} [$inst getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^spare_[a-z]+[0-9]*_gate[0-9]+$} [$inst getName]]
}

proc is_clock_enable {inst} {
  return [regexp {^spare_[a-z]+[0-9]*_enable[0-9]+$} [$inst getName]]
}

# Find the enable flop ahead of a clock gate, through repair's buffers
proc enable_of {gate} {
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    if {[is_clock_enable $cell]} {
      return $cell
    }
    set inputs [signal_inputs $cell]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Find a spare's tie and whether the spare is still free
# A free gate has every input on a spare tie's low net and drives nothing.
# A free flop has its data input tied and its clock gate still held shut
# by an enable flop.
# Clock, scan enable and scan data are wired by the layout, and the flop's
# output is on its scan chain.
proc tie_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set source [driver $net]
  if {$source eq "NULL" || ![is_tie [$source getInst]] || [[$source getMTerm] getName] ne "LO"} {
    return NULL
  }
  return [$source getInst]
}

proc spare_state {inst} {
  set tie -
  set free 1
  foreach iterm [signal_inputs $inst] {
    if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} {
      continue
    }
    set source [tie_source $iterm]
    if {$source eq "NULL"} {
      set free 0
      continue
    }
    set tie [$source getName]
  }
  if {![[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
  }
  return [list $tie $free]
}

# Find the spare clock gate ahead of a flop, through the tree's buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    if {[is_clock_gate $cell]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return NULL
}

# Find the change tier's targets
# They are the registers that each group's pattern names and the gates that
# drive their data inputs, each with the reach of its drive under the net
# rule. A register that drives a target's data input is left out, since a
# change takes the target's own output.
set targets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern counts} $spare_change_tier {
    if {![regexp $pattern $name]} {
      continue
    }
    dict set targets [$inst getName] $group
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set source [driver [$data getNet]]
      if {$source ne "NULL" && ![[[$source getInst] getMaster] isSequential]} {
        dict set targets [[$source getInst] getName] $group
      }
    }
  }
}

proc net_rule_reach {master} {
  global spare_net_rule
  if {![regexp {_([0-9]+)$} $master -> drive]} {
    error "no drive strength in $master"
  }
  return [dict get $spare_net_rule [expr {$drive <= 1 ? 1 : 2}]]
}

# Name the region of each fence
set region_of_fence [dict create]
foreach {region fences} $spare_regions {
  foreach fence $fences {
    dict set region_of_fence $fence $region
  }
}

# Read the fences
# The tree stage drops the placement regions, so a later DEF takes its
# fences from the REGIONS section of the placed DEF of its flow.
set fence_boxes {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fence_boxes [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $fence_boxes]} {
  set fence_def $::env(SPARE_REACH_FENCE_DEF)
  puts "spare_reach: no fences in the DEF, reading them from $fence_def"
  set input [open $fence_def]
  set units 0
  set section {}
  while {[gets $input line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    regexp {^([A-Z]+) [0-9]+ ;} $line -> section
    if {$section eq "REGIONS" && [regexp {^\s*- (\S+)((\s+\( -?[0-9]+ -?[0-9]+ \))+)} $line -> name corners]} {
      set points [regsub -all {[()]} $corners { }]
      foreach {x0 y0 x1 y1} $points {
        lappend fence_boxes [list $name $x0 $y0 $x1 $y1]
      }
    }
    if {[string match "END REGIONS*" $line]} {
      break
    }
  }
  close $input
  if {$units != [$block getDbUnitsPerMicron]} {
    error "$fence_def has $units units a micron, not the DEF's [$block getDbUnitsPerMicron]"
  }
}
if {![llength $fence_boxes]} {
  error "no fences in $::env(SPARE_REACH_DEF) or $::env(SPARE_REACH_FENCE_DEF)"
}
foreach item $fence_boxes {
  if {![dict exists $region_of_fence [lindex $item 0]]} {
    error "fence [lindex $item 0] belongs to no spare region"
  }
}
set fence_boxes [lmap item $fence_boxes {lreplace $item 0 0 [dict get $region_of_fence [lindex $item 0]]}]
puts "spare_reach: [llength $fence_boxes] fences"

proc region_at {x y} {
  global fence_boxes
  foreach fence $fence_boxes {
    lassign $fence region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return free
}

set kind_of_master [dict create]
dict for {kind master} $spare_gates {
  dict set kind_of_master $master $kind
}

# Write a row for each placed standard cell
# Taps, fill and decap are counted and left out.
set change_groups [lmap {group pattern counts} $spare_change_tier {set group}]
set table $::env(SPARE_REACH_TABLE)
set output [open $table.new w]
puts $output "# setting def $::env(SPARE_REACH_DEF)"
puts $output "# setting reach $spare_reach"
puts $output "# setting buffer_reach $spare_buffer_reach"
puts $output "# setting flop_reach $spare_flop_reach"
puts $output "# setting flop_among $spare_flop_among"
puts $output "# setting gates [dict keys $spare_gates]"
puts $output "# setting regions [lmap {region fences} $spare_regions {set region}]"
puts $output "# setting lane_clocks $spare_lane_clocks"
puts $output "# setting change_clock $spare_change_clock"
puts $output "# setting change [join [lmap {group pattern counts} $spare_change_tier {string cat $group : [join $counts ,]}] { }]"
puts $output "name\tmaster\tclass\tkind\ttier\tgroup\tx_um\ty_um\tarea_um2\tregion\tclock\ttie\tgate\tfree\ttarget\treach_um"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {__(tapvpwrvgnd|fill_|decap)} $master_name]} {
    dict incr counts physical
    continue
  }
  set name [$inst getName]
  set kind -
  set tier -
  set group -
  set clock -
  set tie -
  set gate -
  set free -
  regexp {^spare_([a-z]+[0-9]*)_} $name -> group
  regexp {_spare_([a-z]+[0-9]*)_gclk[0-9]+} $name -> group
  if {$group ne "-"} {
    set tier [expr {$group in $change_groups ? "change" : "base"}]
  }
  if {[is_tie $inst]} {
    set class tie
    set kind [expr {[[$inst findITerm HI] getNet] ne "NULL" ? "low+high" : "low"}]
  } elseif {[is_clock_gate $inst]} {
    set class clock_gate
    set clock [clock_port [$inst findITerm CLK]]
    set enable [enable_of $inst]
    set gate [expr {$enable eq "NULL" ? "-" : [$enable getName]}]
    set free [expr {$enable ne "NULL"}]
  } elseif {[is_clock_enable $inst]} {
    set class clock_enable
    set kind flop
    set clock [clock_port [clock_pin $inst]]
    lassign [spare_state $inst] tie free
  } elseif {[regexp {^spare_[a-z]+[0-9]*_[0-9]+$} $name]} {
    set class spare
    if {[$master isSequential]} {
      set kind flop
      set clock [clock_port [clock_pin $inst]]
      set gate_inst [clock_gate_of $inst]
      set gate [expr {$gate_inst eq "NULL" ? "-" : [$gate_inst getName]}]
    } elseif {[dict exists $kind_of_master $master_name]} {
      set kind [dict get $kind_of_master $master_name]
    } else {
      error "spare $name is a $master_name, which is no spare kind"
    }
    lassign [spare_state $inst] tie free
    if {$kind eq "flop" && $gate_inst ne "NULL" && [enable_of $gate_inst] eq "NULL"} {
      set free 0
    }
  } elseif {[string match *__diode_* $master_name]} {
    set class diode
  } elseif {[string match *__conb_* $master_name]} {
    set class constant
  } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
    set class register
    set clock [clock_port [clock_pin $inst]]
  } else {
    set class logic
  }
  set target -
  set reach 0.0
  if {[dict exists $targets $name]} {
    set target [dict get $targets $name]
    set reach [net_rule_reach $master_name]
  }
  dict incr counts $class
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $output [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.4f\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $name $master_name \
    $class $kind $tier $group [um $x] [um $y] [expr {[um [$master getWidth]] * [um [$master getHeight]]}] \
    [region_at $x $y] $clock $tie $gate $free $target $reach]
}
close $output
file rename -force $table.new $table
puts "spare_reach: wrote $table: [join [lmap {class count} $counts {string cat "$count $class"}] {, }]"
