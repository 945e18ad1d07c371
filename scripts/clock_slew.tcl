# Clock slew at the registers

source [file join [file dirname [info script]] .. flow settings.tcl]

set passed 0
set failed 0

proc say {message} {
  puts "clock_slew: $message"
}

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "pass $name: $detail"
  } else {
    incr failed
    say "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  say "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# Value at a fraction of a sorted list
proc percentile {values fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
  return [lindex $values $index]
}

proc median {values} {
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  expr {0.5 * ([lindex $values $middle-1] + [lindex $values $middle])}
}

# Pick the corner
set corner $::env(CLOCK_SLEW_CORNER)
set liberty_dir [file dirname $slow_liberty]
switch -- $corner {
  ss { set cell_liberty $slow_liberty }
  tt { set cell_liberty $liberty_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
  ff { set cell_liberty $fast_liberty }
  default {
    say "FAIL corner: unknown corner '$corner'"
    say "0 passed, 1 failed"
    exit 1
  }
}
set bound $::env(CLOCK_SLEW_BOUND)
set spef [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : ""}]
set table [expr {[info exists ::env(CLOCK_SLEW_TABLE)] ? $::env(CLOCK_SLEW_TABLE) : ""}]
set over [expr {[info exists ::env(CLOCK_SLEW_OVER)] ? $::env(CLOCK_SLEW_OVER) : ""}]

# Read the database
set database $::env(CLOCK_SLEW_DB)
foreach file [concat $database $spef $over] {
  if {![file exists $file]} {
    say "FAIL inputs: $file is missing"
    say "0 passed, 1 failed"
    exit 1
  }
}
read_db $database
read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
set block [ord::get_db_block]

# Check that the tree stands
# Before the tree each clock port drives every sink, more than a wide net.
set tree_built 1
foreach port {core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  if {[[[$block findBTerm $port] getNet] getITermCount] > $wide_net_pins} {
    set tree_built 0
  }
}

# Read the functional constraints
set ::clock_tree_built $tree_built
read_sdc constraints/ppmrx_func.sdc
set_propagated_clock [all_clocks]

# Annotate parasitics
# Without a parasitics file the wires are estimated from placement, with the
# layers and values that the tree builder used.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Apply a deliberate fault for the check's own tests
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  say "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

say "read [file tail $database] at $corner ([file tail $cell_liberty]), parasitics $parasitics"
result clock_tree $tree_built "[expr {$tree_built ? {built} : {not built, every clock port drives its sinks}}]"

# Check the annotation of the clock nets
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  if {![regexp {Found [0-9]+ unannotated} $annotation]} {
    lappend unannotated "(annotation report unread)"
  }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin is_clock]} {
      lappend unannotated $name
    }
  }
  result parasitics [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] clock drivers without parasitics [lrange $unannotated 0 4]"
}

# Collect the register clock pins
# Clock gates are part of the tree and macros have their own limits.
set slews {}
foreach pin [all_registers -clock_pins] {
  set cell [file tail [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
  if {$cell in $sram_masters || [string match {sky130_fd_sc_hd__s?dlclkp_*} $cell]} {
    continue
  }
  lappend slews [list [get_full_name $pin] [expr {1000.0 * [get_property $pin slew_max]}]]
}
set count [llength $slews]
if {$count == 0} {
  result registers 0 "no register clock pins found"
  finish
}

# Report the spread
set slews [lsort -real -index 1 $slews]
set values [lsearch -all -inline -index 1 -subindices $slews *]
lassign [lindex $slews end] worst_pin worst
say [format "%d register clock pins, median %.1f ps, 99th percentile %.1f ps, worst %.1f ps" $count \
  [median $values] [percentile $values 0.99] $worst]
say "  worst $worst_pin"
set over_bound 0
foreach value $values {
  if {$value > $bound} {
    incr over_bound
  }
}
result "register clock slew" [expr {$over_bound == 0}] \
  [format "%.1f ps at worst, %d of %d pins over %.1f ps" $worst $over_bound $count $bound]

# Write the slew of every pin
if {$table ne ""} {
  set output [open $table w]
  foreach item $slews {
    puts $output [format "%s\t%.3f" {*}$item]
  }
  close $output
  say "wrote $table"
}

# Compare with another table
# Each pin's ratio of this slew over the other's, for all pins and for the
# slowest tenth here, where a target binds.
if {$over ne ""} {
  set input [open $over]
  set other {}
  foreach line [split [string trim [read $input]] "\n"] {
    lassign [split $line "\t"] name value
    dict set other $name $value
  }
  close $input
  set ratios {}
  set slow_ratios {}
  set index 0
  foreach item $slews {
    lassign $item name value
    incr index
    if {![dict exists $other $name]} {
      continue
    }
    set ratio [expr {$value / [dict get $other $name]}]
    lappend ratios [list $ratio $name]
    if {$index > 0.9 * $count} {
      lappend slow_ratios $ratio
    }
  }
  set ratios [lsort -real -index 0 $ratios]
  set values [lsearch -all -inline -index 0 -subindices $ratios *]
  set slow_ratios [lsort -real $slow_ratios]
  result "pins matched in [file tail $over]" [expr {[llength $ratios] == $count}] "[llength $ratios] of $count"
  say [format "ratio over %s: median %.3f, 90th %.3f, 99th %.3f, 99.9th %.3f, min %.3f, max %.3f" [file tail $over] \
    [median $values] [percentile $values 0.9] [percentile $values 0.99] [percentile $values 0.999] \
    [lindex $values 0] [lindex $values end]]
  say "  highest [lindex $ratios end 1]"
  say [format "ratio of the slowest tenth here: median %.3f, 99th %.3f, max %.3f" \
    [median $slow_ratios] [percentile $slow_ratios 0.99] [lindex $slow_ratios end]]
  if {[dict exists $other $worst_pin]} {
    say [format "ratio at the worst pin here: %.3f" [expr {$worst / [dict get $other $worst_pin]}]]
  }
}

finish
