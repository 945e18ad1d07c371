# Write pointer wrapped one entry late
# expect: FAIL decoder_port: counterexample, pointer_range fails

replace_line {^  assign skid_write_next = \(skid_write >= 2'\(SKID_DEPTH - 1\)\)} {  assign skid_write_next = (skid_write >= 2'(SKID_DEPTH))}
