# Detailed routing

source [file join [file dirname [info script]] stage.tcl]
open_stage 11_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
read_modes global_routing

# Route
detailed_route -output_drc $report_dir/12_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
progress "routed in detail"

# Check the antennas
check_antennas -report_file $report_dir/12_antennas.txt
save_stage 12_detail_route

# Time the extracted layout
report_routed 12_detail_route
