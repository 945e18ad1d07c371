# Obstruction on met5, which release 1.0 leaves to the chip grid
# expect: FAIL obstructed layers

replace_line {^(\s+RECT\s+)2569\.855 9\.015 2570\.185 10\.375 ;$} "&\n    LAYER met5 ;\n\\1100.0 100.0 110.0 110.0 ;"
