# post_cts.tcl builds the leaves, reads the port budgets and repairs timing once the long branches
# below are buffered.
set ::wsu_clock_delays_follow 1
source $::env(WSU_SCRIPTS)/post_cts.tcl

# LONG BRANCHES
# The tree builder keeps its third-level buffers in the middle of the ingress, and one of them drove
# the leaf of the left stream's port registers 72 um away at the west edge. That wire's delay does not
# scale with the corner, so those registers came 102 ps after the mean arrival at FF and 44 ps at
# SS, and the lft_valid paths into them missed hold at FF while setup at SS was down to 1 ps. Clock
# wires over 40 um get repeaters of the tree's buffer, so that such a branch scales like the rest.
repair_clock_nets -max_wire_length 40
detailed_placement
estimate_parasitics -placement

# PORT REGISTER CLOCK
# The repeaters left the left stream's port registers 9 ps short of hold at FF with setup at SS near
# 1 ps, since their leaf still came late, and the base ECO round's delay cell then cost 22 ps of
# setup. Late port registers get leaves of their own near the mean, as in the top's ECO round, but
# here before routing. The script keeps its state in global variables.
set ::block [ord::get_db_block]
uplevel #0 [list source $::env(WSU_SCRIPTS)/eco_port_clock.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# TIMING REPAIR
repair_timing_helper
detailed_placement
