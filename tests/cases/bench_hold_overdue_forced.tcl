# Returning lane's hold allowed before its place is written
# expect: test=missed_marker,then=early_return fails on a long pause of the decoder port

replace_line {marker_overdue <= written_count > \{1'b0, place\};} {marker_overdue <= 1'b1;}
