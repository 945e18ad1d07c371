# Slew ECO

source [file join [file dirname [info script]] stage.tcl]
open_stage 13_fill
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the filled layout
# The parasitics are the ones extracted from 13_fill.def, one file a corner.
read_modes [dict create ss $flow_dir/13_fill_ss.spef ff $flow_dir/13_fill_ff.spef]

# Lift the scan controls' case analysis
# The timer gives a constant net no slew, so the trees of scan_en and
# scan_mode would look clean, while sign-off holds their slews to the limit
# all the same (1.9 ns were found there). The values are set again before
# the final reports.
set scan_controls [get_ports {scan_en scan_mode}]
set held {}
foreach mode {func shift} {
  set_mode $mode
  foreach port $scan_controls {
    dict set held $mode [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis $scan_controls
}
set_mode func

# Find pins over the slew trigger
# The extraction is sign-off's, so a net is edited only where a pin comes
# within 10 ps of the 0.5 ns limit of the constraints (the flow's routed
# timing agrees with sign-off's within a few ps). An edit aims for the
# target, which keeps the same 10% of the limit in hand as repair does,
# since the edited nets are routed again. Run C36 edited every net over the
# target and put three buffers on a net at 0.472 ns, and chains of them on
# the worst path, which cost it about 1.2 ns. Clock nets are left to the
# tree.
set slew_trigger 0.49
set slew_target 0.45
set split_reach 200.0

proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  return $worst
}

proc slew_list {target} {
  set over {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set slew [pin_slew $iterm]
      if {$slew > $target} {
        lappend over [list [$iterm getName] [$net getName] $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $over]
}

proc load_reach {net} {
  global diode_cell
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - driver_x driver_y
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
      lassign [$iterm getAvgXY] - x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  return [um $reach]
}

proc write_slew_list {file over} {
  set out [open $file w]
  puts $out [format "%-64s %-24s %8s" pin net slew_ns]
  foreach item $over {
    puts $out [format "%-64s %-24s %8.3f" {*}$item]
  }
  close $out
}

set before [slew_list $slew_trigger]
write_slew_list $report_dir/14_eco_before_slews.txt [slew_list $slew_target]
progress "[llength $before] pins over $slew_trigger ns"

# Size a driver up
# The driver takes the smallest stronger cell of its family that brings its
# net under the target without pushing its own inputs over, else the one
# that comes nearest. Registers keep their size, so that no clock net is
# touched.
proc size_driver {inst net} {
  global slew_target
  set master [[$inst getMaster] getName]
  set best $master
  set best_slew [net_slew $net]
  if {[[$inst getMaster] isSequential] || ![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return [list $best $best_slew]
  }
  set sizes [lsort -integer [lsort -unique [lmap cell [get_lib_cells ${family}_*] {
    regsub {.*_} [get_name $cell] {}
  }]]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set input_limit [tcl::mathfunc::max $slew_target {*}[lmap input $inputs {net_slew $input}]]
  foreach stronger $sizes {
    if {$stronger <= $size} {
      continue
    }
    replace_cell [$inst getName] ${family}_$stronger
    set slew [net_slew $net]
    set input_slew [tcl::mathfunc::max 0.0 {*}[lmap input $inputs {net_slew $input}]]
    if {$input_slew <= $input_limit && $slew < $best_slew} {
      set best ${family}_$stronger
      set best_slew $slew
    }
    if {$best_slew <= $slew_target} {
      break
    }
  }
  replace_cell [$inst getName] $best
  return [list $best $best_slew]
}

# Place a buffer half way
# The point lies half way to the far loads along an L-shaped path, the
# horizontal leg first unless that point falls on a memory, which the
# legalizer would then push far away.
proc on_macro {x y} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc half_way {x0 y0 x1 y1} {
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set step_x [expr {min($span, abs($x1 - $x0))}]
  set horizontal [list [expr {$x0 + ($x1 > $x0 ? $step_x : -$step_x)}] \
                    [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($span - $step_x)}]]
  set step_y [expr {min($span, abs($y1 - $y0))}]
  set vertical [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($span - $step_y)}] \
                  [expr {$y0 + ($y1 > $y0 ? $step_y : -$step_y)}]]
  foreach point [list $horizontal $vertical] {
    if {![on_macro {*}$point]} {
      return $point
    }
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Buffer the far loads
# The buffer drives the farthest load and the loads within half of the
# longest reach of it, so that loads on opposite sides of the driver are
# split one side at a time (in run C36 a driver between two loads 400 um to
# each side took a buffer at its own place in every round, since the mean
# of the far loads fell on the driver). Antenna diodes are no loads here,
# since the net's diodes are taken off, and neither are the pins of cells
# under dont_touch, such as the memories' clock gates, since no buffer may
# be put ahead of them.
proc split_net {net} {
  global buffer_cell diode_cell
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell
        && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads $iterm
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set reach -1
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set far_x $x
      set far_y $y
    }
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    if {abs($x - $far_x) + abs($y - $far_y) <= $reach / 2} {
      lappend far [$load getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [half_way $driver_x $driver_y [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] x y
  set location [list [um $x] [um $y]]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $far -location $location \
                -buffer_name eco_slew -net_name eco_slew]
  return [list [get_name $buffer] $location [llength $far]]
}

# Take half of the loads off a slow driver
# Where the driver is at its largest size and its own output is still slow,
# the farther half of its loads moves to a buffer among them.
proc split_loads {net} {
  global buffer_cell diode_cell
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell
        && ![[$iterm getInst] isDoNotTouch]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads [lsort -integer -index 3 [lmap load $loads {
    lassign $load iterm x y
    list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set location [list [um [expr {$sum_x / [llength $far]}]] [um [expr {$sum_y / [llength $far]}]]]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $far {[lindex $load 0] getName}] \
                -location $location -buffer_name eco_slew -net_name eco_slew]
  return [list [get_name $buffer] $location [llength $far]]
}

# Buffer a weak driver beside it
# A driver at its largest size that is slow on one or two loads drives
# them through a small buffer placed next to it, whose input loads it less
# than the wire and a large buffer would.
proc isolate_loads {net} {
  global isolation_cell diode_cell
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell
        && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads [$iterm getName]
    }
  }
  lassign [$driver getAvgXY] - x y
  set location [list [um $x] [um $y]]
  set buffer [insert_buffer -buffer_cell $isolation_cell -load_pins $loads -location $location \
                -buffer_name eco_slew -net_name eco_slew]
  return [list [get_name $buffer] $location [llength $loads]]
}

# Move a driver toward loads that must stay as they are
# A kept cell, such as an SRAM wrapper's clock gate, takes no buffer ahead of
# its pin, so a long wire to it can only be shortened by moving its driver.
# Run C40 left a repair buffer 700 um of wire from the write gate of lane 3's
# deskew memory (0.519 ns at its GATE pin with the buffer at its largest
# size). The driver goes halfway to the loads' centre, and its input net is
# repaired in the next round if the move takes that over the target.
proc move_driver {inst net} {
  global diode_cell
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  lassign [$inst getLocation] x0 y0
  set x [expr {round(($x0 + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0)}]
  set y [expr {round(($y0 + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [um $x] [um $y]]
}

# Legalize the edited cells alone
# Every other cell is locked for the run and set back to placed after it.
# The tie cells' padding holds only for this run, since diodes of the
# antenna repair already sit beside some of them.
proc legalize {edited} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  progress "placed [dict size $edited] edited cells, [llength $locked] others held"
}

# Clear the wires of the touched nets
# The antenna diodes of a touched net go too. They stand where its old
# route needed them, so a split would otherwise drag the new wire back to
# them; the antenna repair after routing adds what the new route needs.
proc clear_wires {edited} {
  global diode_cell
  set touched {}
  dict for {name -} $edited {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set diodes 0
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} {
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  progress "cleared the wires of [dict size $touched] nets and took off $diodes of their antenna diodes"
}

# Route and check the antennas
# Rerouted long nets can break the rules again, and each pass repairs them
# on the new routes and routes again.
proc route_edits {} {
  global report_dir diode_cell antenna_margin
  detailed_route -output_drc $report_dir/14_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  progress "routed in detail"
  set pass 0
  while {[check_antennas -report_file $report_dir/14_antennas.txt] > 0 && $pass < 3} {
    incr pass
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/14_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    progress "repaired antennas, pass $pass"
  }
}

# Extract the edited layout
# The layout is written and extracted as sign-off extracts it.
proc read_extraction {} {
  global flow_dir
  write_def $flow_dir/14_eco.def
  read_parasitics [extract_def 14_eco]
}

# Repair in rounds
# A split net is timed only once it is routed, so a round that leaves new
# nets over the target is followed by another. Release 3.0's first layout
# left 3 pins over after three rounds (685, 97, 36, 3), so five are run.
set buffer_cell sky130_fd_sc_hd__buf_8
set isolation_cell sky130_fd_sc_hd__buf_4
set edits [open $report_dir/14_eco_edits.txt w]
remove_fillers
proc repair_slews {over first last} {
  global edits slew_target slew_trigger split_reach diode_cell
  for {set round $first} {$round <= $last && [llength $over] > 0} {incr round} {
    global_route -start_incremental
    set edited {}
    set left {}
    foreach name [lsort -unique [lmap item $over {lindex $item 1}]] {
      set net [[block] findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        lappend left $name
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set start [net_slew $net]
      lassign [size_driver $inst $net] best best_slew
      if {$best ne $master} {
        dict set edited [$inst getName] 1
        puts $edits [format "%d %-24s size %-24s %s to %s, %.3f to %.3f ns" $round $name [$inst getName] \
                       $master $best $start $best_slew]
      }

      # Split long wires
      # Where the far pins stay over the trigger though the driver is sized,
      # the wire itself is too slow. A sized driver that brings its net under
      # the trigger ends the net's repair: in run C36 each round sized the
      # last round's buffer to 0.465 ns and, being over the target, put
      # another beside it, without end. A net whose loads reach farther than
      # split_reach is split toward its farthest load, since a buffer beside
      # its driver, or among loads on both sides of it, leaves the long wire
      # as it was.
      if {$best_slew <= $slew_trigger} {
        continue
      }
      set load_count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell
            && ![[$iterm getInst] isDoNotTouch]} {
          incr load_count
        }
      }
      if {$load_count == 0} {
        if {[$inst isDoNotTouch]} {
          lappend left $name
        } else {
          set location [move_driver $inst $net]
          dict set edited [$inst getName] 1
          puts $edits [format "%d %-24s move %-25s to (%.1f, %.1f)" $round $name [$inst getName] {*}$location]
        }
        continue
      }
      if {[load_reach $net] > $split_reach} {
        lassign [split_net $net] buffer location count
        dict set edited $buffer 1
        puts $edits [format "%d %-24s split %-23s at (%.1f, %.1f), %d far pins" $round $name $buffer {*}$location $count]
      } elseif {$best_slew - [pin_slew $driver] <= 0.05 && $load_count <= 2} {
        lassign [isolate_loads $net] buffer location count
        dict set edited $buffer 1
        puts $edits [format "%d %-24s isolate %-21s at (%.1f, %.1f), %d pins" $round $name $buffer {*}$location $count]
      } elseif {$best_slew - [pin_slew $driver] > 0.05} {
        lassign [split_net $net] buffer location count
        dict set edited $buffer 1
        puts $edits [format "%d %-24s split %-23s at (%.1f, %.1f), %d far pins" $round $name $buffer {*}$location $count]
      } else {
        lassign [split_loads $net] buffer location count
        dict set edited $buffer 1
        puts $edits [format "%d %-24s unload %-22s at (%.1f, %.1f), %d far pins" $round $name $buffer {*}$location $count]
      }
    }
    flush $edits
    progress "round $round: [dict size $edited] cells edited, [llength $left] nets left as they are"
    if {[llength $left] > 0} {
      puts "flow: left, since no cell drives them or no buffer may go ahead of their loads: [join $left {, }]"
    }
    if {[dict size $edited] == 0} {
      global_route -end_incremental
      break
    }

    legalize $edited
    clear_wires $edited
    global_route -end_incremental
    route_edits
    read_extraction
    set over [slew_list $slew_trigger]
    progress "round $round: [llength $over] pins over $slew_trigger ns"
  }
  return $over
}

set over [repair_slews $before 1 5]

# Repair the last setup misses
# Timed with sign-off's extraction, the routed layout can miss setup at a few
# endpoints that repair before routing met on its estimates (run C33: two
# bits of lane 3's kept place, 0.091 ns short). Cells on the failing paths
# are sized and the edited nets are routed again as in the slew rounds. The
# scan controls are held as in the modes while the repair times the paths.
set eco_setup_margin 0.05
proc worst_setup_held {} {
  global held
  dict for {mode values} $held {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
  return [worst_slack -max]
}

proc release_controls {} {
  global scan_controls
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $scan_controls
  }
  set_mode func
}

proc repair_setup {} {
  global eco_setup_margin edits
  set worst_setup [worst_setup_held]
  progress [format "worst setup slack %.3f ns before the setup round" $worst_setup]
  if {$worst_setup < $eco_setup_margin} {
    set masters [dict create]
    foreach inst [[block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size
    set edited {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name]} {
        dict set edited $name 1
        puts $edits [format "setup %-24s added as %s" $name $master]
      } elseif {[dict get $masters $name] ne $master} {
        dict set edited $name 1
        puts $edits [format "setup %-24s size %s to %s" $name [dict get $masters $name] $master]
      }
    }
    flush $edits
    if {[dict size $edited] > 0} {
      legalize $edited
      clear_wires $edited
    }
    global_route -end_incremental
    if {[dict size $edited] > 0} {
      route_edits
      read_extraction
    }
    progress [format "setup round: %d cells edited, worst setup slack %.3f ns" [dict size $edited] [worst_slack -max]]
  }
  release_controls
}

# Repair hold on the routed layout
# The spare flops join the scan chains after the repair stage, so a chain's
# step from a spare flop on an early tap to a register on a late one is
# timed for hold only here (run C41: 0.163 ns short at ff into a scan input
# of the assembly's group register). Delay cells go on the failing paths
# and their nets are routed as in the slew rounds.
set eco_hold_margin 0.05
proc repair_hold {} {
  global eco_hold_margin edits held
  dict for {mode values} $held {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
  set worst_hold [worst_slack -min]
  progress [format "worst hold slack %.3f ns before the hold round" $worst_hold]
  if {$worst_hold < $eco_hold_margin} {
    set masters [dict create]
    foreach inst [[block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    set edited {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name]} {
        dict set edited $name 1
        puts $edits [format "hold %-24s added as %s" $name $master]
      } elseif {[dict get $masters $name] ne $master} {
        dict set edited $name 1
        puts $edits [format "hold %-24s size %s to %s" $name [dict get $masters $name] $master]
      }
    }
    flush $edits
    if {[dict size $edited] > 0} {
      legalize $edited
      clear_wires $edited
    }
    global_route -end_incremental
    if {[dict size $edited] > 0} {
      route_edits
      read_extraction
    }
    progress [format "hold round: %d cells edited, worst hold slack %.3f ns" [dict size $edited] [worst_slack -min]]
  }
  release_controls
}
repair_hold

# Repair the slews that the setup round left
# Its sizing is timed on the old routes, so a cell made smaller can drive its
# new route over the slew target (run C35's first pass left 5 pins at up to
# 0.67 ns). The slew rounds run again on the pins then over the target, and
# their buffers can cost the setup round's gain again (run C40's first ECO
# ended 0.163 ns short on lane 3's kept place after three such rounds), so
# setup and slew rounds alternate until both are met, three times at most.
for {set pass 0} {$pass < 3} {incr pass} {
  repair_setup
  set first [expr {6 + 3 * $pass}]
  set over [repair_slews [slew_list $slew_trigger] $first [expr {$first + 2}]]
  set worst_setup [worst_setup_held]
  release_controls
  progress [format "pass %d: %d pins over %.2f ns, worst setup slack %.3f ns" $pass [llength $over] $slew_trigger $worst_setup]
  if {[llength $over] == 0 && $worst_setup >= 0.0} {
    break
  }
}
progress "[llength $over] pins over $slew_trigger ns after the setup rounds"

# Cover the late cells with spares
# The antenna repairs of routing and the rounds above add buffers where
# their routes need them, after the spare stage planned its sites. In run
# C41 detailed routing put antload45 on a net that ran round a memory,
# 110 um from the nearest spare buffer. Each logic cell still short of a
# kind gets a lone spare of that kind at its place, on the low net of the
# nearest base tie, and the new spares are routed as the edits are.
set kind_of_master [dict create]
dict for {kind master} $spare_gates {
  dict set kind_of_master $master $kind
}
set cells_file $report_dir/14_eco_spare_logic.tsv
set spares_file $report_dir/14_eco_spares.tsv
set cells [open $cells_file w]
set spares [open $spares_file w]
puts $cells "name\tx_um\ty_um\tregion\tregister\tclock\tgroup\thost\ttarget\treach_um"
puts $spares "name\tkind\tcluster\tx_um\ty_um\tlate\tlone"
set base_ties {}
set number -1
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_base_tie[0-9]+$} $name]} {
    lappend base_ties [list $inst $x $y]
  }
  if {[regexp {^spare_base_([0-9]+)$} $name -> index]} {
    set number [expr {max($number, $index)}]
  }
  if {[string match spare_* $name]} {
    if {[dict exists $kind_of_master [$master getName]]} {
      puts $spares [format "%s\t%s\t-\t%.3f\t%.3f\t0\t0" $name [dict get $kind_of_master [$master getName]] $x $y]
    }
    continue
  }
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill_|decap|diode|conb)} [$master getName]]} {
    continue
  }
  puts $cells [format "%s\t%.3f\t%.3f\tfree\t%d\t-\t-\t1\t-\t0.0" $name $x $y [$master isSequential]]
}
close $cells
close $spares
set additions_file $report_dir/14_eco_spares_added.tsv
set planner [list python3 [file join [file dirname [info script]] spare_sites.py] --tier prune --cells $cells_file \
  --blocks $report_dir/spare_gates_blocks.tsv --spares $spares_file --out $report_dir/14_eco_spares_dropped.tsv \
  --kinds [join [dict keys $spare_gates] ,] --reach $spare_reach --buffer-reach $spare_buffer_reach \
  --flop-reach $spare_flop_reach --margin 0.0 --grid $spare_grid --additions $additions_file \
  --plan-margin $spare_plan_margin]
progress "covering the late cells: [join $planner]"
puts [exec {*}$planner 2>@1]

set input [open $additions_file]
gets $input
set additions {}
while {[gets $input line] >= 0} {
  lappend additions [split $line \t]
}
close $input
if {[llength $additions]} {
  global_route -start_incremental
  set added [dict create]
  foreach addition $additions {
    lassign $addition kind x y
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
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
        $iterm connect [[$nearest findITerm LO] getNet]
      }
    }
    $inst setDoNotTouch 1
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    dict set added $name 1
    puts $edits [format "spare %-24s added as %s at (%.1f, %.1f) on %s" $name [dict get $spare_gates $kind] $x $y \
      [$nearest getName]]
  }
  global_connect
  legalize $added
  clear_wires $added
  global_route -end_incremental
  route_edits
}
progress "added [llength $additions] lone spares beside the late cells"
close $edits

# Keep listed nets off met4 away from the memories
# The memories' views carry no antenna data of their own. Sign-off judged
# run C43's net into lane 0's din0[1], which rose to met4 26 um west of the
# memory, as charging the memory's gate alone (ratio 733 against 400),
# where the flow's check credits the driver's diffusion. Each net listed in
# top_layer_nets.txt gets its met4 outside the memories blocked and is
# routed again, up to four times while the router finds another met4
# run, and the blockages go once it is routed.
proc read_net_list {file} {
  set names {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $input
  return $names
}

proc top_layer_runs {net} {
  global flow_dir
  set def_name [$net getName]
  if {[string first "\\" $def_name] < 0} {
    set def_name [string map {[ \\[ ] \\]} $def_name]
  }
  set input [open $flow_dir/14_eco.def]
  set text [read $input]
  close $input
  set start [string first "\n    - $def_name (" $text]
  if {$start < 0} {
    return {}
  }
  set routes [string range $text $start [string first ";" $text $start]]
  set runs {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {met4 \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $routes] {
    set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
    set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
    if {![on_macro $x0 $y0] && ![on_macro $x1 $y1]} {
      lappend runs [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $runs
}

set top_layer_file [file join [file dirname [info script]] top_layer_nets.txt]
write_def $flow_dir/14_eco.def
set met4 [[ord::get_db_tech] findLayer met4]
set half_width [expr {[$met4 getWidth] / 2}]
set listed {}
foreach name [read_net_list $top_layer_file] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    progress "no net $name to keep off met4"
    continue
  }
  set runs [top_layer_runs $net]
  progress "[llength $runs] met4 runs of $name outside the memories"
  if {[llength $runs] > 0} {
    dict set listed $name $runs
  }
}
set blockages {}
for {set pass 1} {$pass <= 4 && [dict size $listed] > 0} {incr pass} {
  global_route -start_incremental
  dict for {name runs} $listed {
    foreach run $runs {
      lassign $run x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create [block] $met4 [expr {$x0 - $half_width}] \
        [expr {$y0 - $half_width}] [expr {$x1 + $half_width}] [expr {$y1 + $half_width}]]
    }
    odb::dbWire_destroy [[[block] findNet $name] getWire]
  }
  global_route -end_incremental
  route_edits
  write_def $flow_dir/14_eco.def
  set left {}
  dict for {name runs} $listed {
    set runs [top_layer_runs [[block] findNet $name]]
    progress "pass $pass: [llength $runs] met4 runs of $name outside the memories after routing"
    if {[llength $runs] > 0} {
      dict set left $name $runs
    }
  }
  set listed $left
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
progress "filled the rows"

# Write the final views
save_stage 14_eco
write_db $flow_dir/ppmrx.odb
write_def $flow_dir/ppmrx.def
write_verilog $flow_dir/ppmrx.v
write_abstract_lef $flow_dir/ppmrx.lef
progress "wrote the final views"

# Time the extracted layout
read_parasitics [extract_def ppmrx]
set after [slew_list $slew_target]
write_slew_list $report_dir/14_eco_after_slews.txt $after
progress "[llength $after] pins over $slew_target ns after the edits"

# Hold the scan controls again
dict for {mode values} $held {
  set_mode $mode
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func
report_slack 14_eco
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/14_eco_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/14_eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/14_eco_limits.txt
report_design_area
