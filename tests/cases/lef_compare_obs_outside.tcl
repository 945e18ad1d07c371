# Met2 wire past the east edge of the outline
# expect: FAIL obstructions on met2

replace_line {^(\s+RECT\s+)2262\.84 917\.88 2362\.92 927\.335 ;$} "&\n\\12640.0 918.5 2650.0 926.5 ;"
