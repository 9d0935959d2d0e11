source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES AND DATABASE
set corners {slow fast}
set ::env(CORNERS) $corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WSU_TIMING_ODB)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(WSU_TIMING_SPEF)
}

# CONSTRAINTS
# One sign-off mode a session, as sign-off reads them.
set mode $::env(WSU_TIMING_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(WSU_SDC)
set_propagated_clock [all_clocks]

# FIGURES
proc worst_and_failing {side corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  return [list $worst $failing]
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} { incr hold_buffers }
}
lassign [worst_and_failing max slow] setup setup_failing
lassign [worst_and_failing min fast] hold hold_failing
puts [format "WSU: %s %s setup slow worst %.1f ps, %d failing; hold fast worst %.1f ps, %d failing; %d hold buffers" \
  $::env(WSU_TIMING_LABEL) $mode $setup $setup_failing $hold $hold_failing $hold_buffers]
