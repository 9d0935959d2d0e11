fconfigure stdout -buffering line
sta::set_thread_count $::env(FLAT_THREADS)
set figures [open $::env(FLAT_FIGURES).new w]

# LIBRARIES
# One corner a session: with both loaded, a SPEF read without -corner gave hold at FF 1.0 ps off
# in a bank alone, and with -corner only the last SPEF read by -path stayed annotated.
set corner $::env(FLAT_CORNER)
define_corners $corner
foreach library $::env(FLAT_LIBS) { read_liberty -corner $corner $library }

# NETLISTS
# Every level is linked from its netlist, so that paths run through the partitions' own cells.
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -no_black_boxes $::env(FLAT_TOP)

set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf]} { incr leaves }
}
set partitions {}
foreach instance [get_cells *] {
  if {![$instance is_leaf]} { lappend partitions [get_full_name $instance] [get_property $instance ref_name] }
}
puts $figures "cells $leaves [expr {[llength $partitions] / 2}]"

# PARASITICS
# The top's SPEF covers the nets between the partitions, and each copy takes its level's SPEF.
set parasitics [dict create {*}$::env(FLAT_SPEF)]
if {[dict size $parasitics]} {
  read_spef [dict get $parasitics $::env(FLAT_TOP)]
  puts $figures "parasitics $::env(FLAT_TOP) $::env(FLAT_TOP)"
  foreach {instance level} $partitions {
    read_spef -path $instance [dict get $parasitics $level]
    puts $figures "parasitics $level $instance"
  }
} else {
  puts $figures "parasitics none"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
# Setup at SS, hold at FF.
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set worst [sta::worst_slack -$delay -scene $corner]
set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
if {$check eq "setup"} {
  puts $figures [format "setup ss %.2f %.2f %s %s" $worst [sta::total_negative_slack -max -scene ss] {*}$ends]
} else {
  puts $figures [format "hold ff %.2f %s %s" $worst {*}$ends]
}
report_checks -path_delay $delay -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file dirname $::env(FLAT_FIGURES)]/$check.rpt

# ANNOTATION
# Unused inputs and unread macro outputs drive nets without loads, which carry no parasitics. Only
# drivers with a load count against the check.
set report [file dirname $::env(FLAT_FIGURES)]/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation printed no count of unannotated drivers"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL" || $driver eq ""} { error "report_parasitic_annotation names $name, which is no pin" }
  set connected [$driver connected_pin_iterator]
  set loads 0
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} { incr loads }
  }
  $connected finish
  if {$loads} { incr loaded }
}
puts $figures "unannotated $corner $unannotated $loaded"

# REGISTERS ON PORT PATHS
# Ports of the top and of every partition copy. A partition's pin is searched both ways, so that the
# registers on either side count. Clock ports are left out, and constants from case analysis stop
# the search, so that scan_en and test_mode don't reach every flop.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] $pin }
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
foreach {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    lappend inputs $pin
    lappend outputs $pin
  }
}

set found [dict create]
foreach sink [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  set name [get_full_name $sink]
  if {[dict exists $clock_pins $name]} continue
  set pins [[$sink instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [get_full_name [$pins next]]
    if {[dict exists $clock_pins $pin]} { dict set found $pin 1 }
  }
  $pins finish
}
foreach source [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[dict exists $clock_pins [get_full_name $source]]} { dict set found [get_full_name $source] 1 }
}

# CLOCK ARRIVALS
# Late arrival at SS or early arrival at FF, of the rising edge at the register's clock pin. A path
# tag names its corner and clock: "INDEX CORNER EDGE CLOCK EDGE (clock prop) ...".
set side [expr {$corner eq "ss" ? "max" : "min"}]
set levels [dict create {*}$partitions]
foreach name [lsort [dict keys $found]] {
  set pin [dict get $clock_pins $name]
  set head [lindex [split $name /] 0]
  set level [expr {[dict exists $levels $head] ? [dict get $levels $head] : $::env(FLAT_TOP)}]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_corner clock]} continue
    if {$tag_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
  }
  $paths finish
  if {$arrival eq ""} {
    puts $figures "unclocked $corner $level $name"
  } else {
    puts $figures [format "arrival %s %s %s %s %.2f" $corner $clock $level $name $arrival]
  }
}

close $figures
file rename -force $::env(FLAT_FIGURES).new $::env(FLAT_FIGURES)
