# Lane 1 flop that never shifts
# expect: FAIL chain 9

tie_pin {lane[1].u_capture.input_data[3]$} SCE 1'b0
