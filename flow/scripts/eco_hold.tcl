source $::env(WSU_SCRIPTS)/eco_common.tcl
report_figures before

# SHORT ENDPOINTS
# The ECO round repairs hold before its reroute, while its changed nets have no wires yet. Sinks that
# a clock leaf split moves to a new buffer are then clocked later than the round assumed: on release
# 2.0's top six scan inputs on cfg_clk came out 0.9 to 7.9 ps short at the fast corner. Hold is judged
# here again on the round's extracted parasitics, and each endpoint still short gets a delay cell of
# its own in a second incremental reroute.
set short [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
if {!$short} {
  puts "WSU: no hold endpoint short after the round's reroute"
  puts "WSU: hold pass complete"
  exit
}
puts "WSU: $short hold endpoints short after the round's reroute"

source $::env(WSU_SCRIPTS)/eco_snapshot.tcl
set eco_name eco_hold
set eco_stem 5_route
source $::env(WSU_SCRIPTS)/eco_route.tcl
if {$own_violations} {
  error "hold pass leaves $own_violations router violations on its own nets and cells"
}
puts "WSU: hold pass complete"
