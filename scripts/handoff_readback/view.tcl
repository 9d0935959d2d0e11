fconfigure stdout -buffering line

read_liberty $::env(READBACK_LIB)

# CELL
set cells [get_lib_cells */*]
puts "READBACK cells [llength $cells]"
set cell [lindex $cells 0]
set name [get_name $cell]
set bits 0
set buses 0
set supplies {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    incr buses
  } elseif {[$pin is_pwr_gnd] || [get_name $pin] in {VDD VSS}} {
    lappend supplies "[get_name $pin] [expr {[$pin is_pwr_gnd] ? "pg_pin" : [get_property $pin direction]}]"
  } else {
    incr bits
  }
}

# ARC
# The clock pin's clock tree path arcs have no start pin and are skipped. report_lib_cell is not
# used, because OpenSTA crashes on those arcs when it prints them.
set sets [$cell timing_arc_sets]
set quoted ""
foreach arc_set $sets {
  set from [$arc_set from]
  if {$from eq "NULL" || $from eq ""} continue
  set quoted "[get_name $from] [get_name [$arc_set to]] [$arc_set role]"
  break
}

puts "READBACK view $name $bits $buses [llength $sets]"
puts "READBACK arc $quoted"
foreach supply $supplies { puts "READBACK supply $supply" }
puts "READBACK end"
