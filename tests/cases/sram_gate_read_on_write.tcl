# Read clock gated by the write enable
# expect: FAIL sram_256x32: counterexample, read_data_equal fails

replace_line {^    \.enable      \(re\),$} {    .enable      (we),}
