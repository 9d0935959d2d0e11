export DESIGN_NAME = wsu_bank
export DESIGN_NICKNAME = wsu_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_TOP_PARAMS = FIND_CONTEXTS 9

export WSU_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export WSU_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# FLOORPLAN
# With 9 find contexts the floorplan holds 4,813 um2 of cells (after the scan swap) and SRAMs, which
# filled the first core of 8,062 um2 to 59.7%. At 56% that needs 8,595 um2, kept at the plan's
# aspect of 106 to 90: a core of 85.968 by 99.36 um (8,542 um2, 56.3%). Width steps by 0.432 um and
# height by 2.16 um, so that the mirrored copies keep the top's sites and tracks.
export DIE_AREA = 0 0 88.128 101.52
export CORE_AREA = 1.08 1.08 87.048 100.44
export WSU_UTILIZATION = 56
export WSU_SCAN_CHAINS = clk 0 clk 1 clk 2
export MACRO_PLACEMENT_TCL = $(WSU_SCRIPTS)/wsu_bank_macros.tcl
export IO_CONSTRAINTS = $(WSU_SCRIPTS)/wsu_bank_pins.tcl
export PDN_TCL = $(WSU_SCRIPTS)/partition_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
