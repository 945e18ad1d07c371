# New cell of a master that no library holds
# expect: change: no cell sky130_fd_sc_hd__nand7_1 in the libraries

cell eco_bad_gate sky130_fd_sc_hd__nand7_1 {Y {new eco_bad}} -near {{_28885_/C}}
