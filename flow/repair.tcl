# Timing repair

source [file join [file dirname [info script]] stage.tcl]
open_stage 9_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read both modes against the built tree
# Port budgets now count from the mean clock arrival. The shift mode brings
# the hold checks of the scan chains and of the lane inputs at their tester
# budget.
read_modes placement
report_slack 10_before_repair

# Lift the scan controls' case analysis
# Scan enable and scan mode are constant in both modes, so the timer gives
# their nets no slew and their buffer trees would be sized blind. Their
# values are kept and set again once the design is repaired.
set scan_controls [get_ports {scan_en scan_mode}]
set held {}
foreach mode {func shift} {
  set_mode $mode
  foreach port $scan_controls {
    dict set held $mode [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis $scan_controls
}

# Buffer the ports
buffer_ports
progress "buffered the ports"

# Repair slew, load and wire length
# A margin is kept for what the routes add to the placement's estimate. The
# timer here reads slews on long nets well under what sign-off finds (0.25
# against 1.76 ns on 2.4 mm of wire behind a buf_8), so long wires are also
# cut by length, which needs no slew estimate.
set_dont_use $small_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
unset_dont_use $small_buffers
progress "repaired design"

# Hold the scan controls again
dict for {mode values} $held {
  set_mode $mode
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func

# Keep the scan control trees as built
# Setup repair times the functional mode, where scan_en and scan_mode are
# constant, so it would take buffers out of their trees or shrink them, and
# sign-off, which still holds their slews to the limit, then found 1.5 ns.
proc control_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[control_tree [$output getNet]]
        }
      }
    }
  }
  return $nets
}
set kept {}
foreach port {scan_en scan_mode} {
  foreach net [control_tree [[[block] findBTerm $port] getNet]] {
    lappend kept [get_nets [$net getName]]
  }
}
set_dont_touch $kept
progress "kept [llength $kept] nets of the scan control trees"

# Keep the other control trees as built
# The reset tree has slack to spare, so setup repair would shrink its large
# buffers to save area, down to clkbuf_1 ahead of 600 um of wire.
set control_cells [get_cells -quiet control*]
set_dont_touch $control_cells
progress "kept [llength $control_cells] control tree buffers"

# Repair setup and hold
# Setup repair sizes and buffers but rebuilds no logic, so that the
# netlist stays close to the synthesized one for the equivalence check.
# Cutting it to the cells of failing paths alone (-few_cells) left a miss
# of 0.7 ns after the wire-length repair.
# Pad hold first
# Setup repair takes itself back when its sizing leaves hold worse than it
# found it, which the narrow hold slack after the tree invites. Hold repair
# pads with the hold cells alone, because most hold ends are the scan
# inputs of the gated spare flops, whose clocks come late in shift, and a
# chain of small buffers there costs more cells than one delay cell.
set hold_buffers [get_lib_cells {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*}]
set other_buffers [lmap cell $hold_buffers {
  if {[lsearch -exact $hold_cells [get_name $cell]] >= 0} continue
  set cell
}]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $other_buffers
set_dont_use $dont_use_cells
progress "repaired hold ahead of setup"

set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_moves {*}$setup_repair_options
progress "repaired setup"

# Take back the sizing on paths with slack
# Setup repair sizes every cell that it times, most of them on paths that
# already met, which took some 41,000 um2 in run REL11. A cell that it
# made larger gets its old master back where the worst setup slack through
# it, in either mode, stays above the recovery slack, and a repair of the
# few cells on paths that then fail follows. Each cell is timed again once
# it is back, and keeps its new size where that leaves its path at or below
# the recovery slack, because setup repair leaves the worst path above it
# too, and taking back every cell of that path at once undid the repair.
proc output_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {min($worst, [get_property [get_pins [$iterm getName]] slack_max])}]
    }
  }
  return $worst
}

if {$recovery_slack > 0} {
  set restored 0
  set saved 0.0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [$inst isFixed]} {
      continue
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new || [$old getWidth] >= [$new getWidth]} {
      continue
    }
    if {[output_slack $inst] <= $recovery_slack} {
      continue
    }
    replace_cell $name [$old getName]
    if {[output_slack $inst] <= $recovery_slack} {
      replace_cell $name [$new getName]
      continue
    }
    set saved [expr {$saved + ([$new getWidth] - [$old getWidth]) * [$new getHeight]}]
    incr restored
  }
  progress [format "took back the sizing of %d cells, %.0f um2" $restored [expr {$saved / 1e6}]]
  repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_moves -few_cells
  progress "repaired setup on the few cells"
}

# Recover power on paths with slack
if {$power_recovery > 0} {
  repair_timing -recover_power $power_recovery -setup_margin $setup_margin {*}$power_recovery_options
  progress "recovered power"
}
unset_dont_touch $kept
unset_dont_touch $control_cells
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $other_buffers
set_dont_use $dont_use_cells
progress "repaired hold"

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 10_repair

# Report
estimate_parasitics -placement
report_slack 10_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_repair_limits.txt
report_checks -path_delay max -scenes func_ss -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/10_repair_setup_paths.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/10_repair_hold_paths.txt
report_design_area
