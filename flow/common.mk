WSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WSU_ROOT
export WSU_SCRIPTS = $(WSU_ROOT)/flow/scripts
export PLATFORM = asap7

# SOURCES AND CONSTRAINTS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(WSU_ROOT)/rtl/*.sv))
export SDC_FILE = $(WSU_ROOT)/constraints/$(DESIGN_NAME).sdc
export WSU_SDC = $(SDC_FILE)
export WSU_SDC_MODE = impl

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. The SRAM views exist at typical only and
# serve both corners, derated in the SDC.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WSU_MACRO_LIBS) $(WSU_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WSU_MACRO_LIBS) $(WSU_FAST_VIEWS)
# The typical view serves only the sign-off command's typical corner of the partitions.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(WSU_MACRO_LIBS) $(WSU_TYPICAL_VIEWS)
export ADDITIONAL_LIBS = $(WSU_MACRO_LIBS) $(WSU_SLOW_VIEWS)
export ADDITIONAL_LEFS = $(WSU_MACRO_LEFS)

# SYNTHESIS
# The stock adder map and RVT-first mapping leave ASAP7 logic well short of 800 MHz after placement.
# Synthesis stays flat: cell names keep their module paths, and the find loop's stages gain from
# optimization across module boundaries. At the top the partitions remain black boxes.
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(WSU_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WSU_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(WSU_SCRIPTS)/supply_connect.tcl

# CLOCK TREE AND ROUTING
# Their settings are hashed only into the stages from the clock tree on.
include $(WSU_ROOT)/flow/backend.mk
