# Fill

source [file join [file dirname [info script]] stage.tcl]
open_stage 12_detail_route

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
progress "filled the rows"
save_stage 13_fill

# Time the extracted layout
report_routed 13_fill
report_design_area
