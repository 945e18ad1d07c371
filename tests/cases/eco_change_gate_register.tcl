# Gate paired with a register
# expect: change: spare spare_register_15 (sky130_fd_sc_hd__or2_4) is no flop

spare spare_register_15 {A {pin _29835_/X} X {new eco_gate}} -register u_csr.held
move _28885_/C {new eco_gate}
