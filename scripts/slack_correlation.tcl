# Slack by endpoint

# The layout scripts of SLACK_ROOT are sourced where it is set, so that
# an older checkout's layout is timed with its own settings.
if {[info exists ::env(SLACK_ROOT)]} {
  set root $::env(SLACK_ROOT)
} else {
  set root [file join [file dirname [info script]] ..]
}
source [file join $root flow stage.tcl]
set database $::env(SLACK_DB)
set parasitics $::env(SLACK_PARASITICS)
set table $::env(SLACK_TABLE)
set slack_bound 4.0
if {[info exists ::env(SLACK_BOUND)]} {
  set slack_bound $::env(SLACK_BOUND)
}

# Checks to write, each a scene and a side
# With more than one, SLACK_TABLE is a folder that gets a table for each.
set checks {func_ss max}
if {[info exists ::env(SLACK_CHECKS)]} {
  set checks $::env(SLACK_CHECKS)
}

proc say {message} {
  puts "slack_correlation: $message"
}

# Open the layout
# SLACK_PARASITICS is placement or global_routing for the estimates, a
# folder with ppmrx_ss.spef and ppmrx_ff.spef, or a list of a corner and a
# SPEF file for each of ss and ff.
say "reading $database"
read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the layout anew
# With SLACK_PARASITICS set to extract, each corner is extracted here with
# the kit's rules of its side and the options of SLACK_EXTRACT, after the
# via resistances of SLACK_CUT_OHMS (a layer and ohms a cut) are set.
if {$parasitics eq "extract"} {
  if {[info exists ::env(SLACK_CUT_OHMS)]} {
    dict for {layer ohms} $::env(SLACK_CUT_OHMS) {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    say "via resistances set to $::env(SLACK_CUT_OHMS) ohm a cut"
  }
  set extract_options {}
  if {[info exists ::env(SLACK_EXTRACT)]} {
    set extract_options $::env(SLACK_EXTRACT)
  }
  file mkdir $table
  set parasitics {}
  foreach corner {ss ff} rules {max min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre {*}$extract_options
    write_spef $table/ppmrx_$corner.spef
    dict set parasitics $corner $table/ppmrx_$corner.spef
  }
  say "extracted both corners with options '$extract_options'"
}

if {$parasitics in {placement global_routing}} {
  read_modes $parasitics
} elseif {[file isdirectory $parasitics]} {
  read_modes [dict create ss $parasitics/ppmrx_ss.spef ff $parasitics/ppmrx_ff.spef]
} else {
  foreach corner {ss ff} {
    if {![dict exists $parasitics $corner] || ![file exists [dict get $parasitics $corner]]} {
      say "FAIL no SPEF for corner $corner in '$parasitics'"
      exit 1
    }
  }
  read_modes $parasitics
}
say "parasitics from $parasitics"

# Read the pins that paths must pass
set through {}
if {[info exists ::env(SLACK_THROUGH)] && $::env(SLACK_THROUGH) ne ""} {
  set input [open $::env(SLACK_THROUGH)]
  set names [split [string trim [read $input]] "\n"]
  close $input
  set through [get_pins $names]
  if {[llength $through] != [llength $names]} {
    say "FAIL [llength $names] pins in $::env(SLACK_THROUGH), [llength $through] found"
    exit 1
  }
  say "[llength $through] pins that every path must pass"
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_property $clock name]
}

# Write the worst path of each endpoint
# Rows carry the capture clock, the startpoint and the check, so that
# another timer's figures can be grouped by clock.
proc write_table {path scene side through} {
  global slack_bound
  set out [open $path w]
  puts $out "endpoint\tslack_ns\tclock\tstartpoint\tcheck"
  set options [list -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $slack_bound]
  if {[llength $through]} {
    lappend options -through $through
  }
  set count 0
  foreach end [find_timing_paths {*}$options] {
    puts $out [join [list [get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]] \
                       [clock_name [get_property $end endpoint_clock]] \
                       [get_full_name [get_property $end startpoint]] [$end check_role]] "\t"]
    incr count
  }
  close $out
  return $count
}

set several [expr {[llength $checks] > 2 || [llength $through]}]
if {$several} {
  file mkdir $table
} else {
  file mkdir [file dirname $table]
}
foreach {scene side} $checks {
  set path [expr {$several ? "$table/${scene}_$side.tsv" : $table}]
  set count [write_table $path $scene $side {}]
  say "$scene $side: $count endpoints under $slack_bound ns written to $path"
  if {$count == 0} {
    say "FAIL no endpoint read"
    exit 1
  }
  if {[llength $through]} {
    set path "$table/through_${scene}_$side.tsv"
    set count [write_table $path $scene $side $through]
    say "$scene $side: $count endpoints through the pins written to $path"
    if {$count == 0} {
      say "FAIL no path through the pins"
      exit 1
    }
  }
}

# Expand the worst paths of the slow corner
# The report lists the clock paths in full, as the sign-off reports do,
# for the worst core_clk endpoints and for those of SLACK_ENDPOINTS.
if {$several} {
  set count 40
  set options [list -path_delay max -scenes func_ss -format full_clock_expanded -fields {slew cap fanout} -digits 4]
  report_checks {*}$options -path_group core_clk -group_path_count $count -endpoint_path_count 1 \
    > $table/core_clk_paths.rpt
  if {[llength $through]} {
    report_checks {*}$options -through $through -path_group core_clk -group_path_count $count \
      -endpoint_path_count 1 > $table/through_core_clk_paths.rpt
  }
  if {[info exists ::env(SLACK_ENDPOINTS)] && $::env(SLACK_ENDPOINTS) ne ""} {
    set input [open $::env(SLACK_ENDPOINTS)]
    set ends [get_pins [split [string trim [read $input]] "\n"]]
    close $input
    report_checks {*}$options -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 \
      > $table/listed_paths.rpt
    if {[llength $through]} {
      report_checks {*}$options -through $through -to $ends -group_path_count [llength $ends] \
        -endpoint_path_count 1 > $table/through_listed_paths.rpt
    }
    say "expanded the paths of [llength $ends] listed endpoints"
  }
  say "expanded the $count worst core_clk paths at func_ss"
}
