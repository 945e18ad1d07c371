# Receiver scan shift mode

set mode shift
set constraints [file dirname [info script]]

# Shift clocks
# The tester shifts every domain at 20 MHz.
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  create_clock -name $clock -period 50.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan on
# Hold scan enable high, because every chain shifts in this mode and every clock gate must stay open.
set_case_analysis 1 [get_ports scan_en]
# Hold scan mode high, so that each reset port reaches its flops past the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source $constraints/ppmrx_common.tcl
source $constraints/ppmrx_core.tcl
source $constraints/ppmrx_lanes.tcl
source $constraints/ppmrx_register.tcl
source $constraints/ppmrx_scan.tcl
