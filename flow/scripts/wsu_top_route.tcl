source $::env(WSU_SCRIPTS)/global_route_prepare.tcl

# LAYER DERATES
# The partitions leave M6 and M7 to the top and the channels carry the crossbar buses, so the
# stock 25% derate is lowered to 10%. On the first floorplan the lower banks' buses climbed the
# channels to a spine that began 20 um above the centre line. There the stock derate left 1,356
# overflows, and 5% on M2 to M4 with none above left 2 but moved them into detailed routing,
# which stalled at 1,067 markers. The ingress is now shorter, so the spine meets the banks' ports.
set_global_routing_layer_adjustment M2-M7 0.10

# The tree's root nets carry a double-spacing rule, which the router gave up one net at a time,
# in rounds of 30 iterations, in the same corners.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ROUTED TOP
# The hold stage and the ECO rounds source this hook on the routed top, before their incremental
# global route (eco_snapshot.tcl). Release 2.0's hold stage rerouted only the nets it changed, and
# the router then stopped at 267 to 558 markers, most of them V6 cut spacing, that no later pass
# removed, while the first detailed route of the same top ended with none. Every signal net therefore
# loses its wires here and is routed again on its guides, as in that first route; the nets that a
# stage changes get new guides from the incremental global route.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if {$destroyed} {
  puts "WSU: wires of $destroyed signal nets removed, every signal net is routed again on its guides"
}

# The top's four scan_out port buffers are kept out of timing repair (scan_stitch.tcl). When such a
# buffer is the only load of its net short of the hold margin, repair_timing -hold finds no load that
# it may delay and stops with RSZ-3009: a scratch build's base ECO round stopped so on the net from
# u_correction_skid.out_data[101] to scan_out[17], 4.5 ps above 0 at SS. On a routed top the net into
# each kept port buffer is kept as well, which let that round's hold repair finish; sign-off judges
# those paths like every other.
if {$destroyed} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    $input setDoNotTouch 1
    lappend kept [$input getName]
  }
  puts "WSU: [llength $kept] nets into kept port buffers kept as well: $kept"
}
