# Met2 obstruction inside the clearance east of core_clk, clear of the pin
# expect: cut-outs with less than 0.46 um clearance

replace_line {^    LAYER met2 ;$} "&\n      RECT 2604.5 0 2604.6 0.49 ;"
