# Receiver functional mode

set mode func
set constraints [file dirname [info script]]

# Core clock
create_clock -name core_clk -period 12.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks at 62.5 MHz plus 200 ppm
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 15.9968 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 0.48 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]

# Register clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Scan off
# The layout's repair may read this file with FLOW_SCAN_EN_FREE set, which leaves scan enable free
# so that the shift paths get hold repair too. Sign-off never sets it.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Hold scan enable low, because the functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan mode low, so that every flop takes its reset from the reset synchronizer.
set_case_analysis 0 [get_ports scan_mode]

source $constraints/ppmrx_common.tcl
source $constraints/ppmrx_core.tcl
source $constraints/ppmrx_lanes.tcl
source $constraints/ppmrx_register.tcl
source $constraints/ppmrx_scan.tcl
