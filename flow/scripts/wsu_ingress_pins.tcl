source $::env(WSU_SCRIPTS)/pin_rows.tcl
source $::env(WSU_SCRIPTS)/sram_floorplan.tcl
lassign [core_box] core_left core_bottom core_right core_top
set scale [[ord::get_db_block] getDbUnitsPerMicron]

# DECODER STREAMS
# West and east edges, centred on the stretch below the root maps, two M4 tracks apart.
set map_height [expr {[[[lindex [sram_instances fakeram7_256x32] 0] getMaster] getHeight] / double($scale)}]
set middle [expr {($core_bottom + $core_top - $map_height) / 2}]
set left [ports_matching {lft_valid lft_data* lft_last lft_ready}]
place_pin_row $left W M4 [expr {$middle - [llength $left] * 0.048}] 2
set right [ports_matching {rgt_valid rgt_data* rgt_last rgt_ready}]
place_pin_row $right E M4 [expr {$middle - [llength $right] * 0.048}] 2

# CORRECTION STREAM
# South edge, east of the bitmap, whose pins face that way.
set bitmap_width [expr {[[[lindex [sram_instances fakeram_256x128] 0] getMaster] getWidth] / double($scale)}]
set corrections [ports_matching {cor_valid cor_data* cor_last cor_ready}]
place_pin_row $corrections S M5 [expr {($core_left + $core_right + $bitmap_width) / 2 + 4.0}] 2

# SEQUENCER, UPDATES, CLOCK, RESET AND SCAN
# North edge, toward the spine, centred.
set spine [ports_matching {rec_o_* ctl_* upd_i_* clk rst_n scan_en test_mode scan_in* scan_out*}]
place_pin_row $spine N M5 [expr {($core_left + $core_right) / 2 - [llength $spine] * 0.048}] 2
check_pin_rows
