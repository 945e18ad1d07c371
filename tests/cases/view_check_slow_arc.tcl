# Decoder valid output 3% slow in the model
# expect: FAIL decoder_out out_max

scale_arc dec_valid rising_edge 1.03
