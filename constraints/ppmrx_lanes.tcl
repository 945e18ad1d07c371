# Lane clock domains

foreach lane {0 1 2 3} {
  set clock lane${lane}_clk
  set words [get_ports [list lane${lane}_data\[*\] lane${lane}_valid]]

  # Lane word inputs
  # In the functional mode they count from the forwarded clock at its pin, not from the tree.
  if {$mode eq "func"} {
    set_input_delay -clock $clock -max 7.2 $words
    set_input_delay -clock $clock -min 2.0 $words
  } else {
    set arrival [at_mean_arrival $clock]
    set lane_tester [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$arrival -max $lane_tester $words
    set_input_delay {*}$arrival -min 0.0 $words
  }

  # Lane reset
  set reset [get_ports lane${lane}_rst_n]
  if {$mode eq "func"} {
    # Bound the raw reset to the crossing limit, because it is asynchronous and reaches only the reset synchronizer.
    set_max_delay 8.0 -ignore_clock_latency -from $reset
    # Bound it from below at 0 ns with latency ignored, so the release is checked against the synchronizer's removal time.
    set_min_delay 0.0 -ignore_clock_latency -from $reset
  } else {
    # Hold the reset inactive in shift, because the tester then holds every flop out of reset.
    set_case_analysis 1 $reset
  }

  # Crossings from the core
  set first_stages [synchronizer_inputs $clock]

  # Bound the read pointer and stop flags from the core to the Gray bus limit, since the clocks are asynchronous.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
  # Bound them from below at 0 ns with latency ignored, so the first stage's hold time is checked against the launching edge.
  set_min_delay 0.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
}
