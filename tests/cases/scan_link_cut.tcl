# Core chain link cut
# expect: breaks after

tie_pin {u_csr.command_addr[4]$} SCD 1'b0
