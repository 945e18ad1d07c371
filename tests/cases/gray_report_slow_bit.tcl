# Slow bit on a lane write pointer
# expect: FAIL lane[2].u_capture.u_fifo.wr_gray

set launch [get_pins {lane[2].u_capture.u_fifo.wr_gray[1]$_DFFE_PP_/Q}]
foreach load [get_pins -of_objects [get_nets -of_objects $launch] -filter "direction == input"] {
  set_assigned_delay -net -from $launch -to $load 9.0
}
