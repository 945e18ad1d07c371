# Spare pin moved as a start cell's
# expect: change: spare_register_19/A belongs to a spare

move spare_register_19/A {pin _36333_/X}
