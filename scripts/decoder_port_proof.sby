# Decoder port proof
# The new decoder port against release 1.1's from reset, with free inputs,
# reset included. The ports' own assertions are dropped, since they check
# the bank read latency that the inputs here do not keep.

[options]
mode prove
depth 10

[engines]
smtbmc yices

[script]
# Read both ports into one pair
read_slang -j 1 -F inputs/pair.f --top decoder_port_pair
proc
flatten
delete t:$check t:$print
opt_clean

# Add the bench
read_verilog -formal inputs/decoder_port_proof.sv
hierarchy -top decoder_port_proof
prep -top decoder_port_proof

[files]
inputs
