source $::env(WSU_SCRIPTS)/eco_common.tcl
report_figures before

source $::env(WSU_SCRIPTS)/eco_snapshot.tcl
if {$::env(WSU_ECO_PORT_CLOCK)} {
  source $::env(WSU_SCRIPTS)/eco_port_clock.tcl
}

# CLOCK SLEW
# A leaf over the limit hands its far sinks to a new buffer of its own master, fed from the leaf's
# input net and placed among them, so the tree above keeps its depth. The far sinks are one half of
# a two-way split of the leaf's sinks by location. Where the near half also lies far from the leaf's
# buffer, it gets a new buffer too and the old one goes: on release 2.0's top a cfg_clk leaf buffer
# stood 85 um from all of its sinks, and the half it kept still saw 92.5 ps at TT.
set relocate_distance [expr {25.0 * [$block getDbUnitsPerMicron]}]
proc clock_leaf_buffer {master branch sinks center} {
  global block split_count
  while {[$block findInst eco_clkbuf_$split_count] ne "NULL"} { incr split_count }
  set buffer [odb::dbInst_create $block $master eco_clkbuf_$split_count]
  set leaf [odb::dbNet_create $block eco_clknet_$split_count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {int([lindex $center 0]) - [$master getWidth] / 2}] \
    [expr {int([lindex $center 1]) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr split_count
  return $leaf
}
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[typical_slew $pin] > $slew_target} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}

set split_count 0
foreach net $leaves {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "WSU: clock net [$net getName] left as it is, not driven by a buffer"
    continue
  }
  set driver_inst [$driver getInst]
  set branch [[$driver_inst findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y

  set sinks {}
  set nearest {}
  set farthest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend sinks [list $iterm $x $y]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
    if {$farthest eq "" || $distance > [lindex $farthest 0]} { set farthest [list $distance $x $y] }
  }
  set near_center [lrange $nearest 1 2]
  set far_center [lrange $farthest 1 2]
  for {set round 0} {$round < 10} {incr round} {
    set near {}
    set far {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set to_near [expr {abs($x - [lindex $near_center 0]) + abs($y - [lindex $near_center 1])}]
      set to_far [expr {abs($x - [lindex $far_center 0]) + abs($y - [lindex $far_center 1])}]
      if {$to_far < $to_near} { lappend far $sink } else { lappend near $sink }
    }
    if {![llength $near] || ![llength $far]} break
    foreach group {near far} {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink [set $group] {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set ${group}_center [list [expr {$sum_x / [llength [set $group]]}] [expr {$sum_y / [llength [set $group]]}]]
    }
  }
  if {![llength $near] || ![llength $far]} {
    puts "WSU: clock net [$net getName] left as it is, its sinks do not split"
    continue
  }

  set master [$driver_inst getMaster]
  set groups [list far $far $far_center]
  set near_distance [expr {abs([lindex $near_center 0] - $driver_x) + abs([lindex $near_center 1] - $driver_y)}]
  if {$near_distance > $relocate_distance} {
    lappend groups near $near $near_center
  }
  foreach {group members center} $groups {
    set leaf [clock_leaf_buffer $master $branch $members $center]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $leaf setNonDefaultRule [$net getNonDefaultRule]
    }
    puts [format "WSU: clock net %s split, %d of %d sinks (%s half) on %s (%s) at %.1f %.1f um, fed from %s" \
      [$net getName] [llength $members] [llength $sinks] $group [[[$leaf getFirstOutput] getInst] getName] [$master getName] \
      [expr {[lindex $center 0] / 1000.0}] [expr {[lindex $center 1] / 1000.0}] [$branch getName]]
  }
  if {$near_distance > $relocate_distance} {
    puts [format "WSU: clock net %s left without sinks, %s removed, %.1f um from its near half" \
      [$net getName] [$driver_inst getName] [expr {$near_distance / 1000.0}]]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }
}

# TIMING REPAIR
# Changed nets keep no parasitics until they are routed and extracted, while all others keep the
# extracted ones (EST-0027 warns of it). A buffer that repair_design puts on a long net therefore
# sees no wire behind it: at the top six BUFx2 so placed drove 490 ps once routed, against 320 ps.
# Buffers below BUFx6f are barred for that step. Sign-off's own extraction read the ingress 1.6 ps
# worse on setup than this session's, and one net 330 ps that a 10% slew margin did not catch, so
# setup and slew are repaired with margins of 5 ps and at least 20%. Hold keeps 5 ps: at the flow's
# 10 ps the ingress, at +8.4 ps, took 39 delay cells that its reroute could not fit.
# The HB delay cells are freed for hold repair only, as in the clock tree stage: freed before
# repair_design, HB1 cells became its long-wire buffers and drove 507 ps at the top.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {![info exists ::env(SLEW_MARGIN)] || $::env(SLEW_MARGIN) < 20} {
  set ::env(SLEW_MARGIN) 20
}
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 5
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx4f_ASAP7_75t_* */BUFx5_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design_helper
unset_dont_use $weak_buffers
repair_timing_helper -setup
unset_dont_use $hold_cells
repair_timing_helper -hold

# PLACEMENT AND ROUTING
set eco_name eco
set eco_stem 5_route
source $::env(WSU_SCRIPTS)/eco_route.tcl
if {$own_violations} {
  error "ECO leaves $own_violations router violations on its own nets and cells"
}
puts "WSU: ECO round complete"
