# Scan chain trace of a netlist

lassign $argv netlist plusargs_file liberty
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "scan_chains: pass $name: $detail"
  } else {
    incr failed
    puts "scan_chains: FAIL $name: $detail"
  }
}

# Chain plan
# Chains 0 to 7 shift on the core clock, 8 to 11 on the lane clocks and 12 on the register clock.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Read the netlist
puts "scan_chains: reading $netlist"
set file [open $netlist]
set text [read $file]
close $file
set cells [dict create]
set loads [dict create]
set drivers [dict create]
set output_pins {X Y Q Q_N GCLK HI LO COUT SUM dout0 dout1}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    set target [net_name $target]
    set source [net_name $source]
    dict set cells "assign $target" {master assign pins {}}
    dict set cells "assign $target" pins [dict create A $source X $target]
    dict lappend loads $source [list "assign $target" A]
    dict set drivers $target [list "assign $target" X]
    continue
  }
  if {![regexp {^(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  set name [net_name $name]
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)} $body] {
    if {$net eq ""} {
      continue
    }
    set net [net_name $net]
    dict set pins $pin $net
    if {[lsearch -exact $output_pins $pin] >= 0} {
      dict set drivers $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
  dict set cells $name [dict create master $master pins $pins]
}
puts "scan_chains: [dict size $cells] cells"

proc master {name} {
  global cells
  return [dict get $cells $name master]
}

proc pin_net {name pin} {
  global cells
  set pins [dict get $cells $name pins]
  return [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
}

# Read the buffers and inverters of the cell library
# A cell with one input and one output whose function is that input, or
# its complement, passes the scan data on.
if {$liberty eq ""} {
  puts "scan_chains: FAIL no cell library given"
  puts "scan_chains: 0 passed, 1 failed"
  exit 1
}
puts "scan_chains: reading $liberty"
set repeaters [dict create]
proc add_repeater {cell inputs outputs} {
  global repeaters
  if {$cell eq "" || [llength $inputs] != 1 || [llength $outputs] != 2} {
    return
  }
  lassign $outputs pin function
  set function [string map {( "" ) "" " " ""} $function]
  if {$function eq [lindex $inputs 0]} {
    dict set repeaters $cell [list buffer $pin]
  } elseif {$function eq "![lindex $inputs 0]"} {
    dict set repeaters $cell [list inverter $pin]
  }
}
set file [open $liberty]
set cell ""
set pin ""
set inputs {}
set outputs {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    add_repeater $cell $inputs $outputs
    set cell $name
    set pin ""
    set inputs {}
    set outputs {}
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?input"?\s*;} $line]} {
    lappend inputs $pin
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    lappend outputs $pin $function
  }
}
add_repeater $cell $inputs $outputs
close $file
if {![dict size $repeaters]} {
  puts "scan_chains: FAIL no buffer or inverter in $liberty"
  puts "scan_chains: 0 passed, 1 failed"
  exit 1
}
puts "scan_chains: [dict size $repeaters] buffers and inverters in the library"

proc buffer_kind {name} {
  global repeaters
  set master [master $name]
  if {$master eq "assign"} {
    return buffer
  }
  if {[dict exists $repeaters $master]} {
    return [lindex [dict get $repeaters $master] 0]
  }
  return ""
}

# Loads of a net behind buffers
# Each load comes with the parity of the inverters on its way.
proc sinks {net parity} {
  global loads
  set result {}
  if {![dict exists $loads $net]} {
    return $result
  }
  foreach load [dict get $loads $net] {
    lassign $load name pin
    set kind [buffer_kind $name]
    if {$kind eq ""} {
      lappend result [list $name $pin $parity]
      continue
    }
    set output [expr {[master $name] eq "assign" ? [pin_net $name X] : [pin_net $name [lindex [dict get $::repeaters [master $name]] 1]]}]
    if {$output eq ""} {
      continue
    }
    lappend result [list "port $output" net $parity]
    set result [concat $result [sinks $output [expr {$parity ^ ($kind eq "inverter")}]]]
  }
  return $result
}

# Clock port behind a clock pin
proc clock_port {net} {
  global drivers
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $drivers $net]} {
      return $net
    }
    lassign [dict get $drivers $net] name pin
    if {[master $name] eq "assign"} {
      set net [pin_net $name A]
    } elseif {[pin_net $name CLK] ne ""} {
      set net [pin_net $name CLK]
    } elseif {[pin_net $name A] ne ""} {
      set net [pin_net $name A]
    } else {
      return ""
    }
  }
  return ""
}

# Count the scan flops of each clock
set flops_by_clock [dict create]
dict for {name cell} $cells {
  if {[dict exists $cell pins SCD]} {
    dict lappend flops_by_clock [clock_port [pin_net $name CLK]] $name
  }
}
dict for {clock flops} $flops_by_clock {
  puts "scan_chains: [llength $flops] scan flops on $clock"
}

# Trace each chain
set chained [dict create]
set lengths {}
set arguments {}
for {set index 0} {$index < 13} {incr index} {
  set expected_clock [lindex $chain_clocks $index]
  set out_port "scan_out\[$index\]"
  set net "scan_in\[$index\]"
  set parity 0
  set chain {}
  set problem ""
  set out_parity -1
  while {1} {
    set reached [sinks $net $parity]
    if {$net eq $out_port} {
      set out_parity $parity
    }
    foreach sink $reached {
      if {[lindex $sink 0] eq "port $out_port"} {
        set out_parity [lindex $sink 2]
      }
    }
    set next [lsearch -all -inline -index 1 -exact $reached SCD]
    if {$out_parity >= 0} {
      if {[llength $next] > 0} {
        set problem "forks at the scan output after [llength $chain] flops"
      }
      break
    }
    if {[llength $next] != 1} {
      set problem "breaks after [llength $chain] flops: [llength $next] scan inputs on $net"
      break
    }
    lassign [lindex $next 0] flop pin parity
    if {[dict exists $chained $flop]} {
      set problem "meets $flop twice"
      break
    }
    dict set chained $flop $index
    lappend chain $flop
    set net [pin_net $flop Q]
    if {$net eq ""} {
      set problem "ends on $flop, whose Q is open"
      break
    }
  }
  if {$problem eq ""} {
    set clocks [lsort -unique [lmap flop $chain {clock_port [pin_net $flop CLK]}]]
    if {$clocks ne [list $expected_clock]} {
      set problem "shifts on '$clocks', planned on $expected_clock"
    }
  }
  result "chain $index" [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "[llength $chain] flops on $expected_clock[expr {$out_parity ? {, inverted} : {}}]" : $problem}]
  if {$problem eq ""} {
    dict incr lengths $expected_clock [llength $chain]
    lappend arguments "+length_$index=[llength $chain]" "+invert_$index=$out_parity"
  }
}

# Check every scan flop is in its clock's chains
dict for {clock flops} $flops_by_clock {
  set in_chains [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : 0}]
  result "flops on $clock" [expr {$in_chains == [llength $flops]}] \
    "[llength $flops] scan flops, $in_chains in its chains"
}

# Write the lengths for the shift simulation
set file [open $plusargs_file w]
puts $file [join $arguments "\n"]
close $file
puts "scan_chains: $passed passed, $failed failed"
exit [expr {$failed > 0}]
