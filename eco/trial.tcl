# Trial change on the lane spares

# Use lane 0's spares round spare_lane0_tie0, tied high on net58216

# Buffer _34596_/Y, then and2 and and2
spare spare_lane0_1 {A {pin _34596_/Y} X {new trial_lane0_0_buffered}}
spare spare_lane0_4 {A {new trial_lane0_0_buffered} B {net net58216} X {new trial_lane0_0_middle}}
spare spare_lane0_17 {A {new trial_lane0_0_middle} B {net net58216} X {new trial_lane0_0}}
move _46560_/B {new trial_lane0_0}
move _34604_/B {new trial_lane0_0}
move _34597_/B {new trial_lane0_0}

# Buffer _34599_/Y, then and2 and and2
spare spare_lane0_10 {A {pin _34599_/Y} X {new trial_lane0_1_buffered}}
spare spare_lane0_18 {A {new trial_lane0_1_buffered} B {net net58216} X {new trial_lane0_1_middle}}
spare spare_lane0_19 {A {new trial_lane0_1_middle} B {net net58216} X {new trial_lane0_1}}
move load_slew60842/A {new trial_lane0_1}

# Buffer _34605_/Y, then and2 and and2
spare spare_lane0_11 {A {pin _34605_/Y} X {new trial_lane0_2_buffered}}
spare spare_lane0_20 {A {new trial_lane0_2_buffered} B {net net58216} X {new trial_lane0_2_middle}}
spare spare_lane0_21 {A {new trial_lane0_2_middle} B {net net58216} X {new trial_lane0_2}}
move load_slew60848/A {new trial_lane0_2}

# Buffer _34597_/Y, then nand2 and nor2
spare spare_lane0_12 {A {pin _34597_/Y} X {new trial_lane0_3_buffered}}
spare spare_lane0_2 {A {new trial_lane0_3_buffered} B {net net58216} Y {new trial_lane0_3_middle}}
spare spare_lane0_3 {A {new trial_lane0_3_middle} Y {new trial_lane0_3}}
move load_slew60841/A {new trial_lane0_3}

# Buffer _34603_/Y, then nand2 and nor2
spare spare_lane0_13 {A {pin _34603_/Y} X {new trial_lane0_4_buffered}}
spare spare_lane0_27 {A {new trial_lane0_4_buffered} B {net net58216} Y {new trial_lane0_4_middle}}
spare spare_lane0_23 {A {new trial_lane0_4_middle} Y {new trial_lane0_4}}
move load_slew60845/A {new trial_lane0_4}

# Buffer _35756_/Y, then nand2 and nor2
spare spare_lane0_14 {A {pin _35756_/Y} X {new trial_lane0_5_buffered}}
spare spare_lane0_28 {A {new trial_lane0_5_buffered} B {net net58216} Y {new trial_lane0_5_middle}}
spare spare_lane0_24 {A {new trial_lane0_5_middle} Y {new trial_lane0_5}}
move _46567_/A {new trial_lane0_5}

# Buffer _34595_/Y, then nor2 and nor2
spare spare_lane0_15 {A {pin _34595_/Y} X {new trial_lane0_6_buffered}}
spare spare_lane0_25 {A {new trial_lane0_6_buffered} Y {new trial_lane0_6_middle}}
spare spare_lane0_26 {A {new trial_lane0_6_middle} Y {new trial_lane0_6}}
move _34603_/A {new trial_lane0_6}
move _34601_/A {new trial_lane0_6}
move _34597_/A {new trial_lane0_6}

# Buffer _34604_/Y, then give it back through an inverter, and2 and or2
spare spare_lane0_16 {A {pin _34604_/Y} X {new trial_lane0_7_buffered}}
spare spare_lane0_0 {A {new trial_lane0_7_buffered} Y {new trial_lane0_7_inverted}}
spare spare_lane0_22 {A {new trial_lane0_7_buffered} B {new trial_lane0_7_inverted} X {new trial_lane0_7_low}}
spare spare_lane0_5 {A {new trial_lane0_7_buffered} B {new trial_lane0_7_low} X {new trial_lane0_7}}
move load_slew60846/A {new trial_lane0_7}

# Use lane 1's spares round spare_lane1_tie0, tied high on net58219

# Buffer _34759_/Y, then and2 and and2
spare spare_lane1_1 {A {pin _34759_/Y} X {new trial_lane1_0_buffered}}
spare spare_lane1_4 {A {new trial_lane1_0_buffered} B {net net58219} X {new trial_lane1_0_middle}}
spare spare_lane1_17 {A {new trial_lane1_0_middle} B {net net58219} X {new trial_lane1_0}}
move load_slew61026/A {new trial_lane1_0}

# Buffer _33973_/X, then and2 and and2
spare spare_lane1_10 {A {pin _33973_/X} X {new trial_lane1_1_buffered}}
spare spare_lane1_18 {A {new trial_lane1_1_buffered} B {net net58219} X {new trial_lane1_1_middle}}
spare spare_lane1_19 {A {new trial_lane1_1_middle} B {net net58219} X {new trial_lane1_1}}
move load_slew60289/A {new trial_lane1_1}

# Buffer _33972_/X, then and2 and and2
spare spare_lane1_11 {A {pin _33972_/X} X {new trial_lane1_2_buffered}}
spare spare_lane1_20 {A {new trial_lane1_2_buffered} B {net net58219} X {new trial_lane1_2_middle}}
spare spare_lane1_21 {A {new trial_lane1_2_middle} B {net net58219} X {new trial_lane1_2}}
move load_slew60579/A {new trial_lane1_2}

# Buffer _33975_/X, then nand2 and nor2
spare spare_lane1_12 {A {pin _33975_/X} X {new trial_lane1_3_buffered}}
spare spare_lane1_2 {A {new trial_lane1_3_buffered} B {net net58219} Y {new trial_lane1_3_middle}}
spare spare_lane1_3 {A {new trial_lane1_3_middle} Y {new trial_lane1_3}}
move _33976_/A {new trial_lane1_3}
move _34025_/A {new trial_lane1_3}

# Buffer _33969_/X, then nand2 and nor2
spare spare_lane1_13 {A {pin _33969_/X} X {new trial_lane1_4_buffered}}
spare spare_lane1_27 {A {new trial_lane1_4_buffered} B {net net58219} Y {new trial_lane1_4_middle}}
spare spare_lane1_23 {A {new trial_lane1_4_middle} Y {new trial_lane1_4}}
move _34091_/A2 {new trial_lane1_4}
move _33972_/B {new trial_lane1_4}
move _33970_/B {new trial_lane1_4}

# Buffer _30999_/X, then nand2 and nor2
spare spare_lane1_14 {A {pin _30999_/X} X {new trial_lane1_5_buffered}}
spare spare_lane1_28 {A {new trial_lane1_5_buffered} B {net net58219} Y {new trial_lane1_5_middle}}
spare spare_lane1_24 {A {new trial_lane1_5_middle} Y {new trial_lane1_5}}
move _46627_/C1 {new trial_lane1_5}
move _34019_/A {new trial_lane1_5}
move _31000_/A {new trial_lane1_5}

# Buffer _34008_/X, then nor2 and nor2
spare spare_lane1_15 {A {pin _34008_/X} X {new trial_lane1_6_buffered}}
spare spare_lane1_25 {A {new trial_lane1_6_buffered} Y {new trial_lane1_6_middle}}
spare spare_lane1_26 {A {new trial_lane1_6_middle} Y {new trial_lane1_6}}
move _34028_/A {new trial_lane1_6}
move _34009_/A {new trial_lane1_6}

# Buffer _33970_/X, then give it back through an inverter, and2 and or2
spare spare_lane1_16 {A {pin _33970_/X} X {new trial_lane1_7_buffered}}
spare spare_lane1_0 {A {new trial_lane1_7_buffered} Y {new trial_lane1_7_inverted}}
spare spare_lane1_22 {A {new trial_lane1_7_buffered} B {new trial_lane1_7_inverted} X {new trial_lane1_7_low}}
spare spare_lane1_5 {A {new trial_lane1_7_buffered} B {new trial_lane1_7_low} X {new trial_lane1_7}}
move load_slew60578/A {new trial_lane1_7}

# Use lane 2's spares round spare_lane2_tie0, tied high on net58222

# Buffer _34908_/Y, then and2 and and2
spare spare_lane2_1 {A {pin _34908_/Y} X {new trial_lane2_0_buffered}}
spare spare_lane2_4 {A {new trial_lane2_0_buffered} B {net net58222} X {new trial_lane2_0_middle}}
spare spare_lane2_17 {A {new trial_lane2_0_middle} B {net net58222} X {new trial_lane2_0}}
move load_slew60851/A {new trial_lane2_0}

# Buffer _34907_/Y, then and2 and and2
spare spare_lane2_10 {A {pin _34907_/Y} X {new trial_lane2_1_buffered}}
spare spare_lane2_18 {A {new trial_lane2_1_buffered} B {net net58222} X {new trial_lane2_1_middle}}
spare spare_lane2_19 {A {new trial_lane2_1_middle} B {net net58222} X {new trial_lane2_1}}
move load_slew60850/A {new trial_lane2_1}

# Buffer _34909_/Y, then and2 and and2
spare spare_lane2_11 {A {pin _34909_/Y} X {new trial_lane2_2_buffered}}
spare spare_lane2_20 {A {new trial_lane2_2_buffered} B {net net58222} X {new trial_lane2_2_middle}}
spare spare_lane2_21 {A {new trial_lane2_2_middle} B {net net58222} X {new trial_lane2_2}}
move load_slew60852/A {new trial_lane2_2}

# Buffer _34915_/Y, then nand2 and nor2
spare spare_lane2_12 {A {pin _34915_/Y} X {new trial_lane2_3_buffered}}
spare spare_lane2_2 {A {new trial_lane2_3_buffered} B {net net58222} Y {new trial_lane2_3_middle}}
spare spare_lane2_3 {A {new trial_lane2_3_middle} Y {new trial_lane2_3}}
move load_slew60857/A {new trial_lane2_3}

# Buffer _34235_/X, then nand2 and nor2
spare spare_lane2_13 {A {pin _34235_/X} X {new trial_lane2_4_buffered}}
spare spare_lane2_27 {A {new trial_lane2_4_buffered} B {net net58222} Y {new trial_lane2_4_middle}}
spare spare_lane2_23 {A {new trial_lane2_4_middle} Y {new trial_lane2_4}}
move load_slew60292/A {new trial_lane2_4}

# Buffer _34241_/X, then nand2 and nor2
spare spare_lane2_14 {A {pin _34241_/X} X {new trial_lane2_5_buffered}}
spare spare_lane2_28 {A {new trial_lane2_5_buffered} B {net net58222} Y {new trial_lane2_5_middle}}
spare spare_lane2_24 {A {new trial_lane2_5_middle} Y {new trial_lane2_5}}
move load_slew60581/A {new trial_lane2_5}

# Buffer _34242_/X, then nor2 and nor2
spare spare_lane2_15 {A {pin _34242_/X} X {new trial_lane2_6_buffered}}
spare spare_lane2_25 {A {new trial_lane2_6_buffered} Y {new trial_lane2_6_middle}}
spare spare_lane2_26 {A {new trial_lane2_6_middle} Y {new trial_lane2_6}}
move load_slew60294/A {new trial_lane2_6}

# Buffer _34014_/X, then give it back through an inverter, and2 and or2
spare spare_lane2_16 {A {pin _34014_/X} X {new trial_lane2_7_buffered}}
spare spare_lane2_0 {A {new trial_lane2_7_buffered} Y {new trial_lane2_7_inverted}}
spare spare_lane2_22 {A {new trial_lane2_7_buffered} B {new trial_lane2_7_inverted} X {new trial_lane2_7_low}}
spare spare_lane2_5 {A {new trial_lane2_7_buffered} B {new trial_lane2_7_low} X {new trial_lane2_7}}
move load_slew60290/A {new trial_lane2_7}

# Use lane 3's spares round spare_lane3_tie0, tied high on net58225

# Buffer _46601_/X, then and2 and and2
spare spare_lane3_1 {A {pin _46601_/X} X {new trial_lane3_0_buffered}}
spare spare_lane3_4 {A {new trial_lane3_0_buffered} B {net net58225} X {new trial_lane3_0_middle}}
spare spare_lane3_17 {A {new trial_lane3_0_middle} B {net net58225} X {new trial_lane3_0}}
move _46602_/A2 {new trial_lane3_0}

# Buffer _46608_/Y, then and2 and and2
spare spare_lane3_10 {A {pin _46608_/Y} X {new trial_lane3_1_buffered}}
spare spare_lane3_18 {A {new trial_lane3_1_buffered} B {net net58225} X {new trial_lane3_1_middle}}
spare spare_lane3_19 {A {new trial_lane3_1_middle} B {net net58225} X {new trial_lane3_1}}
move _46609_/B1 {new trial_lane3_1}

# Buffer _35046_/Y, then and2 and and2
spare spare_lane3_11 {A {pin _35046_/Y} X {new trial_lane3_2_buffered}}
spare spare_lane3_20 {A {new trial_lane3_2_buffered} B {net net58225} X {new trial_lane3_2_middle}}
spare spare_lane3_21 {A {new trial_lane3_2_middle} B {net net58225} X {new trial_lane3_2}}
move _46611_/A {new trial_lane3_2}

# Buffer _35050_/Y, then nand2 and nor2
spare spare_lane3_12 {A {pin _35050_/Y} X {new trial_lane3_3_buffered}}
spare spare_lane3_2 {A {new trial_lane3_3_buffered} B {net net58225} Y {new trial_lane3_3_middle}}
spare spare_lane3_3 {A {new trial_lane3_3_middle} Y {new trial_lane3_3}}
move load_slew60980/A {new trial_lane3_3}

# Buffer _35045_/Y, then nand2 and nor2
spare spare_lane3_13 {A {pin _35045_/Y} X {new trial_lane3_4_buffered}}
spare spare_lane3_27 {A {new trial_lane3_4_buffered} B {net net58225} Y {new trial_lane3_4_middle}}
spare spare_lane3_23 {A {new trial_lane3_4_middle} Y {new trial_lane3_4}}
move _35046_/A2 {new trial_lane3_4}
move load_slew60977/A {new trial_lane3_4}

# Buffer _35207_/Y, then nand2 and nor2
spare spare_lane3_14 {A {pin _35207_/Y} X {new trial_lane3_5_buffered}}
spare spare_lane3_28 {A {new trial_lane3_5_buffered} B {net net58225} Y {new trial_lane3_5_middle}}
spare spare_lane3_24 {A {new trial_lane3_5_middle} Y {new trial_lane3_5}}
move _46614_/A1 {new trial_lane3_5}

# Buffer _34396_/Y, then nor2 and nor2
spare spare_lane3_15 {A {pin _34396_/Y} X {new trial_lane3_6_buffered}}
spare spare_lane3_25 {A {new trial_lane3_6_buffered} Y {new trial_lane3_6_middle}}
spare spare_lane3_26 {A {new trial_lane3_6_middle} Y {new trial_lane3_6}}
move _46615_/B {new trial_lane3_6}
move _34413_/A_N {new trial_lane3_6}
move _34397_/A_N {new trial_lane3_6}

# Buffer _34405_/X, then give it back through an inverter, and2 and or2
spare spare_lane3_16 {A {pin _34405_/X} X {new trial_lane3_7_buffered}}
spare spare_lane3_0 {A {new trial_lane3_7_buffered} Y {new trial_lane3_7_inverted}}
spare spare_lane3_22 {A {new trial_lane3_7_buffered} B {new trial_lane3_7_inverted} X {new trial_lane3_7_low}}
spare spare_lane3_5 {A {new trial_lane3_7_buffered} B {new trial_lane3_7_low} X {new trial_lane3_7}}
move load_slew60299/A {new trial_lane3_7}
