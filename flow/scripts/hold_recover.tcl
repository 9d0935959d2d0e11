source $::env(WSU_SCRIPTS)/eco_common.tcl
report_figures before

# Hold is repaired before routing on estimated wires, with the flow's margin. With routed
# parasitics, most of those delay cells turn out to carry more slack than their own delay.

proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

set hold_before [llength [hold_buffers]]
puts [format "WSU: hold buffers before %d, SLVT %.1f%%" $hold_before [slvt_share]]

source $::env(WSU_SCRIPTS)/eco_snapshot.tcl

# REMOVAL
# A buffer goes when, at every corner, the worst hold path through it keeps the margin without its
# delay. Its delay at a corner is taken from that path, from its input to its output. Buffers are
# tried from the most slack down, and each slack is read after the removals before it, so a chain
# loses only the buffers that its paths can spare. The merged net has no parasitics until it is
# routed again, which makes its hold look worse, not better.
set hold_margin 5.0
set setup_guard 15.0 ;# the driver takes over the buffer's load and wire

proc corner_room {name corner} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $corner] 0]
  if {$path eq ""} {
    return 1e9
  }
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A" || $pin eq "$name/Y"} {
      lappend arrivals [get_property $point arrival]
    }
  }
  if {[llength $arrivals] != 2} {
    return -1e9
  }
  return [expr {[get_property $path slack] - ([lindex $arrivals 1] - [lindex $arrivals 0])}]
}

proc least_delay {name} {
  set values {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    lappend values [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
  }
  return [tcl::mathfunc::min {*}$values]
}

set candidates {}
foreach name [hold_buffers] {
  set slack [get_property [get_pins $name/Y] slack_min]
  lappend candidates [list $name [expr {$slack eq "" ? 1e9 : $slack}]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set removed 0
set kept_setup 0
foreach entry $candidates {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[$inst isDoNotTouch] || $input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]
      || [$input getSigType] eq "CLOCK"} continue

  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack ne "" && $slack < 1e20} {
    if {$slack - [least_delay $name] < $hold_margin} continue
    set room 1e9
    foreach corner {fast typical slow} {
      set room [expr {min($room, [corner_room $name $corner])}]
      if {$room < $hold_margin} break
    }
    if {$room < $hold_margin} continue
  }

  set driver [$input getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set setup [get_property $driver_pin slack_max]
    if {$setup ne "" && $setup < $setup_guard} {
      incr kept_setup
      continue
    }
  }

  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "WSU: removed $removed hold buffers, $kept_setup kept for setup at their driver"
report_figures removed

# REPAIR
# As in the ECO round: weak buffers barred from repair_design, setup and slew with margins, and
# hold with the HB delay cells freed.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {![info exists ::env(SLEW_MARGIN)] || $::env(SLEW_MARGIN) < 20} {
  set ::env(SLEW_MARGIN) 20
}
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) $hold_margin
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx4f_ASAP7_75t_* */BUFx5_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design_helper
unset_dont_use $weak_buffers
repair_timing_helper -setup
unset_dont_use $hold_cells
repair_timing_helper -hold

# PLACEMENT AND ROUTING
set eco_name hold
set eco_stem 5_4_hold
source $::env(WSU_SCRIPTS)/eco_route.tcl
puts [format "WSU: hold buffers %d before, %d after, SLVT %.1f%%" $hold_before [llength [hold_buffers]] [slvt_share]]
# The top's route hook routes every signal net again (wsu_top_route.tcl), so every marker is the
# stage's own.
if {$violations} {
  error "hold recovery leaves $violations router violations"
}
puts "WSU: hold recovery complete"
