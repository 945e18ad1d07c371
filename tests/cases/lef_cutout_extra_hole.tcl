# Met2 opened over a strip of the die, away from every pin
# expect: open outside the cut-outs

replace_line {^(\s+RECT )0 0\.95 2644\.48 1895\.84 ;$} "\\10 0.95 1000 1895.84 ;\n\\11000.5 0.95 2644.48 1895.84 ;"
