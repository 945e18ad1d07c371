# Power recovery estimates

# Read sign-off's power inputs
# The libraries, layout, parasitics and activity are those of a sign-off
# power run, so the first total must equal that run's table.
set power_dir $::env(POWER_DIR)
set out_dir $::env(RECOVERY_DIR)
file mkdir $out_dir
read_liberty $::env(POWER_CELL_LIB)
foreach lib [lsort [glob $power_dir/macro*.lib]] { read_liberty $lib }
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc

# Annotate the activity
# The activity file fills its own namespace, which must exist first.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

proc instance_total {instances} {
  set sum 0.0
  foreach inst $instances { set sum [expr {$sum + [lindex [sta::instance_power $inst $::scene] 3]}] }
  return $sum
}

proc milliwatts {watts} { format %.4f [expr {$watts * 1e3}] }

# Check the total against sign-off's table
set leaves [sta::network_leaf_instances]
set total [instance_total $leaves]
puts "power_recovery: [llength $leaves] instances, [milliwatts $total] mW"
set table_total 0.0
set handle [open $::env(POWER_TABLE)]
gets $handle
set number 1
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "power_recovery: FAIL line $number of $::env(POWER_TABLE) is unparsed"
    exit 1
  }
  set table_total [expr {$table_total + [lindex $fields 5]}]
}
close $handle
if {abs($total - $table_total) > 1e-6 * $table_total} {
  puts "power_recovery: FAIL the session reads [milliwatts $total] mW, the table [milliwatts $table_total] mW"
  exit 1
}
puts "power_recovery: equal to the table's [milliwatts $table_total] mW"

# Find the registers and their clock pins
set registers {}
foreach inst $leaves {
  set cell [get_property $inst ref_name]
  if {[regexp {__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+$} $cell]} { lappend registers $inst }
}
if {![llength $registers]} {
  puts "power_recovery: FAIL no registers in the layout"
  exit 1
}
puts "power_recovery: [llength $registers] registers"

# Silence each register's data pins and write its clock-pin power
# Each data pin keeps its duty, so the clock arcs see the same states. All
# activities are read before any is set, because a read after a set
# propagates the whole design's activity again.
set saved {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} continue
    lappend saved $pin [lrange [get_property $pin activity] 0 1]
  }
}
foreach {pin activity} $saved { sta::set_power_pin_activity $pin 0 [lindex $activity 1] }
set handle [open $out_dir/registers.tsv w]
puts $handle "instance\tcell\tclock_density\tq_density\tenable_duty\tclock_w\ttotal_w"
set clock_part 0.0
foreach inst $registers {
  set clock_power [lindex [sta::instance_power $inst $scene] 3]
  set clock_part [expr {$clock_part + $clock_power}]
  dict set clock_of $inst $clock_power
}
foreach {pin activity} $saved { sta::set_power_pin_activity $pin {*}$activity }
foreach inst $registers {
  set clock_density 0
  set q_density 0
  set enable_duty -
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    set activity [get_property $pin activity]
    switch -- $name {
      CLK - GATE_N - GATE { set clock_density [lindex $activity 0] }
      Q { set q_density [lindex $activity 0] }
      DE { set enable_duty [lindex $activity 1] }
    }
  }
  puts $handle [join [list [plain $inst] [get_property $inst ref_name] $clock_density $q_density $enable_duty \
    [dict get $clock_of $inst] [lindex [sta::instance_power $inst $scene] 3]] \t]
}
close $handle
puts "power_recovery: registers' clock pins [milliwatts $clock_part] mW of [milliwatts [instance_total $registers]] mW"

# Measure the spare flops' clock nets
# The spare view names the flops. Each clock net's wire is shared out over
# its loads to price the branch that a gate would take off it.
set handle [open $::env(SPARE_VIEW)]
set spare_flops {}
while {[gets $handle line] >= 0} {
  if {[regexp {^#|^name } $line]} continue
  if {[lindex $line 8] ne "-"} { lappend spare_flops [lindex $line 0] [lindex $line 8] [lindex $line 2] [lindex $line 3] }
}
close $handle
set handle [open $out_dir/spare_flops.tsv w]
puts $handle "instance\tcell\tclock\tregion\tcluster\tclock_density\tslew_ns\tnet\tnet_loads\tnet_pin_pf\tnet_wire_pf\tpin_pf\tpower_w"
foreach {name clock region cluster} $spare_flops {
  set inst [get_cells $name]
  set pin [get_pins $name/CLK]
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -of_objects $net -filter {direction == input}]]
  puts $handle [join [list $name [get_property $inst ref_name] $clock $region $cluster \
    [lindex [get_property $pin activity] 0] [get_property $pin slew_max_rise] [plain $net] $loads \
    [expr {[$net pin_capacitance $scene max] * 1e12}] [expr {[$net wire_capacitance $scene max] * 1e12}] \
    [get_property [$pin liberty_port] capacitance] [lindex [sta::instance_power $inst $scene] 3]] \t]
}
close $handle
if {![llength $spare_flops]} {
  puts "power_recovery: FAIL no spare flops in $::env(SPARE_VIEW)"
  exit 1
}
puts "power_recovery: [expr {[llength $spare_flops] / 4}] spare flops measured"

# Try a smaller drive on each clock leaf buffer
# A buffer takes the smaller master only where the slowest of its loads
# stays within the slew bound, judged alone at tt on these parasitics. The
# power is read once before and once after all changes, because each read
# after a change propagates the whole design's activity again.
set slew_bound $::env(LEAF_SLEW_NS)
set before_leaves [instance_total [get_cells clkbuf_*]]
set before_all [instance_total $leaves]
set handle [open $out_dir/leaf_drive.tsv w]
puts $handle "instance\tcell\tsmaller\tloads\tload_pf\tslew_ns\tsmaller_slew_ns\tdelay_ns\tsmaller_delay_ns\tkept"

proc buffer_delay {inst} {
  set delay 0
  foreach edge [get_timing_edges -of_objects $inst] {
    set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  }
  return $delay
}

set kept_count 0
set tried 0
foreach inst [get_cells clkbuf_leaf_*] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(sky130_fd_sc_hd__clkbuf_)(\d+)$} $cell -> stem drive] || $drive < 8} continue
  set smaller $stem[expr {$drive / 2}]
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter {direction == output}]]
  set loads [get_pins -of_objects $net -filter {direction == input}]
  set slew 0
  foreach load $loads { set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}] }
  set delay [buffer_delay $inst]
  replace_cell $inst $smaller
  set smaller_delay [buffer_delay $inst]
  set smaller_slew 0
  foreach load $loads { set smaller_slew [expr {max($smaller_slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}] }
  set kept [expr {$smaller_slew <= $slew_bound}]
  if {!$kept} { replace_cell $inst $cell } else { incr kept_count }
  incr tried
  puts $handle [join [list [plain $inst] $cell $smaller [llength $loads] [expr {[$net capacitance $scene max] * 1e12}] \
    $slew $smaller_slew $delay $smaller_delay $kept] \t]
}
close $handle
set after_leaves [instance_total [get_cells clkbuf_*]]
set after_all [instance_total $leaves]
puts "power_recovery: $kept_count of $tried leaf buffers take half the drive within [expr {$slew_bound * 1e3}] ps"
puts "power_recovery: clock buffers [milliwatts $before_leaves] to [milliwatts $after_leaves] mW, all cells [milliwatts $before_all] to [milliwatts $after_all] mW"
