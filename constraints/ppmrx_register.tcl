# Register clock domain

set register [at_mean_arrival reg_clk]
set register_tester [expr {0.2 * [get_property [get_clocks reg_clk] period]}]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$mode eq "func"} {
  set_input_delay {*}$register -max 20.0 $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max 20.0 $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs
} else {
  set_input_delay {*}$register -max $register_tester $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max $register_tester $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs
}

# Register reset
if {$mode eq "func"} {
  # Bound the raw reset to the crossing limit, because it is asynchronous and reaches only the reset synchronizer.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports reg_rst_n]
  # Drop its hold check, because the synchronizer takes the release at any time.
  set_false_path -hold -from [get_ports reg_rst_n]
} else {
  # Hold the reset inactive in shift, because the tester then holds every flop out of reset.
  set_case_analysis 1 [get_ports reg_rst_n]
}

# Crossings from the core
set first_stages [synchronizer_inputs reg_clk]

# Bound the request FIFO's read pointer and both FIFOs' stop flags to the Gray bus limit, since the clocks are asynchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# Drop hold on the same synchronizer inputs, because a two-flop synchronizer takes any arrival.
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

set words [fifo_words core_clk]

# Bound response words to the register side's readers, which select them only after the write pointer has crossed.
set_max_delay 8.0 -ignore_clock_latency -from $words -to [get_clocks reg_clk]
# Drop hold on response words, because the writer changes a word only while the reader cannot select it.
set_false_path -hold -from $words -to [get_clocks reg_clk]
