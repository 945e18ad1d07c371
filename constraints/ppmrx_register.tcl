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
  # Bound it from below at 0 ns with latency ignored, so the release is checked against the synchronizer's removal time.
  set_min_delay 0.0 -ignore_clock_latency -from [get_ports reg_rst_n]
} else {
  # Hold the reset inactive in shift, because the tester then holds every flop out of reset.
  set_case_analysis 1 [get_ports reg_rst_n]
}

# Crossings from the core
set first_stages [synchronizer_inputs reg_clk]

# Bound the request FIFO's read pointer and both FIFOs' stop flags to the Gray bus limit, since the clocks are asynchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# Bound them from below at 0 ns with latency ignored, so the first stage's hold time is checked against the launching edge.
set_min_delay 0.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages

set words [fifo_words core_clk]

# Bound response words to the register side's readers, which select them only after the write pointer has crossed.
set_max_delay 8.0 -ignore_clock_latency -from $words -to [get_clocks reg_clk]
# Bound them from below at 0 ns with latency ignored, so each reader's hold time is checked against the writing edge.
set_min_delay 0.0 -ignore_clock_latency -from $words -to [get_clocks reg_clk]
