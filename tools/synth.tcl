# Receiver synthesis

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top $::env(SYNTH_TOP)
puts "synth: $top from [llength $sources] sources into $out"

# Libraries
# The slow cell library comes first, since the first Liberty file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_LEF)

# Bar scan flops and special cells
# Scan flops are swapped in by the layout flow, so synthesis maps to plain flops.
# a222oi comes in one size only, whose output passes the slew limit at ss as
# soon as its inputs come from clocked registers, and layout gave each of its
# 869 uses one or two buffers.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__a222oi_1}

# Keep registers
# Equal and constant registers stay, so that per-lane registers are never merged across the die
# and the registers of the netlist pair with those of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Module breakdown
# Only for counting cells by module; the netlist of record is flat.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  set_keep_hierarchy -all
}

# Read design
read_rtl -top $top {*}$sources
puts "synth: constraints $sdc"
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# Build
# High effort builds the netlist in 28,971 cells against 31,245 at the default,
# and the layout adds its repairs to fewer, smaller cells.
puts "synth: building"
synthesize -effort high -stages $out/stages
report_results
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# Write netlist
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"

# Count cells
# A hierarchical netlist lists each module once, so its breakdown is read from the cell usage instead.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  exit 0
}
set counts [dict create]
set total 0
set flops 0
set gates 0
set macros 0
set channel [open $out/$top.v]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(sky130_\S+)\s+(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  incr total
  set levels [split [string trimleft $name \\] .]
  if {[llength $levels] == 1} {
    set group "(unnamed logic)"
  } elseif {[string match {*\[*} [lindex $levels 0]]} {
    set group [join [lrange $levels 0 1] .]
  } else {
    set group [lindex $levels 0]
  }
  dict incr counts $group
  if {[regexp {__(e?dfx|dfr|dfs|dfb|edf)} $cell]} {
    incr flops
  } elseif {[string match *__sdlclkp* $cell]} {
    incr gates
  } elseif {[string match sky130_sram_* $cell]} {
    incr macros
  }
}
close $channel

set report [open $out/cells.txt w]
puts $report "total $total"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
foreach module [lsort [dict keys $counts]] {
  puts $report "named $module [dict get $counts $module]"
}
close $report
puts "synth: $total cells, $flops flops, $gates clock gates, $macros macros"
