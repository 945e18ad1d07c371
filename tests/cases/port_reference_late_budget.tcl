# Decoder output budget that meets only on the reference pin's late arrival
# expect: FAIL setup_dec_data[25]

# Set the budget between the two readings
# The new budget leaves the port half of the pin's early-to-late spread in
# sign-off's reading, so it misses by the other half in the check's.
set port [get_ports {dec_data[25]}]
set end [lindex [find_timing_paths -to $port -path_delay max] 0]
set reference [[$end target_clk_path] pin]
set vertex [lindex [$reference vertices] 0]
set spread [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] \
                    - [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]}]
set budget [expr {4.8 + ([$end slack] - $spread / 2) * 1e9}]
set_output_delay -clock core_clk -reference_pin $reference -max $budget $port
say [format "dec_data\[25\] budget raised from 4.8 to %.4f ns" $budget]
