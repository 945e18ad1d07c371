# Lane pin out of order
# expect: FAIL lane_pin_order

set pin [lindex [[[ord::get_db_block] findBTerm lane3_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
place_pin -pin_name lane0_clk -layer met3 -location [list 0 [ord::dbu_to_microns [$box yMin]]] -force_to_die_boundary
