read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(WSU_SCRIPTS)/sram_floorplan.tcl

# A record SRAM turned a quarter, which the floorplan check must refuse
set inst [lindex [sram_instances fakeram_256x64] 0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation [$box xMin] [$box yMin]
puts "turned [$inst getName] to R90"
write_db $::env(WSU_TURNED_ODB)
