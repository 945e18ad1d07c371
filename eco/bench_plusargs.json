[
  "+test=workload",
  "+test=acceptance",
  "+test=removed_symbol +then=deskew_range+rate_reversals",
  "+test=lane_loss +then=stopped_clock",
  "+test=resets +then=lane_step",
  "+test=registers +then=phase_step+lone_lane",
  "+test=doppler +then=full_pair",
  "+test=missed_marker +then=early_return",
  "+test=reg_reset +then=lane_reset+rate_steps",
  "+test=acceptance +seed=2 +then=random_acquisition",
  "+test=random_traffic +seed=3 +then=marker_counts",
  "+test=fade"
]
