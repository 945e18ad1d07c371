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
