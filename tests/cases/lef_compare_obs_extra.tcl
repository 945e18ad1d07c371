# Met2 wire in a pocket that release 1.0 leaves free
# expect: FAIL obstructions on met2

replace_line {^(\s+RECT\s+)2262\.84 917\.88 2362\.92 927\.335 ;$} "&\n\\12367.71 918.5 2367.85 926.5 ;"
