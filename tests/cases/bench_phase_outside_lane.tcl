# Lane 2 alone sees no error for m < 0 with its phase from +1/8 to +1/2 slot (the sign-off draw's survivor 103 in one lane)
# expect: test=resets,then=lane_step fails with NCO_PHASE falling after the step of lane 2

replace_line {^        \{phase_outside\[i\], range_end\[i\]\} <= nearest_end\(err_offset\[i\], lane_phase\[i\]\.value\[31:29\]\);} {        {phase_outside[i], range_end[i]} <= (i == 2 \&\& err_offset[i][2] \&\& lane_phase[i].value[31:29] inside {3'b001, 3'b010, 3'b011}) ? {1'b0, 3'b100} : nearest_end(err_offset[i], lane_phase[i].value[31:29]);}
