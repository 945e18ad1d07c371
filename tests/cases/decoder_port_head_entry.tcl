# Head entry selected by the write pointer
# expect: FAIL decoder_port: counterexample, ports_equal fails

replace_line {^      if \(skid_read == 2'\(entry\)\) begin$} {      if (skid_write == 2'(entry)) begin}
