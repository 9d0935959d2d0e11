# SRAM PLACEMENT HELPERS
# Positions are in um. The SRAM signal pins are M4 bars on one edge, so a macro lands on the 0.048 um
# M4 track grid in y and on the 0.054 um site grid in x.

proc sram_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step {direction round}} {
  set steps [expr {$value / $step}]
  switch $direction {
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    floor { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$step * $steps}]
}

proc core_box {} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] \
               [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]]
}

proc place_sram {inst x y orient} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.054] * $scale)}] [expr {round([snap $y 0.048] * $scale)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "[$inst getName] ([[$inst getMaster] getName]) at [snap $x 0.054] [snap $y 0.048] $orient"
}

# Edge of the placed macro that holds its signal pins: W, E, S or N.
proc sram_pin_edge {inst} {
  set box [$inst getBBox]
  set sums {W 0 E 0 S 0 N 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set distances [list W [expr {[$pin xMin] - [$box xMin]}] E [expr {[$box xMax] - [$pin xMax]}] \
                        S [expr {[$pin yMin] - [$box yMin]}] N [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# HOLD BUFFER ROOM
# Every SRAM input needs about five hold buffers at each corner. A strip in front of the pin edge,
# beyond the row-cut halo, is held at half density so that global placement leaves them room. It is
# soft: a hard one takes the strip out of the legalizer's rows, and the row-end caps there fail.
proc add_hold_room {inst halo} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($scale * $scale)}]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
  }
  set box [$inst getBBox]
  set edge [sram_pin_edge $inst]
  set length [expr {($edge in {W E} ? [$box getDY] : [$box getDX]) / double($scale)}]
  set depth [expr {max(1.08, 5 * $inputs * $buffer_area / ($length * 0.5))}]
  set near [expr {round($halo * $scale)}]
  set far [expr {round(($halo + $depth) * $scale)}]
  switch $edge {
    W { set strip [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]] }
    E { set strip [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]] }
    S { set strip [list [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]] }
    N { set strip [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]] }
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setSoft
  $blockage setMaxDensity 50
  utl::info FLW 911 "[$inst getName]: $inputs inputs, hold room [format %.2f $depth] um deep on its $edge edge"
}
