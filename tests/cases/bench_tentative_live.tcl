# The word is framed live while the lane's wrap is tentative, so the symbol after an edge-pulse wrap is a slot off
# expect: test=loss_drift_ahead,then=loss_drift_back fails with the symbol after the edge-pulse wrap off by a slot

replace_line {^      sym_data <= framed_word;} {      sym_data <= tentative_next != 2'd0 ? stage1_symbol[33:2] : framed_word;}
