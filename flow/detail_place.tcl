# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 7_scan_stitch
read_libraries
read_sdc $::env(FUNC_SDC)
audit_constraints SCD
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rebuild the reset trees
# Timing-driven placement strings repeaters along the reset nets, some 40
# deep across the die, so they are taken out and the fanout repair below
# builds each reset net as a tree. remove_buffers without names would strip
# every buffer in the design, so it runs only on a list that is not empty.
set reset_buffers [dict create]
foreach inst [[block] getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL"} {
      set source NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
      if {$source eq "NULL" || [dict exists $reset_buffers $source]
          || ![regexp {__(buf|clkbuf)_} [[$source getMaster] getName]]} {
        break
      }
      dict set reset_buffers $source [$source getName]
      set net [[$source findITerm A] getNet]
    }
  }
}
if {[dict size $reset_buffers] > 0} {
  remove_buffers {*}[dict values $reset_buffers]
}
progress "took [dict size $reset_buffers] buffers off the reset nets"

# Give each constant input its own tie cell
# Synthesis leaves one tie cell for many constant inputs, and one of them
# reached 44 registers across the die, a net that no buffer brought under
# the slew limit.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# Build the control trees
# Scan enable and the core reset reach most registers across the die. Each
# gets a tree of large buffers, one for each group of nearby loads and then
# one for each group of those, so that no repair strings small buffers
# through thousands of loads. The shift mode gives scan enable 50 ns, so
# only the slew limit sizes its tree.
proc build_control_tree {net_name} {
  global control_buffer control_group control_upper_group control_bin
  set net [get_nets $net_name]
  set bin $control_bin
  set group $control_group
  set added 0
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] <= $group} {
      break
    }
    set bins [dict create]
    foreach pin $loads {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y $pin]
    }
    dict for {key members} $bins {
      set members [lsort -real -index 0 $members]
      set groups [expr {int(ceil([llength $members] / double($group)))}]
      set size [expr {int(ceil([llength $members] / double($groups)))}]
      for {set first 0} {$first < [llength $members]} {incr first $size} {
        set chunk [lrange $members $first [expr {$first + $size - 1}]]
        set xs 0.0
        set ys 0.0
        foreach member $chunk {
          set xs [expr {$xs + [lindex $member 0]}]
          set ys [expr {$ys + [lindex $member 1]}]
        }
        set location [list [expr {$xs / [llength $chunk]}] [expr {$ys / [llength $chunk]}]]
        insert_buffer -buffer_cell $control_buffer -load_pins [lmap member $chunk {lindex $member 2}] \
          -location $location -buffer_name control -net_name control_net
        incr added
      }
    }
    set bin [expr {$bin * 3.0}]
    set group $control_upper_group
  }
  progress "control tree of $net_name: $added buffers"
}
set control_nets {}
foreach port {scan_en scan_mode} {
  lappend control_nets [[[block] findBTerm $port] getNet]
}
foreach net [[block] getNets] {
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock && ![$net isSpecial] && [llength [$net getITerms]] > $control_net_pins
      && [$net getName] ni {scan_en scan_mode}} {
    lappend control_nets $net
  }
}
foreach net $control_nets {
  build_control_tree [$net getName]
}

# Size drivers to the slew target
# Synthesis trades the spare period for area, so many gates and registers
# drive their wires at the smallest size, over the slew limit at the slow
# corner. A larger cell of the same family mends a net without a new cell,
# so each driver over the target takes the smallest size that brings its
# net under it, before any buffer is planned. A larger cell loads the net
# before it, so the pass runs again until no driver changes. Cells under
# dont_touch, such as the spare stage's change targets, keep their size.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set target [expr {$max_slew * (1.0 - $sizing_margin / 100.0)}]
set families [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]
      && ![regexp {__(buf|clkbuf|clkinv|conb|dlygate|sdlclkp|tap|fill|decap|diode)} $family]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set families $inst [list $family $size [$iterm getNet]]
      }
    }
  }
}
proc over_load {} {
  with_output_to_variable report {report_check_types -max_capacitance -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set sized 0
  set loaded [dict create]
  foreach name [over_load] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      dict set loaded [[sta::sta_to_db_pin $pin] getInst] 1
    }
  }
  dict for {inst item} $families {
    lassign $item family size net
    if {[net_slew $net] <= $target && ![dict exists $loaded $inst]} {
      continue
    }
    set sizes [lsort -integer [lmap cell [get_lib_cells ${family}_*] {regsub {.*_} [get_name $cell] {}}]]
    foreach stronger $sizes {
      if {$stronger > $size && [lsearch -exact $dont_use_cells ${family}_$stronger] < 0} {
        replace_cell [$inst getName] ${family}_$stronger
        dict set families $inst [list $family $stronger $net]
        incr sized
        if {[net_slew $net] <= $target} {
          break
        }
      }
    }
  }
  progress "pass $pass sized $sized drivers up"
  if {$sized == 0} {
    break
  }
}

# Repair slew and load
# No fanout limit is set, since no library or limit of the block has one:
# the slew and load limits decide. Small buffers stay out, since a chain of
# them on a long net costs more cells than a few strong ones.
set_dont_use $small_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $small_buffers
progress "repaired design"

# Give each new buffer the region it stands in
# Regions are exclusive, so the legalizer would push a buffer that repair
# put inside one out of it, far from the cells that it serves.
set adopted 0
foreach group [[block] getGroups] {
  set region [$group getRegion]
  set boxes [$region getBoundaries]
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
}
progress "gave $adopted new cells the region they stand in"

# Legalize
# A tie cell that abuts some cells breaks a spacing rule, so it gets a site
# of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
progress "legal placement"

save_stage 8_detail_place
write_verilog $flow_dir/8_detail_place.v

# Time setup at the slow corner
# The constraints carry the derates: 5% on cells and wires, 10% on the memories.
estimate_parasitics -placement

# Write the slack of each clock
set summary [open $report_dir/setup_summary.txt w]
puts $summary [format "%-10s %9s %11s %9s" clock wns_ns tns_ns failing]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set wns 1e9
  set tns 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0.0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-10s %9.3f %11.3f %9d" $name $wns $tns $failing]
  progress [format "setup %s: worst slack %.3f ns, total %.3f ns, %d failing ends" $name $wns $tns $failing]
}
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
  > $report_dir/setup_ends.txt
report_design_area
