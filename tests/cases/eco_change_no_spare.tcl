# Spare that the start database lacks
# expect: change: no spare spare_register_999 in the start database

spare spare_register_999 {A {pin _29835_/X}}
