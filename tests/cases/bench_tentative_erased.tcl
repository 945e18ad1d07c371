# The word is erased while the lane's wrap is tentative, as a wrap found on an edge pulse leaves it
# expect: test=reset_drift_ahead,then=reset_drift_back fails with the symbol after the edge-pulse wrap erased

replace_line {^      sym_data <= framed_word;} {      sym_data <= tentative_next != 2'd0 ? '0 : framed_word;}
