# Spare cell ECO

source [file join [file dirname [info script]] .. flow stage.tcl]
set start $::env(ECO_START)
set change_file $::env(ECO_CHANGE)
file mkdir $flow_dir/logs

# Read the change
# Each entry is recorded here and applied only once every name in it has
# been found in the start database.
set spares {}
set moves {}
set registers {}
set new_cells {}

proc spare {name pins args} {
  global spares registers
  if {[dict exists $spares $name]} {
    error "change: spare $name is named twice"
  }
  if {[llength $pins] % 2} {
    error "change: spare $name needs a list of pins and targets"
  }
  dict set spares $name $pins
  foreach {option value} $args {
    switch -- $option {
      -register { dict set registers $name $value }
      default { error "change: unknown option $option of spare $name" }
    }
  }
}

proc move {pin target} {
  global moves
  lappend moves [list $pin $target]
}

# A new cell, placed on the free sites nearest the pins that -near names
proc cell {name master pins args} {
  global new_cells
  if {[dict exists $new_cells $name]} {
    error "change: cell $name is named twice"
  }
  if {[llength $pins] % 2} {
    error "change: cell $name needs a list of pins and targets"
  }
  set near {}
  foreach {option value} $args {
    switch -- $option {
      -near { set near $value }
      default { error "change: unknown option $option of cell $name" }
    }
  }
  if {![llength $near]} {
    error "change: cell $name names no pin to be placed near"
  }
  dict set new_cells $name [dict create master $master pins $pins near $near]
}

source $change_file
progress "read $change_file: [dict size $spares] spares, [dict size $new_cells] new cells and [llength $moves] moved pins"
if {[dict size $spares] == 0 && [dict size $new_cells] == 0 && [llength $moves] == 0} {
  error "change: $change_file names no spare and no pin"
}

# Read the start database
progress "reading $start"
read_db $start
set_routing_layers -signal $signal_layers -clock $clock_layers
set instance_count [llength [[block] getInsts]]

# Read the libraries, scenes and constraints
read_modes placement

# Find the objects of the change
proc find_iterm {path} {
  set slash [string last / $path]
  if {$slash < 1} {
    error "change: $path is no INSTANCE/PIN"
  }
  set inst [[block] findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "change: no instance [string range $path 0 [expr {$slash - 1}]] in the start database"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "change: no pin $path in the start database"
  }
  return $iterm
}

# Resolve a target to a net
# A pin target names the net on that pin in the start database, so the
# order of the entries does not matter. A new net is made once and shared
# by every entry that names it.
set targets {}
set new_nets {}

proc resolve {target} {
  global targets new_nets
  if {[dict exists $targets $target]} {
    return [dict get $targets $target]
  }
  lassign $target kind name
  switch -- $kind {
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        error "change: pin $name is on no net"
      }
    }
    net {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "change: no net $name in the start database"
      }
    }
    new {
      if {[[block] findNet $name] ne "NULL"} {
        error "change: new net $name is already in the start database"
      }
      set net $name
      lappend new_nets $name
    }
    default {
      error "change: target '$target' is none of pin, net or new"
    }
  }
  dict set targets $target $net
  return $net
}

# Find a spare's tie cell through its tied inputs
# A cluster shares one tie, so the tie is the spare tie cell that drives
# any input of the spare.
proc tie_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [regexp {^spare_[a-z]+[0-9]*_tie[0-9]+$} [[$source getInst] getName]]} {
        return [$source getInst]
      }
    }
  }
  return NULL
}

set edits {}
dict for {name pins} $spares {
  # A spare flop's clock gate is named as a spare too, so that a change can tie its enable high
  if {![regexp {^spare_[a-z]+[0-9]*_(gate)?[0-9]+$} $name]} {
    error "change: $name is no spare cell name"
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no spare $name in the start database"
  }
  set tie [tie_of $inst]

  # A spare clock gate's enable comes from its clock's enable flop, and the
  # change ties it to the high net of the tie that it names
  set gate [regexp {_gate[0-9]+$} $name]
  if {$gate} {
    foreach {pin target} $pins {
      set source [lindex [split [lindex $target 1] /] 0]
      if {$pin ne "GATE" || [lindex $target 0] ne "pin" || ![regexp {^spare_[a-z]+[0-9]*_tie[0-9]+$} $source]} {
        error "change: spare clock gate $name takes only its GATE, tied to a spare tie cell"
      }
      set tie [[block] findInst $source]
      # Trace the enable net back through the buffers that repair put on it
      set net [[$inst findITerm GATE] getNet]
      set driver NULL
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![string match {*__*buf_*} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver eq "NULL" || ![regexp {^spare_[a-z]+[0-9]*_enable[0-9]+$} [$driver getName]]} {
        error "change: spare clock gate $name has no enable flop on its GATE"
      }
    }
  }
  if {$tie eq "NULL"} {
    error "change: spare $name has no input on a spare tie cell"
  }
  if {[dict exists $registers $name] && ![[$inst getMaster] isSequential]} {
    error "change: spare $name ([[$inst getMaster] getName]) is no flop and stands for no register"
  }
  set tie_nets {}
  foreach iterm [$tie getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      lappend tie_nets [$iterm getNet]
    }
  }
  foreach {pin target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "change: spare $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ni $tie_nets && !$gate} {
      error "change: $name/$pin is not on its tie cell"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "change: $name/$pin already drives [$net getName]"
    }
    resolve $target
    lappend edits [list $iterm $target]
  }
}
foreach item $moves {
  lassign $item path target
  set iterm [find_iterm $path]
  if {[string match spare_* [[$iterm getInst] getName]]} {
    error "change: $path belongs to a spare; name it under its spare"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "change: $path is on no net"
  }
  resolve $target
  lappend edits [list $iterm $target]
}
dict for {name spec} $new_cells {
  if {[[block] findInst $name] ne "NULL"} {
    error "change: new cell $name is already in the start database"
  }
  if {[[ord::get_db] findMaster [dict get $spec master]] eq "NULL"} {
    error "change: no cell [dict get $spec master] in the libraries"
  }
  foreach {pin target} [dict get $spec pins] {
    resolve $target
  }
  foreach path [dict get $spec near] {
    find_iterm $path
  }
}
progress "found [llength $edits] pins to connect, [dict size $new_cells] cells to add and [llength $new_nets] new nets"

# Start the incremental route
global_route -start_incremental

# Place the new cells
# Each goes on the filler cells nearest the middle of the pins it is placed
# near, in a row within 60 um, so no cell of the start database moves. The
# fillers under it are removed, and the sites that it leaves free are
# filled again with fillers of its own.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set fill_widths {}
foreach master_name [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}}}} $fill_cells] {
  lappend fill_widths [list [[[ord::get_db] findMaster $master_name] getWidth] $master_name]
}
set fillers_by_row {}
if {[dict size $new_cells]} {
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      lassign [$inst getLocation] x y
      dict lappend fillers_by_row $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
  }
  dict for {y row} $fillers_by_row {
    dict set fillers_by_row $y [lsort -integer -index 0 $row]
  }
}
set removed_fillers {}
set added_fillers {}
set fill_count 0

proc place_new_cell {inst target_x target_y} {
  global fillers_by_row removed_fillers added_fillers fill_count fill_widths
  set width [[$inst getMaster] getWidth]
  set reach 60000
  set best {}
  dict for {y row} $fillers_by_row {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x0
      set cost [expr {abs($x0 + $width / 2 - $target_x) + $dy}]
      if {[llength $best] && $cost >= [lindex $best 0]} {
        continue
      }
      set end $x0
      set last $first
      while {$last < $count} {
        lassign [lindex $row $last] x w
        if {$x != $end} {
          break
        }
        set end [expr {$x + $w}]
        if {$end - $x0 >= $width} {
          break
        }
        incr last
      }
      if {$end - $x0 >= $width && $last < $count} {
        set best [list $cost $y $first $last $x0 $end]
      }
    }
  }
  if {![llength $best]} {
    error "no free sites for [$inst getName] within [expr {$reach / 1000}] um"
  }
  lassign $best cost y first last x0 end
  set row [dict get $fillers_by_row $y]
  set orient [[[block] findInst [lindex $row $first 2]] getOrient]
  foreach item [lrange $row $first $last] {
    set filler [[block] findInst [lindex $item 2]]
    lappend removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED

  # Fill what is left of the removed fillers
  set x [expr {$x0 + $width}]
  set refill {}
  foreach item $fill_widths {
    lassign $item fill_width master_name
    while {$end - $x >= $fill_width} {
      set name eco_fill_[incr fill_count]
      set filler [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
      $filler setOrient $orient
      $filler setLocation $x $y
      $filler setPlacementStatus PLACED
      lappend added_fillers $name
      lappend refill [list $x $fill_width $name]
      set x [expr {$x + $fill_width}]
    }
  }
  dict set fillers_by_row $y [lsort -integer -index 0 [concat [lreplace $row $first $last] $refill]]
  return [expr {$cost / 1000.0}]
}

dict for {name spec} $new_cells {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $spec master]] $name]
  set sum_x 0
  set sum_y 0
  foreach path [dict get $spec near] {
    lassign [[[find_iterm $path] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $spec near]]
  set distance [place_new_cell $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach {pin target} [dict get $spec pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "change: cell $name ([dict get $spec master]) has no pin $pin"
    }
    lappend edits [list $iterm $target]
  }
  progress [format "placed %s (%s) %.1f um from its place" $name [dict get $spec master] $distance]
}
if {[dict size $new_cells]} {
  progress "added [dict size $new_cells] cells on [llength $removed_fillers] fillers, refilled with [llength $added_fillers]"
}

# Make the new nets
foreach name $new_nets {
  set net [odb::dbNet_create [block] $name]
  dict for {target value} $targets {
    if {$value eq $name} {
      dict set targets $target $net
    }
  }
}

# Take the pins off their ties and put them on their nets
# The spares and their ties are under dont_touch, which the database holds
# against any change of a pin, so it is lifted for the edit and set again.
set touched {}
set changes [open $report_dir/eco_changes.txt w]
puts $changes [format "%-40s %-32s %s" pin from to]
foreach item $edits {
  lassign $item iterm spec
  set target [dict get $targets $spec]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $target
  $inst setDoNotTouch $held
  dict set touched [$target getName] $target
  puts $changes [format "%-40s %-32s %s" [$iterm getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] \
    [$target getName]]
}
close $changes

# Check the touched nets
# Each must have one driver and a load, and no new net may float. A tie
# whose pins have all been taken keeps its net without a load, since a
# cell without a connection reads as a removed one in the netlist. So does
# a start cell whose loads all moved to new nets, since it may not go.
set unloaded {}
dict for {name net} $touched {
  if {[regexp {^spare_.*_(low|high)$} $name]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && $name in $new_nets)} {
    error "change: net $name has $drivers drivers and $loads loads after the edit"
  }
  if {$loads == 0} {
    lappend unloaded $name
  }
}
if {[llength $unloaded]} {
  progress "[llength $unloaded] start nets lost every load to the change: [join $unloaded { }]"
}
progress "connected [llength $edits] pins on [dict size $touched] nets"

# Time the change before routing
# The edited nets have no wires yet, so every net is estimated from the
# placement, with the spares where they stand. The slack is the worst of
# the paths through the spares' outputs and the moved pins, and the paths
# that end at a used spare flop's data input, which no output leads to.
set through {}
foreach item $edits {
  lassign $item iterm
  set spare [string match spare_* [[$iterm getInst] getName]]
  set register [[[$iterm getInst] getMaster] isSequential]
  if {[$iterm isOutputSignal] || !$spare || ($register && [[$iterm getMTerm] getName] eq "D")} {
    lappend through [$iterm getName]
  }
}
set through_file [open $flow_dir/eco_pins.txt w]
puts $through_file [join $through "\n"]
close $through_file

proc report_touched {label} {
  global through
  set pins [get_pins $through]
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {ss ff} {
      set figures {}
      foreach side {max min} {
        set worst inf
        foreach path [find_timing_paths -through $pins -path_delay $side -scenes ${mode}_$corner \
                        -group_path_count 1 -endpoint_path_count 1] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend figures [expr {$worst eq "inf" ? "none" : [format %.3f $worst]}]
      }
      puts [format "eco: %s %-5s %-2s setup %8s ns, hold %8s ns through the changed pins" $label $mode $corner \
              {*}$figures]
    }
  }
  set_mode func
}

estimate_parasitics -placement
report_touched estimated

# Clear the wires of the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "cleared the wires of [dict size $touched] nets"

# Route the touched nets
# The change adds no cell but those it names, so the global router gets no
# diode to repair antennas with, and the detailed router mends them with
# bridges.
set_dont_use $diode_cell
if {[grt::have_diode_cell]} {
  error "the router still finds a diode cell for antenna repair"
}
global_route -end_incremental
progress "routed globally"
detailed_route -bridge_antennas -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
progress "routed in detail"

# Check the antennas
# The change adds no diode, so a violation is reported and not repaired.
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
progress "$antennas antenna violations"

# Fill the rows
# No start cell moved, and the sites that the new cells left free were
# filled when they were placed, so this only proves that no gap opened.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set added [expr {[llength [[block] getInsts]] - $instance_count}]
set expected [expr {[dict size $new_cells] + [llength $added_fillers] - [llength $removed_fillers]}]
if {$added != $expected} {
  error "the ECO changed the cell count by $added, where its cells and fillers make $expected"
}
progress "filled the rows, $added cells added in all"

# Write the layout
write_db $flow_dir/14_eco.odb
write_db $flow_dir/ppmrx.odb
write_def $flow_dir/ppmrx.def
write_verilog $flow_dir/ppmrx.v
progress "wrote the layout"

# List the used spares and their registers
set listing [open $flow_dir/eco_cells.txt w]
puts $listing "# Cells that the ECO added, and fillers that it removed and added"
foreach name [dict keys $new_cells] {
  puts $listing "added $name [dict get $new_cells $name master]"
}
foreach name $added_fillers {
  puts $listing "added $name filler"
}
foreach name $removed_fillers {
  puts $listing "removed $name filler"
}
close $listing
set used [open $flow_dir/used_spares.txt w]
puts $used [join [dict keys $spares] "\n"]
close $used
set pairs [open $flow_dir/register_pairs.txt w]
dict for {name register} $registers {
  puts $pairs "$name $register"
}
close $pairs
progress "[dict size $spares] spares used, [dict size $registers] of them paired with a register"

# Extract both corners
foreach corner {ss ff} rules {max min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $flow_dir/ppmrx_$corner.spef
}
progress "extracted both corners"
