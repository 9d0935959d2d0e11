export DESIGN_NAME = wsu_ingress
export DESIGN_NICKNAME = wsu_ingress
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export WSU_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export WSU_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# First synthesis: 2,997 um2 of cells, 3,281 um2 once 3,891 flops become SDFHx1, and 2,107 um2 of
# SRAMs. At 56% that is a core of 9,620 um2, kept at the plan's aspect of 118 to 78. Width steps by
# 0.432 um and height by 2.16 um, as in the banks.
export DIE_AREA = 0 0 82.08 123.12
export CORE_AREA = 1.08 1.08 81.0 122.04
export WSU_UTILIZATION = 56
export WSU_SCAN_CHAINS = clk 0 clk 1
export MACRO_PLACEMENT_TCL = $(WSU_SCRIPTS)/wsu_ingress_macros.tcl
export IO_CONSTRAINTS = $(WSU_SCRIPTS)/wsu_ingress_pins.tcl
export PDN_TCL = $(WSU_SCRIPTS)/partition_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
