export DESIGN_NAME = wsu_ingress
export DESIGN_NICKNAME = wsu_ingress
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export WSU_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export WSU_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# First synthesis: 2,997 um2 of cells, 3,281 um2 once 3,891 flops become SDFHx1, and 2,107 um2 of
# SRAMs. At 56% that is a core of 9,620 um2. The outline is 103.68 um tall, so that its north edge,
# and the spine above it, lie at the top's centre line beside the banks' ports. A taller ingress
# (123.12 um) made the lower banks' buses climb the channels to the spine, which detailed routing
# could not finish. Width steps by 0.432 um and height by 2.16 um, as in the banks.
export DIE_AREA = 0 0 97.632 103.68
export CORE_AREA = 1.08 1.08 96.552 102.6
export WSU_UTILIZATION = 56
export WSU_SCAN_CHAINS = clk 0 clk 1 clk 2
export MACRO_PLACEMENT_TCL = $(WSU_SCRIPTS)/wsu_ingress_macros.tcl
# The macro placer still checks the placed SRAMs against its halo, and the stock 10 um on each side
# does not fit the 84 um bitmap into the 101.52 um core. The keep-outs are the floorplan script's.
export MACRO_PLACE_HALO = 1.08 1.08
export IO_CONSTRAINTS = $(WSU_SCRIPTS)/wsu_ingress_pins.tcl
export PDN_TCL = $(WSU_SCRIPTS)/partition_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# CLOCK TREE
# After the shared post-tree steps, long branches of the tree get repeaters.
export POST_CTS_TCL = $(WSU_SCRIPTS)/wsu_ingress_cts.tcl
