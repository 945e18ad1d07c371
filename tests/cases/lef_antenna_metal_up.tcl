# More met2 on the core clock pin
# expect: FAIL pin core_clk antenna

replace_line {^(\s+ANTENNAPARTIALMETALAREA )2\.443600( LAYER met2 ;)$} {\12.943600\2}
