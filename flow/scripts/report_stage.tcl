source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(WSU_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# The final database has extracted parasitics, and earlier stages are estimated from placement.
# The SPEF is read once for each corner: read once for all, it left hold at the fast corner about a
# picosecond off sign-off's.
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
  }
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

# CELLS AND AREA
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($scale * $scale)}]
puts $out [format "cells %d (no fill or taps), cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts $out [format "utilization %.1f%% (cells and macros over the core), SLVT %.1f%% of cells" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max($cells, 1)}]]

# TIMING AT THE SLOW CORNER
# One search serves every figure: a second find_timing_paths in the same session has returned
# a list that missed the worst endpoints.
set worst 1e9
set total 0.0
set failing 0
set listed {}
set inside {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  set line [format "%8.1f  %s  ->  %s" $slack $start $end]
  if {[llength $listed] < 20} { lappend listed $line }
  if {[llength $inside] < 15 && [string first / $start] >= 0 && [string first / $end] >= 0} { lappend inside $line }
}
puts $out [format "setup worst %.1f ps, TNS %.1f ps, %d failing endpoints (slow corner, derated, scan flops in)" $worst $total $failing]

# HOLD AT THE FAST CORNER
set hold_worst 1e9
set hold_total 0.0
set hold_failing 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set hold_worst [expr {min($hold_worst, $slack)}]
  if {$slack < 0} {
    set hold_total [expr {$hold_total + $slack}]
    incr hold_failing
  }
}
puts $out [format "hold worst %.1f ps, TNS %.1f ps, %d failing endpoints (fast corner, derated)" $hold_worst $hold_total $hold_failing]
puts $out "\nworst endpoints: slack (ps), start point, end point"
puts $out [join $listed \n]
puts $out "\nworst endpoints inside the level (register or SRAM to register or SRAM)"
puts $out [join $inside \n]
close $out

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
if {[string index $stage 0] >= 4} {
  report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_clock_min_period >> $::env(REPORTS_DIR)/${stage}_paths.rpt
}
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]
