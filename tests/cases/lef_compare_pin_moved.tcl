# Core clock pin one met2 track east
# expect: FAIL pin core_clk

replace_line {^(\s+RECT\s+)2604\.22 0 2604\.36 0\.49 ;$} {\12604.68 0 2604.82 0.49 ;}
