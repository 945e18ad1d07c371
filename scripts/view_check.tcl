# Timing models against the flat layout

set check_name view_check
set passed 0
set failed 0

proc say {message} {
  global check_name
  puts "$check_name: $message"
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

proc stop {message} {
  say "FAIL $message"
  say "0 passed, 1 failed"
  exit 1
}

set side $::env(VIEW_CHECK_SIDE)
set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set out_dir $::env(VIEW_CHECK_DIR)
set view_dir $::env(VIEW_DIR)

# Pin the threads
# The timer alone takes the thread count from its command line, and has no
# message filter.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(VIEW_THREADS)
  suppress_message STA 1010
}
file mkdir $out_dir
set stem ${mode}_$corner

# Tolerance
# A model may differ from the flat timing by 15 ps or 0.5% of the figure,
# whichever is larger. Both sides are timed from the same parasitics and
# constraints, so what stands between them is the model's tables, their
# interpolation in load and clock slew, and the cell derate that the model's
# delays take at the top. 15 ps is an eighth of the hold margin that the
# layout keeps at the fast corner, and below the 25 ps that a driver on the
# clock port adds to every arc, so that mistake fails on the short arcs.
set tolerance_ps 15.0
set tolerance_fraction 0.005

# Port groups
# Name, ports and clock of each group. Every port must have its arcs in every
# mode: setup and hold for inputs, the latest and earliest clock to output for
# outputs.
set groups {
  lane0            {lane0_data[*] lane0_valid}                                  lane0_clk
  lane1            {lane1_data[*] lane1_valid}                                  lane1_clk
  lane2            {lane2_data[*] lane2_valid}                                  lane2_clk
  lane3            {lane3_data[*] lane3_valid}                                  lane3_clk
  decoder_in       {dec_ready}                                                  core_clk
  decoder_out      {dec_valid dec_data[*] dec_keep[*] dec_marker}               core_clk
  register_in      {reg_req reg_write reg_addr[*] reg_wdata[*]}                 reg_clk
  register_out     {reg_ack reg_rdata[*]}                                       reg_clk
  scan_core        {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                    scan_out[7]}                                                core_clk
  scan_lane0       {scan_in[8] scan_out[8]}                                     lane0_clk
  scan_lane1       {scan_in[9] scan_out[9]}                                     lane1_clk
  scan_lane2       {scan_in[10] scan_out[10]}                                   lane2_clk
  scan_lane3       {scan_in[11] scan_out[11]}                                   lane3_clk
  scan_register    {scan_in[12] scan_out[12]}                                   reg_clk
}

# Measure every port of the groups
# Each port is timed from a budget of zero against its group's clock, so that
# a figure is the arc itself: the setup or hold requirement at an input, with
# the clock's own latency inside it, and the clock to output at an output.
# The worst edge and path of each port and clock give its figure.
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc measure {file} {
  global groups
  set figures [open $file w]
  foreach {group patterns clock} $groups {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs] > 0} {
      unset_input_delay $inputs
      set_input_delay 0.0 -clock [get_clocks $clock] $inputs
    }
    if {[llength $outputs] > 0} {
      unset_output_delay $outputs
      set_output_delay 0.0 -clock [get_clocks $clock] $outputs
    }
  }
  foreach {group patterns clock} $groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set input [expr {[get_property $port direction] eq "input"}]
      foreach delay {max min} {
        set check [expr {$input ? [dict get {max setup min hold} $delay] : [dict get {max out_max min out_min} $delay]}]
        set through [expr {$input ? "-from" : "-to"}]
        foreach end [find_timing_paths $through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          set arrival [ns [$end data_arrival_time]]
          if {$input} {
            set latency [ns [$end target_clk_delay]]
            set margin [ns [$end margin]]
            set figure [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
            set end_clock [get_name [get_property $end endpoint_clock]]
          } else {
            set figure $arrival
            set end_clock [get_name [get_property $end startpoint_clock]]
          }
          puts $figures [format "%s %s %s %s %.5f" $group $name $check $end_clock $figure]
        }
      }
    }
  }
  close $figures
}

# Write the model's constraints
# The flat constraints as read, less every command that names a pin, cell,
# net or library cell inside the block. What is left holds the clocks,
# derates, loads and case analysis at the ports.
proc write_port_constraints {flat_file port_file} {
  set input [open $flat_file]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|^current_design} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set output [open $port_file w]
  puts $output [join $kept "\n"]
  close $output
  return $dropped
}

# Write a top for the model
# One instance of the block, with every signal port wired straight to a top
# port of the same name.
proc write_wrapper {file} {
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set output [open $file w]
  puts $output "module ppmrx_top ([join [dict keys $buses] {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  ppmrx block (\n[join $connections ",\n"]\n  );"
  puts $output "endmodule"
  close $output
}

if {$side eq "flat"} {
  # Read the routed layout
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set liberty [dict get [dict create ss $slow_liberty ff $fast_liberty] $corner]
  set def $::env(VIEW_CHECK_DEF)
  set spef $view_dir/ppmrx_$corner.spef
  foreach file [list $def $spef] {
    if {![file exists $file]} {
      stop "flat: $file is missing"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $macro_dir/$master.lef
  }
  read_liberty $liberty
  foreach master $sram_masters {
    read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
  }
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  set_propagated_clock [all_clocks]
  say "flat: [file tail $def] with [file tail $spef] and [file tail $liberty] in $mode"

  # Hand the model its top and constraints
  write_sdc -no_timestamp $out_dir/flat_$stem.sdc
  set dropped [write_port_constraints $out_dir/flat_$stem.sdc $out_dir/ports_$stem.sdc]
  write_wrapper $out_dir/ppmrx_top.v
  say "flat: wrote the model's top and constraints, $dropped commands inside the block left out"

  measure $out_dir/flat_$stem.txt
  say "flat: measured [llength [split [string trim [exec cat $out_dir/flat_$stem.txt]] "\n"]] arcs"
  exit 0
}

# Scale one arc of a model copy
# A bad case scales every delay or constraint table of the pin's arcs of one
# timing type by a factor, and leaves the transition tables as they are.
proc scale_arc {pin timing_type factor} {
  global library_text
  set lines {}
  set in_pin 0
  set type ""
  set table ""
  set scaled 0
  foreach line [split $library_text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set in_pin [expr {$name eq $pin}]
      set type ""
      set table ""
    } elseif {$in_pin && [regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
    } elseif {$in_pin && [regexp {^\s*([a-z_]+)\([a-z_0-9]+\)\s*\{} $line -> table]} {
    } elseif {$in_pin && $type eq $timing_type && ![string match *transition $table] && [regexp {^\s*(values\()?"} $line]} {
      set numbers [regexp -all -inline {[-0-9.]+(?:e[-+]?[0-9]+)?} [lindex [regexp -inline {"[^"]*"} $line] 0]]
      set values [join [lmap number $numbers {format %.5g [expr {$number * $factor}]}] ,]
      regsub {"[^"]*"} $line "\"$values\"" line
      incr scaled
    }
    lappend lines $line
  }
  if {$scaled == 0} {
    error "no $timing_type table on pin $pin"
  }
  set library_text [join $lines "\n"]
  say "case: scaled $scaled rows of the $timing_type tables of $pin by $factor"
}

# Read the model
set library $view_dir/ppmrx_$stem.lib
foreach file [list $library $out_dir/ppmrx_top.v $out_dir/ports_$stem.sdc $out_dir/flat_$stem.txt] {
  if {![file exists $file]} {
    stop "model: $file is missing"
  }
}
if {[info exists ::env(VIEW_CHECK_CASE)] && $::env(VIEW_CHECK_CASE) ne ""} {
  say "applying $::env(VIEW_CHECK_CASE)"
  set input [open $library]
  set library_text [read $input]
  close $input
  source $::env(VIEW_CHECK_CASE)
  set library $out_dir/case_[file tail $library]
  set output [open $library w]
  puts -nonewline $output $library_text
  close $output
}
read_liberty $library
read_verilog $out_dir/ppmrx_top.v
link_design ppmrx_top
read_sdc $out_dir/ports_$stem.sdc
set_propagated_clock [all_clocks]
say "model: [file tail $library] in $mode"
measure $out_dir/model_$stem.txt

# Compare
proc read_figures {file} {
  set figures {}
  foreach line [split [string trim [exec cat $file]] "\n"] {
    lassign $line group port check clock figure
    dict set figures [list $group $port $check $clock] $figure
  }
  return $figures
}

proc cell {value pattern} {
  if {$value eq ""} {
    return "-"
  }
  return [format $pattern $value]
}

set flat [read_figures $out_dir/flat_$stem.txt]
set model [read_figures $out_dir/model_$stem.txt]
set table [open $out_dir/compare_$stem.txt w]
puts $table [format "%-6s %-6s %-14s %-16s %-8s %-10s %9s %9s %9s %8s %s" \
               mode corner group port check clock model_ns flat_ns diff_ps limit_ps verdict]
set rows {}
foreach {group patterns clock} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set checks [expr {[get_property $port direction] eq "input" ? {setup hold} : {out_max out_min}}]
    foreach check $checks {
      set key [list $group $name $check $clock]
      set model_figure [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
      set flat_figure [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
      if {$model_figure eq "" || $flat_figure eq ""} {
        set verdict [expr {$model_figure eq "" ? "no_model_arc" : "no_flat_path"}]
        set difference ""
        set limit ""
      } else {
        set difference [expr {($model_figure - $flat_figure) * 1000.0}]
        set limit [expr {max($tolerance_ps, $tolerance_fraction * abs($flat_figure) * 1000.0)}]
        set verdict [expr {abs($difference) <= $limit ? "ok" : "over"}]
      }
      lappend rows [list $group $check $name $model_figure $flat_figure $difference $limit $verdict]
      puts $table [format "%-6s %-6s %-14s %-16s %-8s %-10s %9s %9s %9s %8s %s" $mode $corner $group $name $check $clock \
                     [cell $model_figure %.4f] [cell $flat_figure %.4f] [cell $difference %.1f] [cell $limit %.1f] $verdict]
    }
  }
}
close $table

# Arcs against other clocks
# A figure whose path ends at another clock than its group's has no row in
# the table, so the clocks must agree on both sides.
set group_clock [dict create {*}[concat {*}[lmap {group patterns clock} $groups {list $group $clock}]]]
foreach {side figures} [list flat $flat model $model] {
  set stray {}
  dict for {key figure} $figures {
    lassign $key group port check clock
    if {$clock ne [dict get $group_clock $group]} {
      lappend stray "$port $check $clock"
    }
  }
  result "$side clocks" [expr {[llength $stray] == 0}] \
    [string trim "[llength $stray] figures against another clock than the group's [lrange $stray 0 3]"]
}

# Judge each group and check
# A group whose names match no port fails, so that a renamed port is not
# dropped from the check unseen.
say [format "%-14s %-8s %5s %10s %10s %9s %8s  %s" group check arcs model_ns flat_ns diff_ps limit_ps worst_port]
foreach {group patterns clock} $groups {
  if {[llength [get_ports -quiet $patterns]] == 0} {
    result "$group ports" 0 "no port matches $patterns"
    continue
  }
  foreach check {setup hold out_max out_min} {
    set selected [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $group] $check]
    if {[llength $selected] == 0} {
      continue
    }
    set missing [lsearch -all -inline -regexp -index 7 $selected {^no_}]
    set compared [lsearch -all -inline -regexp -index 7 $selected {^(ok|over)$}]
    set worst {}
    foreach row $compared {
      if {$worst eq "" || abs([lindex $row 5]) / [lindex $row 6] > abs([lindex $worst 5]) / [lindex $worst 6]} {
        set worst $row
      }
    }
    if {$worst ne ""} {
      lassign $worst - - port model_figure flat_figure difference limit
      say [format "%-14s %-8s %5d %10.4f %10.4f %9.1f %8.1f  %s" $group $check [llength $compared] \
             $model_figure $flat_figure $difference $limit $port]
    }
    set over [lsearch -all -inline -exact -index 7 $compared over]
    if {[llength $missing] > 0} {
      set first [lindex $missing 0]
      result "$group $check" 0 "[llength $missing] of [llength $selected] ports without a figure, first [lindex $first 2] ([lindex $first 7])"
    } elseif {[llength $over] > 0} {
      result "$group $check" 0 "[llength $over] of [llength $compared] arcs beyond the tolerance, worst [lindex $worst 2]\
        [format {%.1f ps against %.1f} [lindex $worst 5] [lindex $worst 6]]"
    } else {
      result "$group $check" 1 "[llength $compared] arcs within the tolerance"
    }
  }
}
say "table in $out_dir/compare_$stem.txt"
finish
