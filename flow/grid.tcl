# Power grid

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_macros

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The met5 straps run out to the die edge, where their east and west ends
# are the block's feed points.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the memories from met5
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Write the feed points
set sources [open $report_dir/power_sources.toml w]
set die [[block] getDieArea]
foreach net {VDD VSS} {
  set points {}
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set half [expr {0.5 * [um [expr {[$box yMax] - [$box yMin]}]]}]
      if {[$box xMin] == [$die xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMin]] + $half}] $y]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMax]] - $half}] $y]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  progress "$net has [llength $points] feed points"
}
close $sources

save_stage 3_grid
