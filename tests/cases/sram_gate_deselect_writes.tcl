# Write port selected in its deselect cycle
# expect: FAIL sram_256x32: counterexample, write_released fails

replace_line {^    \.csb0   \(!we\),$} {    .csb0   (!(we || deselect)),}
