read_db $::env(WSU_CHECK_SOURCE)

# The lower east bank moved 1 um east, so that its channel to the ingress is 10.5 um wide
set block [ord::get_db_block]
set inst [$block findInst u_bank3]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + [$block getDbUnitsPerMicron]}] [$box yMin]
puts "moved u_bank3 to [expr {([$box xMin] + [$block getDbUnitsPerMicron]) / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(WSU_WIDENED_ODB)
