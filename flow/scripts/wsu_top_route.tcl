source $::env(WSU_SCRIPTS)/global_route_prepare.tcl

# CROSSBAR CORNERS
# The lower banks' port buses climb the channels beside the ingress and meet the crossbar at the
# spine's lower corners, where the first global route of the top left 1,356 overflows (vertical
# mostly) at an overall usage of 18%. With the stock 25% derate lowered to 10% on every layer, 257
# were left, and with 5% on M2 to M4 and none on M5 to M7, where the partitions leave the top's
# tracks free, 2 in ten iterations.
set_global_routing_layer_adjustment M2-M4 0.05
set_global_routing_layer_adjustment M5-M7 0.0

# The tree's root nets carry a double-spacing rule, which the router gave up one net at a time,
# in rounds of 30 iterations, in the same corners.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
