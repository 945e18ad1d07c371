# Detector sees no error for m < 0 with the phase from +1/8 to +1/2 slot (the sign-off draw's survivor)
# expect: test=registers,then=phase_step fails with no slip after the phase step

replace_line {3'b001, 3'b010, 3'b011: return \{1'b1, 3'b100\};} {3'b001, 3'b010, 3'b011: return {1'b0, 3'b100};}
