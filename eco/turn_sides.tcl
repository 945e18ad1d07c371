# Settle a tentative wrap sooner (not applied)

# This attempt at candidate S was never applied to a layout. Its lanes 0, 1
# and 3 are proven equal to the S RTL lane by lane, but they break the net
# rule at 8 to 14 places a lane (spares 150 to 370 um apart, nor2 outputs
# over 80 um, register taps over 100 um) and lane 1 borrows lane 0's and
# the free region's spares. Lane 2 has none, since no net of its finder
# carries first_peak[0] or pulse_before. runs/eco-2.1.rst says why no
# mapping of S fits release 2.0's spares.

# Lane 0

# Buffer the drive-1 nets that the change taps
spare spare_lane0_81 {A {pin _29843_/SUM} X {new settle_lane0_base_high_buffered}}
spare spare_lane0_93 {A {pin _29901_/X} X {new settle_lane0_first_peak14_buffered}}
spare spare_lane0_92 {A {pin _29900_/Y} X {new settle_lane0_first_peak15_buffered}}
spare spare_lane0_94 {A {pin _29891_/Y} X {new settle_lane0_pulse_after_buffered}}
spare spare_lane0_95 {A {pin _29926_/Y} X {new settle_lane0_pulse_before_buffered}}

# Decode the base of a tentative wrap
spare spare_lane0_104 {A {new settle_lane0_base_high_buffered} Y {new settle_lane0_base_zero_inverted}}
spare spare_lane0_103 {A {pin _29875_/Y} B {new settle_lane0_base_zero_inverted} Y {new settle_lane0_base_zero}}
spare spare_lane0_105 {A {new settle_lane0_base_high_buffered} Y {new settle_lane0_base_minus_inverted}}
spare spare_lane0_97 {A {pin _29875_/Y} B {new settle_lane0_base_minus_inverted} X {new settle_lane0_base_minus}}
spare spare_lane0_101 {A {pin _29875_/Y} B {new settle_lane0_base_high_buffered} X {new settle_lane0_base_plus}}

# Find the edge slot that the wrap leaves its pulses in
spare spare_lane0_106 {A {pin _29879_/Y} Y {new settle_lane0_own_first_inverted}}
spare spare_lane0_98 {A {new settle_lane0_base_zero} B {new settle_lane0_own_first_inverted} X {new settle_lane0_own_first}}
spare spare_lane0_54 {A {pin _29877_/Y} Y {new settle_lane0_own_second_inverted}}
spare spare_lane0_69 {A {new settle_lane0_base_minus} B {new settle_lane0_own_second_inverted} X {new settle_lane0_own_second}}
spare spare_lane0_74 {A {new settle_lane0_own_first} B {new settle_lane0_own_second} Y {new settle_lane0_own_advance_none}}
spare spare_lane0_75 {A {new settle_lane0_first_peak15_buffered} Y {new settle_lane0_own_last_inverted}}
spare spare_lane0_71 {A {new settle_lane0_base_zero} B {new settle_lane0_own_last_inverted} X {new settle_lane0_own_last}}
spare spare_lane0_102 {A {new settle_lane0_base_plus} B {new settle_lane0_first_peak14_buffered} X {new settle_lane0_own_before_last}}
spare spare_lane0_76 {A {new settle_lane0_own_last} B {new settle_lane0_own_before_last} Y {new settle_lane0_own_retard_none}}
spare spare_lane0_57 {A0 {new settle_lane0_own_advance_none} A1 {new settle_lane0_own_retard_none} S {pin lane\[0\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane0_not_own}}

# Buffer the drive-1 nets that the change taps
spare spare_lane0_64 {A {pin _29874_/Y} X {new settle_lane0_edge_zero_buffered}}

# Take the wrap back on any other symbol of m = 0
spare spare_lane0_72 {A {new settle_lane0_not_own} B {new settle_lane0_edge_zero_buffered} X {new settle_lane0_away}}
spare spare_lane0_83 {A {pin _29915_/X} B {pin lane\[0\].u_sync.tentative\[0\]$_DFFE_PN0P_/Q} Y {new settle_lane0_interior_or_tentative_none}}
spare spare_lane0_77 {A {new settle_lane0_interior_or_tentative_none} Y {new settle_lane0_takeback_inverted}}
spare spare_lane0_73 {A {new settle_lane0_away} B {new settle_lane0_takeback_inverted} X {new settle_lane0_takeback}}

# Confirm the wrap on a pulse beside the data slots on its side
spare spare_lane0_86 {A0 {new settle_lane0_pulse_after_buffered} A1 {new settle_lane0_pulse_before_buffered} S {pin lane\[0\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane0_side}}
spare spare_lane0_84 {A {new settle_lane0_side} B {pin lane\[0\].u_sync.stage1_extract$_DFF_PN0_/Q} X {new settle_lane0_confirm}}
spare spare_lane0_48 {A {new settle_lane0_confirm} Y {new settle_lane0_keep}}
spare spare_lane0_33 {A {pin _32660_/Y} B {new settle_lane0_keep} X {new settle_lane0_tentative0}}
spare spare_lane0_47 {A {pin _32661_/Y} B {new settle_lane0_keep} X {new settle_lane0_tentative1}}

# Move the loads of base_high_buffered
move _29844_/B {new settle_lane0_base_high_buffered}
move _29880_/A {new settle_lane0_base_high_buffered}
move _29884_/A {new settle_lane0_base_high_buffered}
move _29922_/CIN {new settle_lane0_base_high_buffered}
move _29902_/B {new settle_lane0_first_peak14_buffered}
move _29903_/A2 {new settle_lane0_first_peak15_buffered}
move _29892_/B {new settle_lane0_pulse_after_buffered}
move _29927_/B1 {new settle_lane0_pulse_before_buffered}
move _29886_/A {new settle_lane0_edge_zero_buffered}
move _31350_/A {new settle_lane0_edge_zero_buffered}

# Move the loads of takeback
move _29916_/A3 {new settle_lane0_takeback}
move _29919_/A {new settle_lane0_takeback}
move _29929_/C {new settle_lane0_takeback}
move _31350_/B {new settle_lane0_takeback}
move _32657_/A3 {new settle_lane0_takeback}

# Move the loads of tentative0
move lane\[0\].u_sync.tentative\[0\]$_DFFE_PN0P_/D {new settle_lane0_tentative0}
move lane\[0\].u_sync.tentative\[1\]$_DFFE_PN0P_/D {new settle_lane0_tentative1}

# Lane 1

# Buffer the drive-1 nets that the change taps
spare spare_lane1_40 {A {pin _25558_/SUM} X {new settle_lane1_base_high_buffered}}
spare spare_lane1_44 {A {pin _29250_/Y} X {new settle_lane1_first_peak0_buffered}}
spare spare_lane1_43 {A {pin _29252_/Y} X {new settle_lane1_first_peak1_buffered}}
spare spare_lane1_41 {A {pin _29219_/Y} X {new settle_lane1_first_peak15_buffered}}
spare spare_lane1_30 {A {pin _25666_/X} X {new settle_lane1_pulse_after_buffered}}
spare spare_lane1_45 {A {pin _29092_/Y} X {new settle_lane1_pulse_before_buffered}}

# Decode the base of a tentative wrap
spare spare_lane1_142 {A {new settle_lane1_base_high_buffered} Y {new settle_lane1_base_zero_inverted}}
spare spare_lane1_141 {A {pin _25556_/SUM} B {new settle_lane1_base_zero_inverted} Y {new settle_lane1_base_zero}}
spare spare_lane0_170 {A {new settle_lane1_base_high_buffered} Y {new settle_lane1_base_minus_inverted}}
spare spare_lane1_51 {A {pin _25556_/SUM} B {new settle_lane1_base_minus_inverted} X {new settle_lane1_base_minus}}
spare spare_lane1_46 {A {pin _25556_/SUM} B {new settle_lane1_base_high_buffered} X {new settle_lane1_base_plus}}

# Find the edge slot that the wrap leaves its pulses in
spare spare_lane1_50 {A {new settle_lane1_base_zero} B {new settle_lane1_first_peak0_buffered} X {new settle_lane1_own_first}}
spare spare_lane1_49 {A {new settle_lane1_base_minus} B {new settle_lane1_first_peak1_buffered} X {new settle_lane1_own_second}}
spare spare_lane0_193 {A {new settle_lane1_own_first} B {new settle_lane1_own_second} Y {new settle_lane1_own_advance_none}}
spare spare_lane1_136 {A {new settle_lane1_base_zero} B {new settle_lane1_first_peak15_buffered} X {new settle_lane1_own_last}}
spare spare_lane0_191 {A {pin _25657_/X} Y {new settle_lane1_own_before_last_inverted}}
spare spare_lane0_171 {A {new settle_lane1_base_plus} B {new settle_lane1_own_before_last_inverted} X {new settle_lane1_own_before_last}}
spare spare_lane0_190 {A {new settle_lane1_own_last} B {new settle_lane1_own_before_last} Y {new settle_lane1_own_retard_none}}
spare spare_lane0_173 {A0 {new settle_lane1_own_advance_none} A1 {new settle_lane1_own_retard_none} S {pin lane\[1\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane1_not_own}}

# Buffer the drive-1 nets that the change taps
spare spare_lane1_39 {A {pin _29248_/Y} X {new settle_lane1_edge_zero_buffered}}

# Take the wrap back on any other symbol of m = 0
spare spare_lane0_192 {A {new settle_lane1_edge_zero_buffered} Y {new settle_lane1_away_inverted}}
spare spare_lane0_187 {A {new settle_lane1_not_own} B {new settle_lane1_away_inverted} X {new settle_lane1_away}}
spare spare_lane1_32 {A {pin _29236_/Y} B {pin lane\[1\].u_sync.tentative\[0\]$_DFFE_PN0P_/Q} Y {new settle_lane1_interior_or_tentative_none}}
spare spare_lane1_55 {A {new settle_lane1_interior_or_tentative_none} Y {new settle_lane1_takeback_inverted}}
spare spare_lane1_33 {A {new settle_lane1_away} B {new settle_lane1_takeback_inverted} X {new settle_lane1_takeback}}

# Confirm the wrap on a pulse beside the data slots on its side
spare spare_lane1_53 {A {new settle_lane1_pulse_before_buffered} Y {new settle_lane1_side_inverted}}
spare spare_lane1_35 {A0 {new settle_lane1_pulse_after_buffered} A1 {new settle_lane1_side_inverted} S {pin lane\[1\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane1_side}}
spare spare_free_63 {A {pin lane\[1\].u_sync.stage1_extract$_DFF_PN0_/Q} Y {new settle_lane1_confirm_inverted}}
spare spare_lane1_52 {A {new settle_lane1_side} B {new settle_lane1_confirm_inverted} Y {new settle_lane1_confirm}}
spare spare_lane1_54 {A {new settle_lane1_confirm} Y {new settle_lane1_keep}}
spare spare_lane1_48 {A {pin _32993_/Y} B {new settle_lane1_keep} X {new settle_lane1_tentative0}}
spare spare_lane1_47 {A {pin _32995_/Y} B {new settle_lane1_keep} X {new settle_lane1_tentative1}}

# Move the loads of base_high_buffered
move _25559_/A {new settle_lane1_base_high_buffered}
move _29242_/B {new settle_lane1_base_high_buffered}
move _29244_/CIN {new settle_lane1_base_high_buffered}
move _29253_/A1 {new settle_lane1_first_peak0_buffered}
move _29253_/B1 {new settle_lane1_first_peak1_buffered}
move _29220_/D {new settle_lane1_first_peak15_buffered}
move _25667_/C_N {new settle_lane1_pulse_after_buffered}
move _29093_/B {new settle_lane1_pulse_after_buffered}
move _29256_/A2 {new settle_lane1_pulse_after_buffered}
move _29093_/A_N {new settle_lane1_pulse_before_buffered}
move _29226_/A1 {new settle_lane1_pulse_before_buffered}
move _29259_/A3 {new settle_lane1_edge_zero_buffered}
move _32983_/A {new settle_lane1_edge_zero_buffered}
move _32990_/A {new settle_lane1_edge_zero_buffered}

# Move the loads of takeback
move _29237_/B_N {new settle_lane1_takeback}
move _29238_/A {new settle_lane1_takeback}
move _32988_/B {new settle_lane1_takeback}

# Move the loads of tentative0
move lane\[1\].u_sync.tentative\[0\]$_DFFE_PN0P_/D {new settle_lane1_tentative0}
move lane\[1\].u_sync.tentative\[1\]$_DFFE_PN0P_/D {new settle_lane1_tentative1}

# Lane 3

# Buffer the drive-1 nets that the change taps
spare spare_lane3_72 {A {pin _29327_/SUM} X {new settle_lane3_base_odd_buffered}}
spare spare_lane3_70 {A {pin _29332_/SUM} X {new settle_lane3_base_high_buffered}}
spare spare_lane3_59 {A {pin _29497_/Y} X {new settle_lane3_first_peak14_buffered}}
spare spare_lane3_74 {A {pin _29506_/Y} X {new settle_lane3_first_peak15_buffered}}
spare spare_lane3_68 {A {pin _29477_/Y} X {new settle_lane3_pulse_after_buffered}}
spare spare_lane3_73 {A {pin _29337_/Y} X {new settle_lane3_pulse_before_buffered}}

# Decode the base of a tentative wrap
spare spare_lane3_82 {A {new settle_lane3_base_odd_buffered} B {new settle_lane3_base_high_buffered} Y {new settle_lane3_base_zero}}
spare spare_lane3_62 {A {new settle_lane3_base_odd_buffered} B {new settle_lane3_base_high_buffered} X {new settle_lane3_base_minus}}
spare spare_lane3_54 {A {new settle_lane3_base_high_buffered} Y {new settle_lane3_base_plus_inverted}}
spare spare_lane3_48 {A {new settle_lane3_base_odd_buffered} B {new settle_lane3_base_plus_inverted} X {new settle_lane3_base_plus}}

# Find the edge slot that the wrap leaves its pulses in
spare spare_lane3_78 {A {new settle_lane3_base_zero} B {pin _29487_/Y} X {new settle_lane3_own_first}}
spare spare_lane3_32 {A {pin _29489_/Y} Y {new settle_lane3_own_second_inverted}}
spare spare_lane3_49 {A {new settle_lane3_base_minus} B {new settle_lane3_own_second_inverted} X {new settle_lane3_own_second}}
spare spare_lane3_53 {A {new settle_lane3_own_first} B {new settle_lane3_own_second} Y {new settle_lane3_own_advance_none}}
spare spare_lane3_177 {A {new settle_lane3_first_peak15_buffered} Y {new settle_lane3_own_last_inverted}}
spare spare_lane3_46 {A {new settle_lane3_base_zero} B {new settle_lane3_own_last_inverted} X {new settle_lane3_own_last}}
spare spare_lane3_47 {A {new settle_lane3_base_plus} B {new settle_lane3_first_peak14_buffered} X {new settle_lane3_own_before_last}}
spare spare_lane3_52 {A {new settle_lane3_own_last} B {new settle_lane3_own_before_last} Y {new settle_lane3_own_retard_none}}
spare spare_lane3_35 {A0 {new settle_lane3_own_advance_none} A1 {new settle_lane3_own_retard_none} S {pin lane\[3\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane3_not_own}}

# Buffer the drive-1 nets that the change taps
spare spare_lane3_71 {A {pin _29340_/X} X {new settle_lane3_edge_valid_buffered}}

# Take the wrap back on any other symbol of m = 0
spare spare_lane3_75 {A {new settle_lane3_edge_valid_buffered} B {pin _29459_/Y} X {new settle_lane3_edge_zero}}
spare spare_lane3_77 {A {new settle_lane3_not_own} B {new settle_lane3_edge_zero} X {new settle_lane3_away}}
spare spare_lane3_81 {A {pin _29469_/X} B {pin lane\[3\].u_sync.tentative\[0\]$_DFFE_PN0P_/Q} Y {new settle_lane3_interior_or_tentative_none}}
spare spare_lane3_83 {A {new settle_lane3_interior_or_tentative_none} Y {new settle_lane3_takeback_inverted}}
spare spare_lane3_79 {A {new settle_lane3_away} B {new settle_lane3_takeback_inverted} X {new settle_lane3_takeback}}

# Confirm the wrap on a pulse beside the data slots on its side
spare spare_lane3_64 {A0 {new settle_lane3_pulse_after_buffered} A1 {new settle_lane3_pulse_before_buffered} S {pin lane\[3\].u_sync.tentative\[1\]$_DFFE_PN0P_/Q} X {new settle_lane3_side}}
spare spare_lane3_55 {A {pin lane\[3\].u_sync.stage1_extract$_DFF_PN0_/Q} Y {new settle_lane3_confirm_inverted}}
spare spare_lane3_84 {A {new settle_lane3_side} B {new settle_lane3_confirm_inverted} Y {new settle_lane3_confirm}}
spare spare_lane3_61 {A {new settle_lane3_confirm} Y {new settle_lane3_keep}}
spare spare_lane3_80 {A {pin _33475_/Y} B {new settle_lane3_keep} X {new settle_lane3_tentative0}}
spare spare_lane3_76 {A {pin _33476_/Y} B {new settle_lane3_keep} X {new settle_lane3_tentative1}}

# Move the loads of base_odd_buffered
move _29328_/A {new settle_lane3_base_odd_buffered}
move _29486_/A {new settle_lane3_base_odd_buffered}
move _29508_/B {new settle_lane3_base_odd_buffered}
move _29333_/CIN {new settle_lane3_base_high_buffered}
move _29478_/A_N {new settle_lane3_base_high_buffered}
move _29482_/B1 {new settle_lane3_base_high_buffered}
move _29491_/D1 {new settle_lane3_base_high_buffered}
move _29508_/A {new settle_lane3_base_high_buffered}
move _29514_/A {new settle_lane3_base_high_buffered}
move _29498_/A2 {new settle_lane3_first_peak14_buffered}
move _31028_/A {new settle_lane3_first_peak14_buffered}
move _29507_/A2 {new settle_lane3_first_peak15_buffered}
move _32307_/C {new settle_lane3_first_peak15_buffered}
move _29479_/A1_N {new settle_lane3_pulse_after_buffered}
move _29340_/A {new settle_lane3_pulse_before_buffered}
move _29500_/B {new settle_lane3_pulse_before_buffered}
move _29341_/A {new settle_lane3_edge_valid_buffered}
move _29479_/B2 {new settle_lane3_edge_valid_buffered}
move _30561_/A {new settle_lane3_edge_valid_buffered}
move _33471_/A2 {new settle_lane3_edge_valid_buffered}

# Move the loads of takeback
move _29470_/C {new settle_lane3_takeback}
move _29492_/A {new settle_lane3_takeback}
move _33470_/D {new settle_lane3_takeback}

# Move the loads of tentative0
move lane\[3\].u_sync.tentative\[0\]$_DFFE_PN0P_/D {new settle_lane3_tentative0}
move lane\[3\].u_sync.tentative\[1\]$_DFFE_PN0P_/D {new settle_lane3_tentative1}

