# Realignment vote variant against the RTL
# Every output of the estimator, from reset, with all inputs free.

[options]
mode prove

[engines]
abc pdr

[script]
read_slang -j 1 --ignore-assertions inputs/ppmrx_pkg.sv inputs/skew_estimator.sv inputs/skew_estimator_variant.sv
read_slang -j 1 inputs/ppmrx_pkg.sv inputs/vote_miter.sv --top vote_miter
hierarchy -top vote_miter
prep -top vote_miter
async2sync

[files]
inputs
