# Signals allowed onto met5
# expect: FAIL routing_layers

set signal_layers met1-met5
