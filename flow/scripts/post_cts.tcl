# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives reference pins only once the tree exists, so the SDC is read again here
# and timing is repaired against it. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(WSU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
