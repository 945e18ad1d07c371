# New net without a load
# expect: change: net eco_floating has 1 drivers and 0 loads after the edit

spare spare_register_1 {X {new eco_floating}}
