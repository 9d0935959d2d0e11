source $::env(WSU_SCRIPTS)/sram_floorplan.tcl
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($scale)}]

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}]]
}

# Partitions go on the 0.432 um by 2.16 um grid that their outlines keep, so every copy,
# mirrored or not, lands on the top's sites, rows and M4 tracks.
proc place_partition {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "no instance $name"
  }
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orient
  utl::info FLW 931 "$name at [snap $x 0.432] [snap $y 2.16] $orient"
}

# PARTITIONS
# Banks at the corners, mirrored so that their ports meet at the middle column near the centre
# line. The ingress sits in the middle at the bottom, and the spine above it. The column channels
# carry the lower banks' buses up to the spine, so they are kept as wide as the 10 um limit allows.
set west_strip 5.184
set south_strip 6.48
set column_channel 9.504
set row_channel 8.64
lassign [size_of u_bank0] bank_width bank_height
lassign [size_of u_ingress] ingress_width ingress_height
set middle_x [expr {$west_strip + $bank_width + $column_channel}]
set east_x [expr {$middle_x + $ingress_width + $column_channel}]
set north_y [expr {$south_strip + $bank_height + $row_channel}]

place_partition u_bank0 $west_strip $north_y R0
place_partition u_bank1 $east_x $north_y MY
place_partition u_bank2 $west_strip $south_strip MX
place_partition u_bank3 $east_x $south_strip R180
place_partition u_ingress $middle_x $south_strip R0

source $::env(WSU_SCRIPTS)/wsu_top_pins.tcl
