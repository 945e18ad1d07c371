# Flop output taken off its scan chain
# expect: change: spare_register_19/Q already drives

spare spare_register_19 {Q {new eco_scan_break}} -register u_csr.held
