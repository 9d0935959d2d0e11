# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again before timing repair. The SRAM clock
# pins are kept off the tree builder's macro tree and hung on the register tree afterwards.
export PRE_CTS_TCL = $(WSU_SCRIPTS)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# With the tool's own clustering one bank leaf of ten flops reached 63.8 ps of clock slew at the
# typical corner, over the 60 ps that sign-off allows, so leaves are kept smaller.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WSU_SCRIPTS)/post_cts.tcl
# Hold is repaired to 10 ps. At 5 ps the first routed partitions read +0.8 and +2.9 ps in sign-off.
# At 20 ps the delay cells added on input port paths, whose budgets start at 0% for hold, made both
# partitions miss setup at SS on those ports by 46 to 48 ps. After detailed routing, the hold
# recovery stage takes out the delay cells that the routed paths do not need (3,197 went down to
# 2,410 at the top of release 1.1), and the ECO stage takes the last misses.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(WSU_SCRIPTS)/global_route_prepare.tcl
export PRE_FINAL_REPORT_TCL = $(WSU_SCRIPTS)/final_prepare.tcl
