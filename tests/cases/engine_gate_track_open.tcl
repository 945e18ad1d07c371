# Engine clock gates left open while the lane tracks
# expect: clock edges on idle engines

replace_line {&& \(\(lock_state == SEARCH && 5'\(e\) < engines_used\)} {\&\& ((lock_state != VERIFY \&\& 5'(e) < engines_used)}
