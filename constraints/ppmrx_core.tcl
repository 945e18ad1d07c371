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
  # Bound it from below at 0 ns with latency ignored, so the release is checked against the synchronizer's removal time.
  set_min_delay 0.0 -ignore_clock_latency -from [get_ports core_rst_n]
} else {
  # Hold the reset inactive in shift, because the tester then holds every flop out of reset.
  set_case_analysis 1 [get_ports core_rst_n]
}

# Crossings into the core
set first_stages [synchronizer_inputs core_clk]
foreach source {lane0_clk lane1_clk lane2_clk lane3_clk reg_clk} {
  # Bound Gray pointers, stop flags and the drop count to the Gray bus limit, since their clocks are asynchronous.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $source] -to $first_stages
  # Bound them from below at 0 ns with latency ignored, so the first stage's hold time is checked against the launching edge.
  set_min_delay 0.0 -ignore_clock_latency -from [get_clocks $source] -to $first_stages

  set words [fifo_words $source]

  # Bound FIFO words to the core's readers, which select them only after the write pointer has crossed.
  set_max_delay 8.0 -ignore_clock_latency -from $words -to [get_clocks core_clk]
  # Bound them from below at 0 ns with latency ignored, so each reader's hold time is checked against the writing edge.
  set_min_delay 0.0 -ignore_clock_latency -from $words -to [get_clocks core_clk]
}

# Verify tests of the lanes
if {$mode eq "func"} {
  set verify_sums [registers_named core_clk {*.u_sync.g_engine*.u_engine.guard_sum* *.u_sync.total_sum*}]
  set verify_tests [registers_named core_clk {*.u_sync.verify_ok* *.u_sync.verify_wait*}]
  # Give the verify tests two cycles from the engine sums and the dwell total, because the sums are final when the dwell's end is flagged and the decision reads the tests two cycles later (asserted in slot_sync).
  set_multicycle_path 2 -setup -from $verify_sums -to $verify_tests
  # Keep their hold check at the launching edge.
  set_multicycle_path 1 -hold -from $verify_sums -to $verify_tests
}
