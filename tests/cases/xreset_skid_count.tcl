# Skid count flop that never resets
# expect: FAIL dec_valid

tie_pin {u_lane_align.u_decoder_port.skid_count[0]$} RESET_B 1'b1
