# The loop gives the lanes no sign for a negative rate, so a lane reacquired at -1/3200 arms the wrong way as release 2.0's finder does
# expect: test=doppler,then=full_pair+far_reset_0 fails with lane 2 framing symbols a slot off after its reset in drift at 0 ppm

replace_line {^  assign rate_down = \$signed\(loop_doppler\) <= -RATE_FLOOR;} {  assign rate_down = 1'b0;}
