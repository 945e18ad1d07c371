# Write clock without its deselect edge
# expect: FAIL sram_256x32: counterexample, write_released fails

replace_line {^    \.enable      \(we \|\| deselect\),$} {    .enable      (we),}
