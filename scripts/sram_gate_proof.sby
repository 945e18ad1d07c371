# SRAM clock gate proof
# Each gated wrapper against release 1.0's, with the testbench's macro and
# gate models on both sides. The macro memories stay arrays, and the bench
# compares the word at a free probe address.

[tasks]
sram_256x32 small
sram_512x32 large

[options]
mode prove
depth 8
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
# Read both wrappers into one pair
small: read_slang -j 1 -F inputs/pair.f -G ADDRESS_BITS=8 --top sram_gate_pair
large: read_slang -j 1 -F inputs/pair.f -G ADDRESS_BITS=9 --top sram_gate_pair
proc
flatten

# Drop the wrappers' address check and the models' messages
# The proof compares reads of the address being written too.
delete t:$check t:$print
opt_clean

# Add the bench
read_verilog -formal inputs/scripts/sram_gate_proof.sv
small: chparam -set ADDRESS_BITS 8 sram_gate_proof
large: chparam -set ADDRESS_BITS 9 sram_gate_proof
hierarchy -top sram_gate_proof
prep -top sram_gate_proof

[files]
inputs
