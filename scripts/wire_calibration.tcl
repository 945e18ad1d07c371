# Wire estimate probe

source [file join [file dirname [info script]] .. flow settings.tcl]
set database $::env(CAL_DB)
set parasitics $::env(CAL_PARASITICS)
set table $::env(CAL_TABLE)
file mkdir [file dirname $table]

proc progress {message} {
  puts "wire_calibration: $message"
}

# Read the slow corner
read_liberty $slow_liberty
foreach master $sram_masters {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers
progress "read $database"

# Set the wire values
# CAL_RC names a file of wire values that replaces what the platform sets.
source $platform_dir/setRC.tcl
if {[info exists ::env(CAL_RC)] && $::env(CAL_RC) ne ""} {
  source $::env(CAL_RC)
  progress "wire values from $::env(CAL_RC)"
}

# Estimate or read the parasitics
# An estimate is written out too, so that its resistance and capacitance
# can be set beside the extraction's.
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics -spef_file $::env(CAL_SPEF_OUT)
} else {
  read_spef $parasitics
  report_parasitic_annotation
}
progress "parasitics from $parasitics"

# Read the functional mode
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Lift the scan controls' case analysis
# The timer gives a constant net no slew, and the scan control trees are
# among the longest nets.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Write slew, wire delay and load at every pin
# One line a pin: net, kind, role, pin, master, slew and the delay of the
# wire from the driver (ns), and the pin's capacitance (pF). Ports are
# written with the master "port" and no capacitance.
proc pin_of {item} {
  if {[string match *dbBTerm* $item]} {
    return [get_ports [$item getName]]
  }
  return [get_pins [$item getName]]
}

proc pin_capacitance {master item} {
  global pin_capacitances
  if {$master eq "port"} {
    return 0
  }
  set key $master/[[$item getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) 0
    if {![catch {get_lib_pins $key} lib_pin] && [llength $lib_pin] == 1} {
      set pin_capacitances($key) [get_property $lib_pin capacitance]
    }
  }
  return $pin_capacitances($key)
}

proc wire_delay {driver load} {
  if {[catch {get_timing_edges -from $driver -to $load} edges]} {
    return -1
  }
  if {[llength $edges] != 1} {
    return -1
  }
  return [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
}

set out [open $table w]
puts $out [join {net kind role pin master slew_ns delay_ns cap_pf} "\t"]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK}} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $master]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $master]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $bterm port]
    } else {
      lappend loads [list $bterm port]
    }
  }
  if {$driver eq {} || $loads eq {}} {
    continue
  }
  set name [$net getName]
  lassign $driver item master
  set driver_pin [pin_of $item]
  puts $out [join [list $name $kind driver [get_full_name $driver_pin] $master \
                     [format %.5f [get_property $driver_pin slew_max]] 0 0] "\t"]
  foreach load $loads {
    lassign $load item master
    set pin [pin_of $item]
    puts $out [join [list $name $kind load [get_full_name $pin] $master \
                       [format %.5f [get_property $pin slew_max]] [format %.5f [wire_delay $driver_pin $pin]] \
                       [pin_capacitance $master $item]] "\t"]
  }
  incr count
}
close $out
progress "wrote $count nets to $table"
