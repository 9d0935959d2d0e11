read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Taps, fillers and decaps are left out, as in the floorplan's sizing, because they are placed to fit
# the core and don't grow with the logic.
set cells 0.0
set macros 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($scale * $scale)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($scale * $scale)}]

set figures [open $::env(AREA_FIGURES) w]
puts $figures [format "area %s %s core %.3f cells %.3f macros %.3f" $::env(AREA_LEVEL) $::env(AREA_STAGE) $core_area $cells $macros]
close $figures
