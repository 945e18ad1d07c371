# Floorplan and pins

source [file join [file dirname [info script]] stage.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design ppmrx
progress "linked [llength [[block] getInsts]] instances"

# Size the die
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set die_width [expr {$core_right + $core_x}]
set die_height [expr {$core_top + $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# Make tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Report the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
progress [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}]]
set report [open $report_dir/floorplan.txt w]
puts $report [format "core_width_um %.2f\ncore_height_um %.2f\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.1f" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}]]
close $report

# Place the pins along one edge
# Positions are snapped to the pin layer's tracks (met3 rows at 0.34 + 0.68k,
# met2 columns at 0.23 + 0.46k), so each pitch must be a whole number of tracks.
proc place_row {names edge start step} {
  global pin_layer_horizontal pin_layer_vertical die_width
  foreach name $names {
    switch $edge {
      west - east {
        set y [expr {0.34 + 0.68 * round(($start - 0.34) / 0.68)}]
        set x [expr {$edge eq "west" ? 0.0 : $die_width}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
      }
      south {
        set x [expr {0.23 + 0.46 * round(($start - 0.23) / 0.46)}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0.0] -force_to_die_boundary
      }
    }
    set start [expr {$start + $step}]
  }
}

proc bits {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Put the lanes on the west edge, lane 0 northmost
# Each lane's pins lie at the middle of its part of the logic band. Every
# pin moves a little onto its track, which needs no message.
suppress_message PPL 70
set band [expr {($band_top - $band_bottom) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat lane${lane}_clk lane${lane}_rst_n [bits lane${lane}_data 0 15] lane${lane}_valid]
  set centre [expr {$band_top - ($lane + 0.5) * $band}]
  set start [expr {$centre + 0.5 * ([llength $names] - 1) * $lane_pin_pitch}]
  place_row $names west $start -$lane_pin_pitch
}

# Put the scan ports on the west edge, south of the lanes
set names {scan_en scan_mode}
for {set chain 0} {$chain < 13} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $names west [expr {$core_y + 20.0}] $scan_pin_pitch

# Put the decoder port on the east edge, each lane's word level with its lane
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat "dec_keep\[$lane\]" [bits dec_data [expr {32 * $lane + 31}] [expr {32 * $lane}]]]
  set centre [expr {$band_top - ($lane + 0.5) * $band}]
  set start [expr {$centre + 0.5 * 32 * $decoder_pin_pitch}]
  place_row $names east $start -$decoder_pin_pitch
}
place_row {dec_valid dec_ready dec_marker} east [expr {0.5 * ($band_bottom + $band_top) + $decoder_pin_pitch}] -$decoder_pin_pitch

# Put the register port on the south edge
# With rows, its pins enter the third channel of the south row, between the
# deskew memories and the banks.
set names [concat reg_clk reg_rst_n reg_req reg_write [bits reg_addr 0 7] [bits reg_wdata 0 15] reg_ack [bits reg_rdata 0 15]]
if {$macro_arrangement eq "rows"} {
  set deskew_width [um [[[ord::get_db] findMaster [lindex $sram_masters 0]] getWidth]]
  lassign $row_gaps west first second
  set centre [expr {$core_x + $west + $deskew_width + $first + $deskew_width + 0.5 * $second}]
} else {
  set centre [expr {$core_x + 0.5 * $core_width}]
}
place_row $names south [expr {$centre - 0.5 * ([llength $names] - 1) * $register_pin_pitch}] $register_pin_pitch

# Put the core clock and reset at the southeast corner
place_row {core_rst_n core_clk} south [expr {$die_width - $core_pin_corner_gap - $core_pin_pitch}] $core_pin_pitch

save_stage 1_floorplan
