# Scan ports

# Chain ends
# Chains 0 to 7 shift on the core clock, 8 to 11 on the lane clocks and 12 on the register clock.
set chains {core_clk {0 1 2 3 4 5 6 7} lane0_clk 8 lane1_clk 9 lane2_clk 10 lane3_clk 11 reg_clk 12}
foreach {clock numbers} $chains {
  set arrival [at_mean_arrival $clock]
  set tester [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set scan_inputs [get_ports [lmap number $numbers { string cat scan_in\[$number\] }]]
  set scan_outputs [get_ports [lmap number $numbers { string cat scan_out\[$number\] }]]
  set_input_delay {*}$arrival -max $tester $scan_inputs
  set_input_delay {*}$arrival -min 0.0 $scan_inputs
  set_output_delay {*}$arrival -max $tester $scan_outputs
  set_output_delay {*}$arrival -min 0.0 $scan_outputs
}

# Scan controls
set arrival [at_mean_arrival core_clk]
set tester [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$arrival -max $tester [get_ports {scan_en scan_mode}]
set_input_delay {*}$arrival -min 0.0 [get_ports {scan_en scan_mode}]
