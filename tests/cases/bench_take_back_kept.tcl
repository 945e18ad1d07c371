# A tentative wrap that is taken back leaves the lane's framing moved, so the symbols after it are a slot off
# expect: test=acceptance,then=reset_drift_ahead+reset_drift_back+far_reset_200 fails with lane 2 over the bound of 2 symbols off after its reset at 200 ppm
# expect: test=lane_loss,then=stopped_clock+loss_drift_ahead+loss_drift_back+far_loss_200 fails the same way after the loss

replace_line {^        base = base \+ 3'\(\$signed\(tentative\)\);} {        base = base;}
