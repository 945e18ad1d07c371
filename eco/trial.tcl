# Trial change on the lane spares

# The spare ties drive only their low output, so each and2 and nand2 takes
# its signal on both inputs and each nor2 keeps input B on the tie.

# Use lane 0's spares round spare_lane0_tie5

# Take u_sync.g_engine[0].u_engine.word_guard[1] (drive 1, 28 um) through a buffer and an and2
spare spare_lane0_148 {A {pin lane\[0\].u_sync.g_engine\[0\].u_engine.word_guard\[1\]$_DFF_PN0_/Q} X {new trial_lane0_0_buffered}}
spare spare_lane0_142 {A {new trial_lane0_0_buffered} B {new trial_lane0_0_buffered} X {new trial_lane0_0}}
move _45728_/B1 {new trial_lane0_0}
move _45727_/A {new trial_lane0_0}

# Take u_sync.g_engine[6].u_engine.word_guard[1] (drive 1, 63 um) through a buffer, nand2 and nor2
spare spare_lane0_153 {A {pin lane\[0\].u_sync.g_engine\[6\].u_engine.word_guard\[1\]$_DFF_PN0_/Q} X {new trial_lane0_1_buffered}}
spare spare_lane0_140 {A {new trial_lane0_1_buffered} B {new trial_lane0_1_buffered} Y {new trial_lane0_1_middle}}
spare spare_lane0_141 {A {new trial_lane0_1_middle} Y {new trial_lane0_1}}
move _46047_/B1 {new trial_lane0_1}
move _46046_/B {new trial_lane0_1}

# Take u_sync.stage0_position[3] (drive 1, 100 um) through a buffer and two and2
spare spare_lane0_152 {A {pin lane\[0\].u_sync.stage0_position\[3\]$_DFF_PN0_/Q} X {new trial_lane0_2_buffered}}
spare spare_lane0_155 {A {new trial_lane0_2_buffered} B {new trial_lane0_2_buffered} X {new trial_lane0_2_middle}}
spare spare_lane0_156 {A {new trial_lane0_2_middle} B {new trial_lane0_2_middle} X {new trial_lane0_2}}
move {lane\[0\].u_sync.stage1_position\[3\]$_DFF_PN0_/D} {new trial_lane0_2}

# Take u_sync.g_engine[9].u_engine.guard_sum[2] (drive 2, 74 um) through a buffer and two nor2
spare spare_lane0_139 {A {pin lane\[0\].u_sync.g_engine\[9\].u_engine.guard_sum\[2\]$_DFFE_PN0P_/Q} X {new trial_lane0_3_buffered}}
spare spare_lane0_161 {A {new trial_lane0_3_buffered} Y {new trial_lane0_3_middle}}
spare spare_lane0_162 {A {new trial_lane0_3_middle} Y {new trial_lane0_3}}
move _46209_/B2 {new trial_lane0_3}
move _46207_/A {new trial_lane0_3}
move _45649_/A2 {new trial_lane0_3}

# Take u_sync.g_engine[6].u_engine.guard_sum[12] (drive 2, 171 um) through a buffer, nand2 and nor2
spare spare_lane0_151 {A {pin lane\[0\].u_sync.g_engine\[6\].u_engine.guard_sum\[12\]$_DFFE_PN0P_/Q} X {new trial_lane0_4_buffered}}
spare spare_lane0_165 {A {new trial_lane0_4_buffered} B {new trial_lane0_4_buffered} Y {new trial_lane0_4_middle}}
spare spare_lane0_163 {A {new trial_lane0_4_middle} Y {new trial_lane0_4}}
move _46086_/A1_N {new trial_lane0_4}
move _46085_/A1 {new trial_lane0_4}
move _46084_/B {new trial_lane0_4}
move _45707_/A2 {new trial_lane0_4}

# Take u_sync.window[32] (drive 2, 277 um) through a buffer and two and2
spare spare_lane0_149 {A {pin lane\[0\].u_sync.window\[32\]$_DFFE_PN0P_/Q} X {new trial_lane0_5_buffered}}
spare spare_lane0_157 {A {new trial_lane0_5_buffered} B {new trial_lane0_5_buffered} X {new trial_lane0_5_middle}}
spare spare_lane0_158 {A {new trial_lane0_5_middle} B {new trial_lane0_5_middle} X {new trial_lane0_5}}
move _33496_/A2 {new trial_lane0_5}
move _32517_/A2 {new trial_lane0_5}
move _32482_/B {new trial_lane0_5}
move _33479_/B1 {new trial_lane0_5}

# Take u_sync.g_engine[6].u_engine.guard_sum[3] (drive 2, 116 um) through a buffer, inverter, and2 and or2
spare spare_lane0_150 {A {pin lane\[0\].u_sync.g_engine\[6\].u_engine.guard_sum\[3\]$_DFFE_PN0P_/Q} X {new trial_lane0_6_buffered}}
spare spare_lane0_138 {A {new trial_lane0_6_buffered} Y {new trial_lane0_6_inverted}}
spare spare_lane0_159 {A {new trial_lane0_6_buffered} B {new trial_lane0_6_inverted} X {new trial_lane0_6_low}}
spare spare_lane0_143 {A {new trial_lane0_6_buffered} B {new trial_lane0_6_low} X {new trial_lane0_6}}
move _46054_/B2 {new trial_lane0_6}
move _46052_/A {new trial_lane0_6}
move _45656_/A2 {new trial_lane0_6}

# Register u_sync.g_engine[8].u_engine.word_guard[1] (23 um) in spare_lane0_147
spare spare_lane0_147 {D {pin lane\[0\].u_sync.g_engine\[8\].u_engine.word_guard\[1\]$_DFF_PN0_/Q}}

# Feed it to the and2, nand2 and nor2 of lane0 cluster 4, 227 um away, and leave the nor2 open
spare spare_lane0_154 {A {net spare_lane0_147_scan_q} X {new trial_lane0_register_buffered}}
spare spare_lane0_113 {A {new trial_lane0_register_buffered} B {new trial_lane0_register_buffered} X {new trial_lane0_register_middle}}
spare spare_lane0_111 {A {new trial_lane0_register_middle} B {new trial_lane0_register_middle} Y {new trial_lane0_register_inverted}}
spare spare_lane0_112 {A {new trial_lane0_register_inverted}}

# Use lane 1's spares round spare_lane1_tie4

# Take u_sync.stage2_total[4] (drive 1, 26 um) through a buffer and an and2
spare spare_lane1_131 {A {pin lane\[1\].u_sync.stage2_total\[4\]$_DFF_PN0_/Q} X {new trial_lane1_0_buffered}}
spare spare_lane1_120 {A {new trial_lane1_0_buffered} B {new trial_lane1_0_buffered} X {new trial_lane1_0}}
move _42624_/A1 {new trial_lane1_0}
move _42623_/B {new trial_lane1_0}

# Take u_sync.g_engine[0].u_engine.word_guard[2] (drive 1, 63 um) through a buffer, nand2 and nor2
spare spare_lane1_128 {A {pin lane\[1\].u_sync.g_engine\[0\].u_engine.word_guard\[2\]$_DFF_PN0_/Q} X {new trial_lane1_1_buffered}}
spare spare_lane1_118 {A {new trial_lane1_1_buffered} B {new trial_lane1_1_buffered} Y {new trial_lane1_1_middle}}
spare spare_lane1_119 {A {new trial_lane1_1_middle} Y {new trial_lane1_1}}
move _43879_/B1 {new trial_lane1_1}
move _43878_/A {new trial_lane1_1}

# Take u_sync.g_engine[2].u_engine.word_guard[2] (drive 1, 118 um) through a buffer and two and2
spare spare_lane1_132 {A {pin lane\[1\].u_sync.g_engine\[2\].u_engine.word_guard\[2\]$_DFF_PN0_/Q} X {new trial_lane1_2_buffered}}
spare spare_lane1_133 {A {new trial_lane1_2_buffered} B {new trial_lane1_2_buffered} X {new trial_lane1_2_middle}}
spare spare_lane1_134 {A {new trial_lane1_2_middle} B {new trial_lane1_2_middle} X {new trial_lane1_2}}
move _43988_/B1 {new trial_lane1_2}
move _43987_/A {new trial_lane1_2}

# Take u_sync.track_guard_sum[3] (drive 2, 63 um) through a buffer and two nor2
spare spare_lane1_130 {A {pin lane\[1\].u_sync.track_guard_sum\[3\]$_DFFE_PN0P_/Q} X {new trial_lane1_3_buffered}}
spare spare_lane1_139 {A {new trial_lane1_3_buffered} Y {new trial_lane1_3_middle}}
spare spare_lane1_140 {A {new trial_lane1_3_middle} Y {new trial_lane1_3}}
move _41848_/A2 {new trial_lane1_3}
move _41847_/A {new trial_lane1_3}
move _29283_/B1 {new trial_lane1_3}
move _29281_/B2 {new trial_lane1_3}

# Take u_sync.g_engine[1].u_engine.guard_sum[14] (drive 2, 149 um) through a buffer, nand2 and nor2
spare spare_lane1_129 {A {pin lane\[1\].u_sync.g_engine\[1\].u_engine.guard_sum\[14\]$_DFFE_PN0P_/Q} X {new trial_lane1_4_buffered}}
spare spare_lane1_143 {A {new trial_lane1_4_buffered} B {new trial_lane1_4_buffered} Y {new trial_lane1_4_middle}}
spare spare_lane1_141 {A {new trial_lane1_4_middle} Y {new trial_lane1_4}}
move _43865_/B1 {new trial_lane1_4}
move _43976_/A {new trial_lane1_4}
move _43977_/B1 {new trial_lane1_4}
move _47882_/B {new trial_lane1_4}

# Take u_marker.recent_slots[23] (drive 2, 272 um) through a buffer and two and2
spare spare_lane1_126 {A {pin lane\[1\].u_marker.recent_slots\[23\]$_DFFE_PN0P_/Q} X {new trial_lane1_5_buffered}}
spare spare_lane1_135 {A {new trial_lane1_5_buffered} B {new trial_lane1_5_buffered} X {new trial_lane1_5_middle}}
spare spare_lane1_136 {A {new trial_lane1_5_middle} B {new trial_lane1_5_middle} X {new trial_lane1_5}}
move _47704_/A2 {new trial_lane1_5}
move _47700_/B1 {new trial_lane1_5}
move _47433_/A {new trial_lane1_5}

# Take u_sync.lane_dwell[3] (drive 2, 171 um) through a buffer, inverter, and2 and or2
spare spare_lane1_127 {A {pin lane\[1\].u_sync.lane_dwell\[3\]$_DFF_PN0_/Q} X {new trial_lane1_6_buffered}}
spare spare_lane1_116 {A {new trial_lane1_6_buffered} Y {new trial_lane1_6_inverted}}
spare spare_lane1_137 {A {new trial_lane1_6_buffered} B {new trial_lane1_6_inverted} X {new trial_lane1_6_low}}
spare spare_lane1_121 {A {new trial_lane1_6_buffered} B {new trial_lane1_6_low} X {new trial_lane1_6}}
move _46647_/A {new trial_lane1_6}
move _46642_/A2 {new trial_lane1_6}
move _46641_/B {new trial_lane1_6}

# Register u_sync.lane_min_photons[5] (21 um) in spare_lane1_125
spare spare_lane1_125 {D {pin lane\[1\].u_sync.lane_min_photons\[5\]$_DFF_PN0_/Q}}

# Feed it to the and2, nand2 and nor2 of lane1 cluster 1, 266 um away, and leave the nor2 open
spare spare_lane1_117 {A {net spare_lane1_125_scan_q} X {new trial_lane1_register_buffered}}
spare spare_lane1_33 {A {new trial_lane1_register_buffered} B {new trial_lane1_register_buffered} X {new trial_lane1_register_middle}}
spare spare_lane1_31 {A {new trial_lane1_register_middle} B {new trial_lane1_register_middle} Y {new trial_lane1_register_inverted}}
spare spare_lane1_32 {A {new trial_lane1_register_inverted}}

# Use lane 2's spares round spare_lane2_tie1

# Take u_sync.g_engine[1].u_engine.word_guard[3] (drive 1, 25 um) through a buffer and an and2
spare spare_lane2_44 {A {pin lane\[2\].u_sync.g_engine\[1\].u_engine.word_guard\[3\]$_DFF_PN0_/Q} X {new trial_lane2_0_buffered}}
spare spare_lane2_33 {A {new trial_lane2_0_buffered} B {new trial_lane2_0_buffered} X {new trial_lane2_0}}
move _43048_/B1 {new trial_lane2_0}
move _43047_/A {new trial_lane2_0}

# Take u_sync.g_engine[0].u_engine.guard_sum[5] (drive 1, 64 um) through a buffer, nand2 and nor2
spare spare_lane2_43 {A {pin lane\[2\].u_sync.g_engine\[0\].u_engine.guard_sum\[5\]$_DFFE_PN0P_/Q} X {new trial_lane2_1_buffered}}
spare spare_lane2_31 {A {new trial_lane2_1_buffered} B {new trial_lane2_1_buffered} Y {new trial_lane2_1_middle}}
spare spare_lane2_32 {A {new trial_lane2_1_middle} Y {new trial_lane2_1}}
move _43002_/A1 {new trial_lane2_1}
move _43001_/B {new trial_lane2_1}
move _42899_/A2 {new trial_lane2_1}
move _34989_/A {new trial_lane2_1}

# Take u_sync.lane_engines[3] (drive 1, 132 um) through a buffer and two and2
spare spare_lane2_39 {A {pin lane\[2\].u_sync.lane_engines\[3\]$_DFF_PN1_/Q} X {new trial_lane2_2_buffered}}
spare spare_lane2_46 {A {new trial_lane2_2_buffered} B {new trial_lane2_2_buffered} X {new trial_lane2_2_middle}}
spare spare_lane2_47 {A {new trial_lane2_2_middle} B {new trial_lane2_2_middle} X {new trial_lane2_2}}
move _35267_/B {new trial_lane2_2}
move _35265_/B1 {new trial_lane2_2}

# Take u_sync.g_engine[3].u_engine.guard_sum[1] (drive 2, 65 um) through a buffer and two nor2
spare spare_lane2_30 {A {pin lane\[2\].u_sync.g_engine\[3\].u_engine.guard_sum\[1\]$_DFFE_PN0P_/Q} X {new trial_lane2_3_buffered}}
spare spare_lane2_52 {A {new trial_lane2_3_buffered} Y {new trial_lane2_3_middle}}
spare spare_lane2_53 {A {new trial_lane2_3_middle} Y {new trial_lane2_3}}
move _43131_/B2 {new trial_lane2_3}
move _43129_/A {new trial_lane2_3}
move _42874_/B2 {new trial_lane2_3}

# Take u_sync.window[61] (drive 2, 168 um) through a buffer, nand2 and nor2
spare spare_lane2_40 {A {pin lane\[2\].u_sync.window\[61\]$_DFFE_PN0P_/Q} X {new trial_lane2_4_buffered}}
spare spare_lane2_56 {A {new trial_lane2_4_buffered} B {new trial_lane2_4_buffered} Y {new trial_lane2_4_middle}}
spare spare_lane2_54 {A {new trial_lane2_4_middle} Y {new trial_lane2_4}}
move load_slew58894/A {new trial_lane2_4}

# Take u_sync.shift[0] (drive 2, 288 um) through a buffer and two and2
spare spare_lane2_42 {A {pin lane\[2\].u_sync.shift\[0\]$_DFFE_PN0P_/Q} X {new trial_lane2_5_buffered}}
spare spare_lane2_48 {A {new trial_lane2_5_buffered} B {new trial_lane2_5_buffered} X {new trial_lane2_5_middle}}
spare spare_lane2_49 {A {new trial_lane2_5_middle} B {new trial_lane2_5_middle} X {new trial_lane2_5}}
move _30273_/B {new trial_lane2_5}
move _33240_/B1 {new trial_lane2_5}
move _34345_/A {new trial_lane2_5}
move _42151_/A_N {new trial_lane2_5}

# Take u_sync.g_engine[4].u_engine.guard_sum[4] (drive 2, 132 um) through a buffer, inverter, and2 and or2
spare spare_lane2_41 {A {pin lane\[2\].u_sync.g_engine\[4\].u_engine.guard_sum\[4\]$_DFFE_PN0P_/Q} X {new trial_lane2_6_buffered}}
spare spare_lane2_29 {A {new trial_lane2_6_buffered} Y {new trial_lane2_6_inverted}}
spare spare_lane2_50 {A {new trial_lane2_6_buffered} B {new trial_lane2_6_inverted} X {new trial_lane2_6_low}}
spare spare_lane2_34 {A {new trial_lane2_6_buffered} B {new trial_lane2_6_low} X {new trial_lane2_6}}
move _43194_/A2_N {new trial_lane2_6}
move _43193_/A1 {new trial_lane2_6}
move _43192_/A {new trial_lane2_6}
move _42892_/B1 {new trial_lane2_6}

# Register u_sync.g_engine[0].u_engine.word_guard[0] (27 um) in spare_lane2_38
spare spare_lane2_38 {D {pin lane\[2\].u_sync.g_engine\[0\].u_engine.word_guard\[0\]$_DFF_PN0_/Q}}

# Feed it to the and2, nand2 and nor2 of lane2 cluster 4, 183 um away, and leave the nor2 open
spare spare_lane2_45 {A {net spare_lane2_38_scan_q} X {new trial_lane2_register_buffered}}
spare spare_lane2_116 {A {new trial_lane2_register_buffered} B {new trial_lane2_register_buffered} X {new trial_lane2_register_middle}}
spare spare_lane2_114 {A {new trial_lane2_register_middle} B {new trial_lane2_register_middle} Y {new trial_lane2_register_inverted}}
spare spare_lane2_115 {A {new trial_lane2_register_inverted}}

# Use lane 3's spares round spare_lane3_tie1

# Take u_sync.stage0_position[0] (drive 1, 21 um) through a buffer and an and2
spare spare_lane3_39 {A {pin lane\[3\].u_sync.stage0_position\[0\]$_DFF_PN0_/Q} X {new trial_lane3_0_buffered}}
spare spare_lane3_33 {A {new trial_lane3_0_buffered} B {new trial_lane3_0_buffered} X {new trial_lane3_0}}
move {lane\[3\].u_sync.stage1_position\[0\]$_DFF_PN0_/D} {new trial_lane3_0}

# Take u_sync.stage0_length[1] (drive 1, 62 um) through a buffer, nand2 and nor2
spare spare_lane3_44 {A {pin lane\[3\].u_sync.stage0_length\[1\]$_DFF_PN0_/Q} X {new trial_lane3_1_buffered}}
spare spare_lane3_31 {A {new trial_lane3_1_buffered} B {new trial_lane3_1_buffered} Y {new trial_lane3_1_middle}}
spare spare_lane3_32 {A {new trial_lane3_1_middle} Y {new trial_lane3_1}}
move _41749_/A {new trial_lane3_1}

# Take u_sync.stage1_slots[9] (drive 1, 150 um) through a buffer and two and2
spare spare_lane3_30 {A {pin lane\[3\].u_sync.stage1_slots\[9\]$_DFF_PN0_/Q} X {new trial_lane3_2_buffered}}
spare spare_lane3_46 {A {new trial_lane3_2_buffered} B {new trial_lane3_2_buffered} X {new trial_lane3_2_middle}}
spare spare_lane3_47 {A {new trial_lane3_2_middle} B {new trial_lane3_2_middle} X {new trial_lane3_2}}
move _42031_/B {new trial_lane3_2}

# Take u_sync.g_engine[1].u_engine.guard_sum[6] (drive 2, 115 um) through a buffer and two nor2
spare spare_lane3_43 {A {pin lane\[3\].u_sync.g_engine\[1\].u_engine.guard_sum\[6\]$_DFFE_PN0P_/Q} X {new trial_lane3_3_buffered}}
spare spare_lane3_52 {A {new trial_lane3_3_buffered} Y {new trial_lane3_3_middle}}
spare spare_lane3_53 {A {new trial_lane3_3_middle} Y {new trial_lane3_3}}
move _44812_/A {new trial_lane3_3}
move _29549_/A {new trial_lane3_3}
move _30576_/B {new trial_lane3_3}
move _33215_/A {new trial_lane3_3}

# Take u_sync.g_engine[3].u_engine.guard_sum[3] (drive 2, 164 um) through a buffer, nand2 and nor2
spare spare_lane3_40 {A {pin lane\[3\].u_sync.g_engine\[3\].u_engine.guard_sum\[3\]$_DFFE_PN0P_/Q} X {new trial_lane3_4_buffered}}
spare spare_lane3_56 {A {new trial_lane3_4_buffered} B {new trial_lane3_4_buffered} Y {new trial_lane3_4_middle}}
spare spare_lane3_54 {A {new trial_lane3_4_middle} Y {new trial_lane3_4}}
move _45037_/B2 {new trial_lane3_4}
move _45035_/A {new trial_lane3_4}
move _44783_/B2 {new trial_lane3_4}

# Take u_sync.g_engine[5].u_engine.guard_sum[14] (drive 2, 271 um) through a buffer and two and2
spare spare_lane3_42 {A {pin lane\[3\].u_sync.g_engine\[5\].u_engine.guard_sum\[14\]$_DFFE_PN0P_/Q} X {new trial_lane3_5_buffered}}
spare spare_lane3_48 {A {new trial_lane3_5_buffered} B {new trial_lane3_5_buffered} X {new trial_lane3_5_middle}}
spare spare_lane3_49 {A {new trial_lane3_5_middle} B {new trial_lane3_5_middle} X {new trial_lane3_5}}
move _45185_/A2_N {new trial_lane3_5}
move _45184_/A {new trial_lane3_5}
move _44863_/B2 {new trial_lane3_5}

# Take u_sync.slip_adv_event (drive 2, 152 um) through a buffer, inverter, and2 and or2
spare spare_lane3_41 {A {pin lane\[3\].u_sync.slip_adv_event$_DFF_PN0_/Q} X {new trial_lane3_6_buffered}}
spare spare_lane3_29 {A {new trial_lane3_6_buffered} Y {new trial_lane3_6_inverted}}
spare spare_lane3_50 {A {new trial_lane3_6_buffered} B {new trial_lane3_6_inverted} X {new trial_lane3_6_low}}
spare spare_lane3_34 {A {new trial_lane3_6_buffered} B {new trial_lane3_6_low} X {new trial_lane3_6}}
move load_slew58925/A {new trial_lane3_6}

# Register u_sync.track_guard_sum[0] (23 um) in spare_lane3_38
spare spare_lane3_38 {D {pin lane\[3\].u_sync.track_guard_sum\[0\]$_DFFE_PN0P_/Q}}

# Feed it to the and2, nand2 and nor2 of lane3 cluster 2, 143 um away, and leave the nor2 open
spare spare_lane3_45 {A {net spare_lane3_38_scan_q} X {new trial_lane3_register_buffered}}
spare spare_lane3_62 {A {new trial_lane3_register_buffered} B {new trial_lane3_register_buffered} X {new trial_lane3_register_middle}}
spare spare_lane3_60 {A {new trial_lane3_register_middle} B {new trial_lane3_register_middle} Y {new trial_lane3_register_inverted}}
spare spare_lane3_61 {A {new trial_lane3_register_inverted}}
