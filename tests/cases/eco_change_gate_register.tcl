# Gate paired with a register
# expect: change: spare spare_register_19 (sky130_fd_sc_hd__or2_2) is no flop

spare spare_register_19 {A {pin _36333_/X} X {new eco_gate}} -register u_csr.held
move _36559_/C {new eco_gate}
