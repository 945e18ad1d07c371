# Clock gate power model

# Read the settings
# The leaf net's other load, the wire of one sink and the clock slew are
# those measured on the routed layout by power_recovery.tcl.
set lib $::env(POWER_CELL_LIB)
set out_dir $::env(RECOVERY_DIR)
set base_pf $::env(MODEL_BASE_PF)
set wire_pf $::env(MODEL_WIRE_PF)
set slew_ns $::env(MODEL_SLEW_NS)
set sinks_per_leaf $::env(MODEL_LEAF_SINKS)
file mkdir $out_dir/model
read_liberty $lib

# Write one case as a netlist
# A leaf buffer drives the other loads and the flops or the gate. Flops
# beyond one leaf's worth get leaf buffers of their own, as the tree
# builder would give them, behind the gate or beside the leaf.
proc write_case {file gate flop count} {
  set handle [open $file w]
  puts $handle "module gate_case (input clk, input enable, input scan_enable, input data);"
  puts $handle "  wire leaf, gated;"
  puts $handle "  sky130_fd_sc_hd__clkbuf_16 leaf_buffer (.A(clk), .X(leaf));"
  if {$gate eq "none"} {
    set source leaf
  } else {
    if {[string match *sdlclkp* $gate]} {
      puts $handle "  sky130_fd_sc_hd__$gate gate (.CLK(leaf), .GATE(enable), .SCE(scan_enable), .GCLK(gated));"
    } else {
      puts $handle "  sky130_fd_sc_hd__$gate gate (.CLK(leaf), .GATE(enable), .GCLK(gated));"
    }
    set source gated
  }
  set leaves [expr {$count <= $::sinks_per_leaf ? 0 : ($count + $::sinks_per_leaf - 1) / $::sinks_per_leaf}]
  set feed [expr {$gate eq "none" ? "clk" : "gated"}]
  for {set index 0} {$index < $leaves} {incr index} {
    puts $handle "  wire gated_leaf$index;"
    puts $handle "  sky130_fd_sc_hd__clkbuf_16 gated_buffer$index (.A($feed), .X(gated_leaf$index));"
  }
  set pins [dict get {dfxtp ".D(data)" sdfxtp ".D(data), .SCD(data), .SCE(scan_enable)"
    edfxtp ".D(data), .DE(enable)" sedfxtp ".D(data), .DE(enable), .SCD(data), .SCE(scan_enable)"} [regsub {_\d+$} $flop {}]]
  for {set index 0} {$index < $count} {incr index} {
    set clock [expr {$leaves ? "gated_leaf[expr {$index % $leaves}]" : $source}]
    puts $handle "  sky130_fd_sc_hd__$flop flop$index (.CLK($clock), $pins, .Q());"
  }
  puts $handle "endmodule"
  close $handle
}

# Price one case
# The clock runs at the given period, and the flops' data toggle at the
# data rate in transitions per cycle. The enable is high in the given
# share of cycles, each time for one cycle.
proc price_case {name gate flop count period open data_rate} {
  set file $::out_dir/model/$name.v
  write_case $file $gate $flop $count
  read_verilog $file
  link_design gate_case
  create_clock -name model_clk -period $period [get_ports clk]
  set_input_transition $::slew_ns [get_ports clk]
  set_power_activity -input_ports scan_enable -activity 0 -duty 0
  set_power_activity -input_ports data -activity $data_rate -duty 0.5
  set_power_activity -input_ports enable -activity [expr {2.0 * $open}] -duty $open
  foreach net [get_nets -quiet gated*] { set_load [expr {$::wire_pf * [llength [get_pins -of_objects $net -filter {direction == input}]]}] $net }
  set on_leaf [llength [get_pins -of_objects [get_nets leaf] -filter {direction == input}]]
  set_load [expr {$::base_pf + $::wire_pf * $on_leaf}] [get_nets leaf]
  if {$gate ne "none"} {

    # Set the gated clock's rate directly, since the timer's own estimate
    # of a gate's output does not follow the enable's duty.
    foreach pin [get_pins -quiet {gate/GCLK gated_buffer*/A gated_buffer*/X flop*/CLK}] {
      sta::set_power_pin_activity $pin [expr {2.0 * $open / ($period * 1e-9)}] [expr {$open / 2.0}]
    }
  }
  set figures {}
  foreach part {leaf_buffer gate gated_buffer* flop*} {
    set sum 0.0
    foreach inst [get_cells -quiet $part] { set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}] }
    lappend figures [format %.4f [expr {$sum * 1e6}]]
  }
  set total [format %.4f [tcl::mathop::+ {*}$figures]]
  puts "clock_gate_model: $name $gate $flop x$count total $total uW"
  puts $::table [join [list $name $gate $flop $count $period $open $data_rate {*}$figures $total] \t]
}

set table [open $out_dir/gate_model.tsv w]
puts $table "case\tgate\tflop\tflops\tperiod_ns\topen_share\tdata_rate\tleaf_uw\tgate_uw\tgated_leaves_uw\tflops_uw\ttotal_uw"

# Spare flops, free-running or behind a gate that stays shut
foreach period {12.0 15.9968} {
  price_case leaf_alone_$period none sdfxtp_1 0 $period 0 0
  foreach count {1 2 3 4 6 8} {
    price_case spare_free_${count}_$period none sdfxtp_1 $count $period 0 0
    foreach gate {sdlclkp_1 sdlclkp_2 sdlclkp_4 dlclkp_1} {
      price_case spare_${gate}_${count}_$period $gate sdfxtp_1 $count $period 0 0
    }
  }
}

# Kept slots of one lane and one symbol of depth
# Free-running flops hold their slots through an enable on the strobe, and
# gated ones are clocked on the strobe alone.
set strobe $::env(MODEL_STROBE_SHARE)
set data_rate $::env(MODEL_DATA_RATE)
price_case keep_free none sedfxtp_1 36 12.0 $strobe $data_rate
price_case keep_gated sdlclkp_4 sdfxtp_1 36 12.0 $strobe $data_rate

# One entry of a lane's capture FIFO
# Sixteen bits on the lane clock, written in the given share of cycles.
set entry_share $::env(MODEL_ENTRY_SHARE)
set entry_rate $::env(MODEL_ENTRY_RATE)
price_case entry_free none sedfxtp_1 16 15.9968 $entry_share $entry_rate
price_case entry_gated sdlclkp_1 sdfxtp_1 16 15.9968 $entry_share $entry_rate
close $table
