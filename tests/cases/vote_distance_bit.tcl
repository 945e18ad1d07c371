# Vote distance of lanes 3 and 2 never equal (the sign-off draw's survivor)
# expect: proved equivalent

replace_line {^module skew_estimator$} {module skew_estimator_variant}
replace_line {distance_equal\[i\]\[j\] <= \(marker_distance\[i\] == marker_distance\[j\]\);} {distance_equal[i][j] <= (i == 3 \&\& j == 2) ? 1'b0 : (marker_distance[i] == marker_distance[j]);}
