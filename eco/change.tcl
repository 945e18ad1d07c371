# Release 1.3 changes in metal
#
# Each spare is named as in views/ppmrx_spare_cells.txt, with the pins that
# leave its tie cell and the net each one goes on. Pins that are not named
# stay on the tie. A target is one of:
#   {pin INSTANCE/PIN}  the net on that pin in the start database
#   {net NAME}          an existing net by name
#   {new NAME}          a new net, made once for every entry that names it
# An existing pin of a start cell goes to another net with
#   move INSTANCE/PIN TARGET
# A spare flop also names the RTL register that it stands for, as the
# synthesized netlist names its flop before the '$', in braces for the
# brackets of a bus bit.
# Its Q already drives the next register of its scan chain, so its loads
# move onto that net:
#   spare spare_centre_84 {D {new eco_name_next}} -register {u_timing_loop.NAME[2]}
#   move _12345_/A {pin spare_centre_84/Q}

# Read VERSION as 0x0103
# Bit 0 of the read data is the OR of three terms ahead of the NOR gate
# _36559_. The decode of address 0x01 that bit 8 already uses (buffered on
# load_slew60538) is ORed into its third term by a spare OR gate of the
# register region.
spare spare_register_19 {
  A {pin _36333_/X}
  B {pin load_slew60538/X}
  X {new eco_version_bit0}
}
move _36559_/C {new eco_version_bit0}

# Slip each lane's framing from its own wrap finder
# Each lane gets 25 new cells, placed on filler sites beside the pins that
# they read or drive: eight buffers copy the registers that the change
# reads, 13 gates form the advance and retard requests from
# the framing shift, the take-back flag, the length of the last decided
# symbol and the slips still in flight, and replace the loop's requests at
# the framing's gates, and four AND gates with a NOR gate leave out of the
# guard sum of TRACK the words that the live framing puts a slot off. The
# lane regions' spare gates could not carry these nets within the slew
# limit (runs/eco-1.3.rst), so the change is not metal-only. The entries
# are generated from release 1.2's netlist by eco/lanes.py.
source [file join [file dirname [info script]] lanes.tcl]

# Hold edge wraps and turn after a wrap in each lane's finder
# Each lane gets 192 to 200 new cells. The 36 symbol registers are copied
# twice, once for the peak logic and once, stronger, for the word. About
# 40 gates form the peak of the data slots, the pulses beside them, the
# zone and the base of the shift, and give the shift, zone and tentative
# registers their new next state in one gate after the start database's
# own, which arrives late. The word is not touched after its late select:
# each bit's shift-0 leg, the input that reads symbol bit + 2, now reads a
# four-way multiplexer of the turned symbol instead. The entries are
# generated from release 1.2's netlist by eco/finder.py.
source [file join [file dirname [info script]] finder.tcl]

# Drive lane 1's word select from a gate of its own
# The finder's copies load lane 1's symbol registers, and its word bits
# then missed setup by up to 72 ps through the select _32116_, whose 20
# loads include the inverter _32117_ that selects the word's shift. A
# copy of the gate beside the inverter drives it alone, with a copy of its
# input gate _32115_, which also drives the shift's select.
cell eco_word_select1_input_gate sky130_fd_sc_hd__nand2b_2 {A_N {pin _32115_/A_N} B {pin _32115_/B} Y {new eco_word_select1_input}} \
  -near {{_32115_/Y} {_32117_/A}}
cell eco_word_select1_gate sky130_fd_sc_hd__and2b_4 {A_N {pin _32116_/A_N} B {new eco_word_select1_input} X {new eco_word_select1}} \
  -near {{_32117_/A}}
move _32117_/A {new eco_word_select1}
