# Slow first cell on the core clock
# expect: FAIL core_clk insertion

set root [[lindex [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] 0] getInst]
set cell [get_cells [$root getName]]
set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
  -to [get_pins -of_objects $cell -filter "direction == output"] 2.0
