source $::env(WSU_SCRIPTS)/sram_floorplan.tcl
lassign [core_box] core_left core_bottom core_right core_top

# RECORD SRAMS
# Stacked on the outer (west) edge, mirrored so that their pins face the bank's logic. The upper
# SRAM's lowest pin lies 48 nm above its edge, so the two stand 1.08 um apart: abutted, the router
# left an M4 spacing violation between that pin's wire and the lower SRAM.
set records [sram_instances fakeram_256x64]
if {[llength $records] != 2} {
  utl::error FLW 912 "expected 2 record SRAMs, found [llength $records]"
}
set y [snap $core_bottom 0.048 ceil]
foreach inst $records {
  place_sram $inst $core_left $y MY
  set y [expr {$y + [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) + 1.08}]
}

# GROWTH SRAM
# On the far (north) edge, 12.96 um inside the record column. Its pins face west into that channel,
# toward the upper record SRAM's pins, so that no pin edge looks at a macro's back.
set growth [sram_instances fakeram7_256x32]
if {[llength $growth] != 1} {
  utl::error FLW 913 "expected 1 growth SRAM, found [llength $growth]"
}
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set record_width [expr {[[[lindex $records 0] getMaster] getWidth] / double($scale)}]
set growth_height [expr {[[[lindex $growth 0] getMaster] getHeight] / double($scale)}]
place_sram [lindex $growth 0] [expr {$core_left + $record_width + 12.96}] \
  [snap [expr {$core_top - $growth_height}] 0.048 floor] R0

# KEEP-OUTS
foreach inst [concat $records $growth] {
  add_hold_room $inst $::env(MACRO_ROWS_HALO_X)
}
