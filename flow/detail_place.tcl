# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 7_scan_stitch
read_libraries
read_sdc $::env(FUNC_SDC)
audit_constraints SCD
source $platform_dir/setRC.tcl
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

# Repair slew and load
# No fanout limit is set, since no library or limit of the block has one:
# scan_en and the other wide nets get their buffer trees from the slew and
# load limits.
estimate_parasitics -placement
repair_design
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
