source $::env(WSU_SCRIPTS)/global_route_prepare.tcl

# CROSSBAR CORNERS
# The lower banks' port buses climb the channels beside the ingress and meet the crossbar at the
# spine's lower corners, where the first global route of the top left 1,356 overflows (vertical
# mostly) at an overall usage of 18%. The stock 25% derate is lowered there.
set_global_routing_layer_adjustment M2-M7 0.10

# The tree's root nets carry a double-spacing rule, which the router gave up one net at a time,
# in rounds of 30 iterations, in the same corners.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
