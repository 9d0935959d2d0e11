fconfigure stdout -buffering line
sta::set_thread_count $::env(READBACK_THREADS)
set work $::env(READBACK_WORK)
set stem $::env(READBACK_STEM)

# LIBRARIES
# The platform's cells and SRAMs at one corner, and at the top the partitions' views of that corner.
foreach library $::env(READBACK_LIBS) { read_liberty $library }

# NETLIST
read_verilog $::env(READBACK_NETLIST)
link_design -no_black_boxes $::env(READBACK_LEVEL)
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
read_sdc $::env(READBACK_SDC)
set ideal 0
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
    incr ideal
  }
}
puts "READBACK clocks [llength [all_clocks]] $ideal"

# SLACK
# Figures are read in the units of the first Liberty, which report_units gives.
set delay $::env(READBACK_DELAY)
report_units
report_worst_slack -$delay -digits 2
report_tns -$delay -digits 2
set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$path ne ""} {
  puts "READBACK path [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 2 > $work/$stem.rpt

# ANNOTATION
# A driver whose net has no load gets no parasitics from extraction (unused inputs, unread macro
# outputs), so those are counted apart and only loaded drivers fail the read-back.
report_parasitic_annotation -report_unannotated > $work/${stem}_annotation.rpt
set file [open $work/${stem}_annotation.rpt]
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
  if {$loads} {
    incr loaded
    puts "READBACK unannotated_loaded $name"
  }
}
puts "READBACK annotation $unannotated $loaded"
puts "READBACK end"
