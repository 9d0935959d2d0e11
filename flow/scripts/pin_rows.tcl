# PIN ROWS
# Ports are placed along one die edge, on the routing tracks of their layer.

set ::track_grid {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Port names matching the patterns, buses in bit order. A pattern that matches no port stops the
# floorplan, so that a renamed or removed port is not passed over.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      utl::error FLW 930 "no port matches the pin row pattern $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Every signal port must stand in a row: the pin placer would put a port that no pattern names
# anywhere on the die.
proc check_pin_rows {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 931 "[llength $missing] ports in no pin row, for example [lindex $missing 0]"
  }
}

# Places a port on edge W, E, S or N at the track of its layer nearest to position (um along the edge).
proc place_pin_at {name edge layer position} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [dict get $::track_grid $layer] offset pitch
  set position [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
  switch $edge {
    W { set location [list [expr {[$die xMin] / double($scale)}] $position]; set size {0.240 0.024} }
    E { set location [list [expr {[$die xMax] / double($scale)}] $position]; set size {0.240 0.024} }
    S { set location [list $position [expr {[$die yMin] / double($scale)}]]; set size {0.024 0.240} }
    N { set location [list $position [expr {[$die yMax] / double($scale)}]]; set size {0.024 0.240} }
  }
  if {$layer in {M6 M7}} {
    set size [lmap value $size {expr {$value == 0.024 ? 0.032 : $value}}]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Places ports in a row from start with a pitch of tracks, and returns where the next row can start.
proc place_pin_row {names edge layer start tracks} {
  lassign [dict get $::track_grid $layer] offset pitch
  set position [expr {$offset + $pitch * ceil(($start - $offset) / $pitch - 1e-6)}]
  foreach name $names {
    place_pin_at $name $edge $layer $position
    set position [expr {$position + $pitch * $tracks}]
  }
  return $position
}
