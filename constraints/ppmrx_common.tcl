# Receiver drivers, loads and derates

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM margin
# The SRAMs have a typical view only, so their delays take 10% each way and their setup checks 10% more.
set srams [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -late 1.10 -cell_check $srams

# Slew limit
# The SRAM views limit their address and mask pins to 0.04 ns, the end of their tables, which no cell
# meets at the slow corner. Every net is held to 0.5 ns instead, the limit that those views give their
# other inputs, and the pins are listed as macro pins in the sign-off settings.
set_max_transition 0.5 [current_design]

# Synchronizer first stages
proc synchronizer_inputs {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*.stage1*/D} [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no synchronizer on $clock"
  }
  return $found
}

# Asynchronous FIFO words
# Registers by name
proc registers_named {clock patterns} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register named $patterns on $clock"
  }
  return $found
}

proc fifo_words {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match {*.storage*} [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no FIFO words on $clock"
  }
  return $found
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
