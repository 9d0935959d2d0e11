# Prints the power.sources table of the top's sign-off configuration from its final database.
# VDD and VSS bumps stand in rows 43.2 um apart, on every other M9 strap of their rail, so that along
# a row the bumps alternate between the rails. Each bump is a 16 um pad, and its points lie on the
# strap under it.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($scale)}]

# M9 STRAPS
foreach rail {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
      }
    }
  }
  set straps($rail) [lsort -real -unique $centres]
}

# BUMP POINTS
# VDD takes the even straps of its rail and VSS the odd ones.
puts "BUMP_SOURCES_BEGIN"
foreach rail {VDD VSS} parity {0 1} {
  set points {}
  set index 0
  foreach x $straps($rail) {
    if {$index % 2 == $parity} {
      for {set y 21.6} {$y < $die_height - 8.0} {set y [expr {$y + 43.2}]} {
        foreach offset {-6.0 -2.0 2.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
    incr index
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
puts "BUMP_SOURCES_END"
