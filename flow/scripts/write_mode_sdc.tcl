# The hand-off SDC of one mode, written as the routed database reads it, so that the port budgets
# are given against the register clock pins that the tree drives and the file needs no helper.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WSU_HANDOFF_ODB)

# The register nearest the mean clock arrival is picked with the routed parasitics, as sign-off
# picks it, so each corner gets the SPEF before the constraints are read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(WSU_HANDOFF_ODB)].spef
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(WSU_HANDOFF_MODE)
source $::env(WSU_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(WSU_HANDOFF_SDC)
puts "WSU: wrote $::env(WSU_HANDOFF_SDC)"
