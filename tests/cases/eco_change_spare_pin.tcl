# Spare pin moved as a start cell's
# expect: change: spare_register_15/A belongs to a spare

move spare_register_15/A {pin _29835_/X}
