# Weakest cell at the leaf of one register
# expect: FAIL register clock slew

foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} {
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set cell [get_cells -of_objects $driver]
set weakest [regsub {_[0-9]+$} [get_property [get_lib_cells -of_objects $cell] name] _1]
replace_cell $cell $weakest
puts "clock_slew: [get_full_name $cell] is now $weakest"
