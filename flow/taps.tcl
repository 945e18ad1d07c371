# Tap cells

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_grid

# Place the well taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Count the rows left without a tap
set taps [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  incr bare [expr {!$found}]
}
progress "[llength [[block] getRows]] rows, $bare without a tap"

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_taps
