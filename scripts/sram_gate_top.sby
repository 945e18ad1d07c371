# Top against release 1.0 with the SRAM wrappers and decoder port cut
# Every SRAM wrapper, the decoder port, every library cell and register is
# cut in both tops: its output becomes a shared free input and its input
# pins are compared, with the register itself left between the cut and the
# compared output. A pass shows that both tops drive every port, cut pin and
# register alike from equal register values. The wrapper proofs show each
# gated wrapper equal to release 1.1's for every input sequence, and the
# decoder port proof shows the port equal to release 1.1's (unchanged since
# release 1.0) from reset, so putting them back covers every port of ppmrx.
# The decoder port is cut because its skid pointers' unused code 3, which
# a cut register can take, reads an entry in the new port and nothing in
# release 1.0's.

[options]
mode prove
depth 2
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
# Read release 1.0 with the wrappers and decoder port as black boxes of the new port list
read_slang -j 1 -F inputs/release.f --top ppmrx --blackboxed-module sram_256x32 --blackboxed-module sram_512x32 --blackboxed-module decoder_port --blackboxed-module sky130_fd_sc_hd__sdlclkp_1 --blackboxed-module sky130_fd_sc_hd__mux2_1
hierarchy -top ppmrx
proc
flatten

# Tie every wrapper's scan enable to the top's, as the new RTL does
cd ppmrx
connect -port u_lane_align.deskew[0].u_deskew_buffer.u_sram scan_en scan_en
connect -port u_lane_align.deskew[1].u_deskew_buffer.u_sram scan_en scan_en
connect -port u_lane_align.deskew[2].u_deskew_buffer.u_sram scan_en scan_en
connect -port u_lane_align.deskew[3].u_deskew_buffer.u_sram scan_en scan_en
connect -port u_lane_align.u_assembly.bank[0].u_sram scan_en scan_en
connect -port u_lane_align.u_assembly.bank[1].u_sram scan_en scan_en
connect -port u_lane_align.u_assembly.bank[2].u_sram scan_en scan_en
connect -port u_lane_align.u_assembly.bank[3].u_sram scan_en scan_en
cd

# Cut wrappers, decoder port, cells and registers
delete t:$check t:$print
memory -nomap
memory_map
opt_clean
expose -evert t:sram_256x32 t:sram_512x32 t:decoder_port t:sky130_fd_sc_hd__*
expose -dff -cut
opt_clean
rename ppmrx gold
design -stash gold

# Read the new RTL the same way
read_slang -j 1 -F inputs/rtl.f --top ppmrx --blackboxed-module sram_256x32 --blackboxed-module sram_512x32 --blackboxed-module decoder_port --blackboxed-module sky130_fd_sc_hd__sdlclkp_1 --blackboxed-module sky130_fd_sc_hd__mux2_1
hierarchy -top ppmrx
proc
flatten

# Cut wrappers, decoder port, cells and registers
delete t:$check t:$print
memory -nomap
memory_map
opt_clean
expose -evert t:sram_256x32 t:sram_512x32 t:decoder_port t:sky130_fd_sc_hd__*
expose -dff -cut
opt_clean
rename ppmrx gate
design -stash gate

# Compare every port and cut
# The miter fails on any port that only one top has.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
read_verilog -formal inputs/scripts/sram_gate_top.sv
hierarchy -top sram_gate_top
prep -top sram_gate_top

[files]
inputs
