# Core clock domain

set core [at_mean_arrival core_clk]
set core_tester [expr {0.2 * [get_property [get_clocks core_clk] period]}]

# Decoder port
set decoder_inputs [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data[*] dec_keep[*] dec_marker}]
if {$mode eq "func"} {
  set_input_delay {*}$core -max 5.4 $decoder_inputs
  set_input_delay {*}$core -min 0.0 $decoder_inputs
  set_output_delay {*}$core -max 4.8 $decoder_outputs
  set_output_delay {*}$core -min 0.0 $decoder_outputs
} else {
  set_input_delay {*}$core -max $core_tester $decoder_inputs
  set_input_delay {*}$core -min 0.0 $decoder_inputs
  set_output_delay {*}$core -max $core_tester $decoder_outputs
  set_output_delay {*}$core -min 0.0 $decoder_outputs
}

# Core reset
if {$mode eq "func"} {
  # Bound the raw reset to the crossing limit, because it is asynchronous and reaches only the reset synchronizer.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
  # Drop its hold check, because the synchronizer takes the release at any time.
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # Hold the reset inactive in shift, because the tester then holds every flop out of reset.
  set_case_analysis 1 [get_ports core_rst_n]
}

# Crossings into the core
set first_stages [synchronizer_inputs core_clk]
foreach source {lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  # Bound Gray pointers, stop flags and the drop count to the Gray bus limit, since their clocks are asynchronous.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $source] -to $first_stages
  # Drop hold on the same synchronizer inputs, because a two-flop synchronizer takes any arrival.
  set_false_path -hold -from [get_clocks $source] -to $first_stages

  set words [fifo_words $source]

  # Bound FIFO words to the core's readers, which select them only after the write pointer has crossed.
  set_max_delay 8.0 -ignore_clock_latency -from $words -to [get_clocks core_clk]
  # Drop hold on FIFO words, because the writer changes a word only while the reader cannot select it.
  set_false_path -hold -from $words -to [get_clocks core_clk]
}
