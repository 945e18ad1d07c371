# Write clock stopped in read cycles
# expect: FAIL sram_256x32: counterexample, read_data_equal fails

replace_line {^    \.enable      \(we \|\| re\),$} {    .enable      (we),}
