# The partition's timing view for one corner, or its abstract LEF, from the final database or, in
# CI, the placed one. Only the corner in CORNERS is loaded: with more, the fast view gets the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(WSU_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

if {$::env(WSU_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  exit
}

set ::wsu_writing_views 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  source $::env(WSU_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(WSU_SDC)
  estimate_parasitics -placement
}

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(WSU_VIEW) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(WSU_VIEW).lib
