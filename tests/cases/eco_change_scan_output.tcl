# Flop output taken off its scan chain
# expect: change: spare_centre_84/Q already drives

spare spare_centre_84 {Q {new eco_scan_break}} -register u_csr.held
