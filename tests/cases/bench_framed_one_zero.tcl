# The delivered word's empty slots are taken for single photons (the sign-off draw's survivor 23, in every lane)
# expect: test=random_traffic,seed=3,then=marker_counts fails with markers of single photons missed

replace_line {^      framed_one\[k\] = framed_slots\[k\] == 2'd1;} {      framed_one[k] = framed_slots[k] == 2'd0;}
