fconfigure stdout -buffering line

# LIBRARIES
read_lef $::env(READBACK_TECH_LEF)
foreach lef $::env(READBACK_CELL_LEFS) { read_lef -library $lef }
foreach lef $::env(READBACK_SRAM_LEFS) { read_lef -library $lef }
foreach lef $::env(READBACK_PARTITION_LEFS) { read_lef -library $lef }
read_lef -library $::env(READBACK_LEF)

# MACRO
set level $::env(READBACK_LEVEL)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} { error "no macro $level in $::env(READBACK_LEF)" }
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

set pins 0
set bare {}
set scan {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr pins
  set shapes 0
  foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
  if {!$shapes} { lappend bare [$term getName] }
  if {[regexp {^scan_(in|out)\[} [$term getName]]} { lappend scan [$term getName] }
}
set supplies [expr {[llength [$master getMTerms]] - $pins}]
set obstructions [llength [$master getObstructions]]

puts [format "READBACK abstract %s %s %.3f %.3f %d %d %d %d" $level [$master getType] \
  [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
  $pins $supplies $obstructions [llength $bare]]
foreach name $bare { puts "READBACK bare_pin $name" }
foreach name $scan { puts "READBACK scan_pin $name" }
puts "READBACK end"
