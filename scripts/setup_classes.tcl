# Setup endpoints by unit and cause

source [file join [file dirname [info script]] .. flow stage.tcl]

# Inputs and limits
# Slack is read at func_ss against the margin that setup repair works to.
# A net is long by the half-perimeter of its pins, and wide above 16 loads.
set start_db $flow_dir/9_cts.odb
if {[info exists ::env(SETUP_CLASS_DB)]} {
  set start_db $::env(SETUP_CLASS_DB)
}
set out_dir $flow_dir
set scene func_ss
set slack_limit 0.5
set long_net_um 500.0
set wide_fanout 16
set worst_count 10

proc say {message} {
  puts "setup_classes: $message"
}

# Name the unit of a pin
# Lane and deskew indices are kept here and folded for the class table.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {deskew\[(\d+)\]} $name -> index]} {
      return "deskew\[$index\] SRAM"
    }
    if {[regexp {bank\[(\d+)\]} $name -> index]} {
      return "bank\[$index\] SRAM"
    }
    return SRAM
  }
  foreach pattern {
    {^(lane\[\d+\]\.u_[a-z_]+)\.}
    {^(u_lane_align\.deskew\[\d+\])\.}
    {^(u_lane_align\.u_[a-z_]+)\.}
    {^(u_[a-z_]+)\.}
  } {
    if {[regexp $pattern $name -> unit]} {
      return $unit
    }
  }
  return top
}

proc fold {unit} {
  regsub -all {\[\d+\]} $unit {[N]} unit
  return $unit
}

proc is_memory_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# Locate a pin in um
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  return [list [um $x] [um $y]]
}

# Measure a net once
# Half-perimeter of its pins in um and the number of loads.
proc net_figures {net} {
  global net_cache
  set name [get_full_name $net]
  if {[info exists net_cache($name)]} {
    return $net_cache($name)
  }
  set db_net [sta::sta_to_db_net $net]
  set box [$db_net getTermBBox]
  set length [um [expr {[$box dx] + [$box dy]}]]
  set loads 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  set net_cache($name) [list $length $loads]
  return $net_cache($name)
}

# Describe one path
# Levels are the cells between start and end. The hop is the distance from
# a driver to the load that the path takes, and the path's wire the sum of
# its hops. Delay is split into the synthesized cells, the buffers that the
# layout added (named as in the buffer report) and the wires.
set added_buffer {^(load_slew|eco_slew|max_cap|fanout|max_length|wire|rebuffer|split|hold|input|output)\d}

proc describe {path_end} {
  global long_net_um wide_fanout added_buffer
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set drivers 0
  set buffers 0
  set longest 0.0
  set longest_hop 0.0
  set path_um 0.0
  set widest 0
  set worst_slew 0.0
  set logic_ns 0.0
  set buffer_ns 0.0
  set wire_ns 0.0
  set driver {}
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_driver [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input" \
                           : [get_property $pin direction] eq "output"}]
    if {$is_driver} {
      if {$previous ne ""} {
        if {[regexp $added_buffer [get_full_name [get_cells -of_objects $pin]]]} {
          incr buffers
          set buffer_ns [expr {$buffer_ns + $arrival - $previous}]
        } else {
          set logic_ns [expr {$logic_ns + $arrival - $previous}]
        }
      }
      incr drivers
      set driver $pin
      lassign [net_figures [get_nets -of_objects $pin]] length loads
      set longest [expr {max($longest, $length)}]
      set widest [expr {max($widest, $loads)}]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    } elseif {$driver ne ""} {
      lassign [pin_xy $driver] x0 y0
      lassign [pin_xy $pin] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set longest_hop [expr {max($longest_hop, $hop)}]
      set path_um [expr {$path_um + $hop}]
      set wire_ns [expr {$wire_ns + $arrival - $previous}]
      set driver {}
    }
    set previous $arrival
  }
  lassign [pin_xy $start] x0 y0
  lassign [pin_xy $end] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[is_memory_pin $start] || [is_memory_pin $end]} {
    set cause "memory access"
  } elseif {$longest > $long_net_um} {
    set cause "long wire"
  } elseif {$widest > $wide_fanout} {
    set cause fanout
  } else {
    set cause "logic depth"
  }
  return [dict create slack [get_property $path_end slack] start [get_full_name $start] end [get_full_name $end] \
            start_unit [unit_of $start] end_unit [unit_of $end] levels [expr {$drivers - 1}] buffers $buffers \
            longest $longest hop $longest_hop path_um $path_um span $span fanout $widest slew $worst_slew \
            logic_ns $logic_ns buffer_ns $buffer_ns wire_ns $wire_ns cause $cause]
}

# List the endpoints under the margin
# Each is written with its figures, and the classes and the worst paths
# are printed and written beside them.
proc classify {label} {
  global scene slack_limit out_dir worst_count
  set path_ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
  set rows [lmap path_end $path_ends {describe $path_end}]
  say "$label: [llength $rows] endpoints under $slack_limit ns at $scene"

  # Count every setup scene
  set union {}
  foreach other {func_ss func_ff shift_ss shift_ff} {
    set ends [find_timing_paths -path_delay max -scenes $other -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
    foreach path_end $ends {
      dict set union [get_full_name [get_property $path_end endpoint]] 1
    }
    set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
    say "$label: $other [llength $ends] endpoints under $slack_limit ns, worst $worst"
  }
  say "$label: [dict size $union] endpoints under $slack_limit ns in some setup scene"

  # Write every endpoint
  set listing [open $out_dir/$label.tsv w]
  set columns {slack start end start_unit end_unit levels buffers longest hop path_um span fanout slew logic_ns buffer_ns
    wire_ns cause}
  puts $listing [join {slack_ns start end start_unit end_unit levels buffers longest_net_um longest_hop_um path_wire_um
    span_um fanout worst_slew_ns cell_ns buffer_ns wire_ns cause} \t]
  foreach row $rows {
    puts $listing [join [lmap column $columns {
      set value [dict get $row $column]
      expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.3f $value] : $value}
    }] \t]
  }
  close $listing

  # Count the classes
  # Rows keep the order of the first, and so the worst, endpoint of each.
  set classes {}
  foreach row $rows {
    set key [list [fold [dict get $row start_unit]] [fold [dict get $row end_unit]] [dict get $row cause]]
    set levels [dict get $row levels]
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 [dict get $row slack] $levels $levels 0.0]
    }
    lassign [dict get $classes $key] count worst fewest most widest_path
    dict set classes $key [list [incr count] $worst [expr {min($fewest, $levels)}] [expr {max($most, $levels)}] \
                             [expr {max($widest_path, [dict get $row path_um])}]]
  }
  set lines [list [format "%-26s %-26s %-14s %6s %9s %7s %8s" start_unit end_unit cause count worst_ns levels path_um]]
  dict for {key value} $classes {
    lassign $key start_unit end_unit cause
    lassign $value count worst fewest most widest_path
    lappend lines [format "%-26s %-26s %-14s %6d %9.3f %7s %8.0f" $start_unit $end_unit $cause $count $worst \
                     $fewest-$most $widest_path]
  }
  set causes {}
  foreach row $rows {
    dict incr causes [dict get $row cause]
  }
  lappend lines "" [format "%-14s %6s" cause count]
  foreach cause {"memory access" "long wire" fanout "logic depth"} {
    lappend lines [format "%-14s %6d" $cause [expr {[dict exists $causes $cause] ? [dict get $causes $cause] : 0}]]
  }

  # Show the worst paths
  lappend lines "" [format "%8s  %-60s %-60s %6s %7s %8s %8s %6s %7s %7s %7s" slack_ns start end levels buffers \
                       net_um path_um fanout cell_ns buf_ns wire_ns]
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    lappend lines [format "%8.3f  %-60s %-60s %6d %7d %8.0f %8.0f %6d %7.3f %7.3f %7.3f" [dict get $row slack] \
                     [dict get $row start] [dict get $row end] [dict get $row levels] [dict get $row buffers] \
                     [dict get $row longest] [dict get $row path_um] [dict get $row fanout] [dict get $row logic_ns] \
                     [dict get $row buffer_ns] [dict get $row wire_ns]]
  }
  set summary [open $out_dir/$label.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  report_checks -path_delay max -scenes $scene -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $out_dir/${label}_paths.txt
}

# Open the built tree
say "reading $start_db"
read_db $start_db
set_routing_layers -signal $signal_layers -clock $clock_layers
read_modes placement
classify before_repair_design

# Lift the scan controls' case analysis
set scan_controls [get_ports {scan_en scan_mode}]
set held {}
foreach mode {func shift} {
  set_mode $mode
  foreach port $scan_controls {
    dict set held $mode [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis $scan_controls
}

# Repair as the repair stage does
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
say "repaired design with slew and capacitance margins $slew_margin and $cap_margin %, wire length $max_wire_length um"

# Hold the scan controls again
dict for {mode values} $held {
  set_mode $mode
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func
classify before_setup_repair
