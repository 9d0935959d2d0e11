read_db $::env(PHYSICAL_ODB)
foreach library $::env(PHYSICAL_LIBS) { read_liberty $library }
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST
# Physical-only cells are left out, as in the final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(PHYSICAL_NETLIST)

# PARASITICS
# Estimated from placement, before any clock tree, so clock nets are unbuffered.
estimate_parasitics -placement -spef_file $::env(PHYSICAL_SPEF)
