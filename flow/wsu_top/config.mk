export DESIGN_NAME = wsu_top
export DESIGN_NICKNAME = wsu_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# HARDENED PARTITIONS
# Each corner's view was written in a session of its own. flow.mk names the folders on the command
# line, the ECO variant's for a level that has one, and these are the base variant's.
WSU_BANK_VIEWS = $(WSU_ROOT)/build/flow/wsu_bank/results/asap7/wsu_bank/base
WSU_INGRESS_VIEWS = $(WSU_ROOT)/build/flow/wsu_ingress/results/asap7/wsu_ingress/base
export WSU_MACRO_LEFS = $(WSU_BANK_VIEWS)/wsu_bank.lef $(WSU_INGRESS_VIEWS)/wsu_ingress.lef
export WSU_SLOW_VIEWS = $(WSU_BANK_VIEWS)/wsu_bank_slow.lib $(WSU_INGRESS_VIEWS)/wsu_ingress_slow.lib
export WSU_FAST_VIEWS = $(WSU_BANK_VIEWS)/wsu_bank_fast.lib $(WSU_INGRESS_VIEWS)/wsu_ingress_fast.lib
# The ECO round judges clock slew at the typical corner, as sign-off does.
export WSU_TYPICAL_VIEWS = $(WSU_BANK_VIEWS)/wsu_bank_typical.lib $(WSU_INGRESS_VIEWS)/wsu_ingress_typical.lib
# The GDS merge takes each partition's layout from its own final GDS.
export ADDITIONAL_GDS = $(WSU_BANK_VIEWS)/6_final.gds $(WSU_INGRESS_VIEWS)/6_final.gds

# FLOORPLAN
# West to east: a 5.184 um port strip, a bank, a 9.504 um channel, the ingress (97.632 um), a channel,
# a bank and the east strip. South to north: a 6.48 um strip, a bank, an 8.64 um channel, a bank and
# 2.16 um. The ingress ends at the centre line, and the spine takes the middle column above it.
export DIE_AREA = 0 0 303.264 220.32
export CORE_AREA = 1.08 1.08 302.184 219.24
# Utilization counts the partitions: 45,909 um2 of them and about 2,400 um2 of the top's own cells
# after the scan swap, over a core of 65,689 um2.
export WSU_UTILIZATION = 74
export WSU_SCAN_CHAINS = clk 15 clk 16 clk 17 cfg_clk 18
export WSU_SCAN_FOLD = 1
export MACRO_PLACEMENT_TCL = $(WSU_SCRIPTS)/wsu_top_macros.tcl
export PDN_TCL = $(WSU_SCRIPTS)/top_pdn.tcl

# ROUTING LAYERS
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(WSU_SCRIPTS)/wsu_top_route.tcl
# The sequencer's command bus reaches all four banks on nets of about 120 by 45 um. Repaired to the
# slew limit with global-route parasitics, 34 of them still read up to 414 ps at SS once routed,
# against 320 ps, so the repair keeps a margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# CLOCK TREE
# After the shared post-tree steps, the partitions' clk pins are delayed to the top's mean arrival.
export POST_CTS_TCL = $(WSU_SCRIPTS)/wsu_top_cts.tcl
