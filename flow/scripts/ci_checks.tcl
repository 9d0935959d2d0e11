# DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# The SDC is read from its source, since the flow's written copies drop whatever matched nothing.
sta::redirect_string_begin
read_sdc $::env(WSU_SDC)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
puts $setup
foreach line [split $setup \n] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
    fail "check_setup: $count $what"
  }
}

# MACROS
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set track [expr {round(0.048 * $scale)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[[$inst getMaster] getName] ne $::env(DESIGN_NAME) && [$box yMin] % $track && [$box yMax] % $track} {
    fail "macro $name has its M4 pins off the routing tracks"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on a supply net"
}
# Before legalization cells sit off their rails, so the grid is traced to the macros and taps only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI_CHECKS FAIL ([llength $failures])"
  exit 1
}
puts "CI_CHECKS PASS"
