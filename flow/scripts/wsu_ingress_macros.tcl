source $::env(WSU_SCRIPTS)/sram_floorplan.tcl
lassign [core_box] core_left core_bottom core_right core_top
set scale [[ord::get_db_block] getDbUnitsPerMicron]

# ROOT MAPS
# One at each side edge beside its decoder stream, at the north end, pins facing inward.
set left [sram_instances fakeram7_256x32 u_left*]
set right [sram_instances fakeram7_256x32 u_right*]
if {[llength $left] != 1 || [llength $right] != 1} {
  utl::error FLW 914 "expected one root map under u_left and one under u_right"
}
set map_width [expr {[[[lindex $left 0] getMaster] getWidth] / double($scale)}]
set map_height [expr {[[[lindex $left 0] getMaster] getHeight] / double($scale)}]
set map_y [snap [expr {$core_top - $map_height}] 0.048 floor]
place_sram [lindex $left 0] $core_left $map_y MY
place_sram [lindex $right 0] [expr {$core_right - $map_width}] $map_y R0

# CORRECTION BITMAP
# Upright on the south edge in the middle, pins facing east toward the correction stream's ports.
set bitmap [sram_instances fakeram_256x128]
if {[llength $bitmap] != 1} {
  utl::error FLW 915 "expected one bitmap SRAM, found [llength $bitmap]"
}
set bitmap_width [expr {[[[lindex $bitmap 0] getMaster] getWidth] / double($scale)}]
place_sram [lindex $bitmap 0] [expr {($core_left + $core_right - $bitmap_width) / 2}] \
  [snap $core_bottom 0.048 ceil] MY

# KEEP-OUTS
foreach inst [concat $left $right $bitmap] {
  add_hold_room $inst $::env(MACRO_ROWS_HALO_X)
}
