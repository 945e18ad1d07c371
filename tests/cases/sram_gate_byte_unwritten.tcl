# Top byte left out of the write mask
# expect: FAIL sram_256x32: counterexample, word_equal fails

replace_line {^    \.wmask0 \(4'hf\),$} {    .wmask0 (4'h7),}
