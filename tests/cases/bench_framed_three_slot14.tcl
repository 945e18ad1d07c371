# The delivered word's full count in data slot 14 is not seen as a full count (the sign-off draw's survivor 18, in every lane)
# expect: test=random_traffic,seed=3,then=marker_counts fails with a shaded decoy counted as a marker

replace_line {^      framed_three\[k\] = framed_slots\[k\] == 2'd3;} {      framed_three[k] = framed_slots[k] == 2'd3 \&\& k != 14;}
