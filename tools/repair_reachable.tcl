# Repair of the ends within reach

# The start's own path from the reset synchronizer to s_left_tready misses
# the flow's estimate by about 0.1 ns (0.131 ns met in the sign-off), and
# the layout tool's timing repair stops at the worst end unless it is told
# to close the others, so the ECO's repair closes every end within reach.
set_opt_config -close_reachable 1
