# Bank scan enables tied low
# expect: FAIL ppmrx: counterexample, ports_equal fails

replace_line {^      \.scan_en \(scan_en\),$} {      .scan_en (1'b0),}
