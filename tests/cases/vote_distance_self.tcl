# Vote distance of lane 3 never equal to its own
# expect: not equivalent, lane 3 loses its own vote and realigns itself

replace_line {^module skew_estimator$} {module skew_estimator_variant}
replace_line {distance_equal\[i\]\[j\] <= \(marker_distance\[i\] == marker_distance\[j\]\);} {distance_equal[i][j] <= (i == 3 \&\& j == 3) ? 1'b0 : (marker_distance[i] == marker_distance[j]);}
