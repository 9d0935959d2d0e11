FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_LEVELS := wsu_bank wsu_ingress wsu_top

# SOURCES
# Files are named by level: wsu_bank*, wsu_ingress*, and the top's own. The top reads none of the
# partitions' files, so that it takes them as black boxes from their Liberty views.
FLOW_RTL_DIR ?= $(FLOW_ROOT)/rtl
flow_shared = $(addprefix $(FLOW_RTL_DIR)/,wsu_pkg.sv wsu_clock_gate.sv wsu_reset_sync.sv)
RTL_wsu_bank ?= $(flow_shared) $(sort $(wildcard $(FLOW_RTL_DIR)/wsu_bank*.sv)) \
	$(addprefix $(FLOW_RTL_DIR)/,wsu_sram_256x64.sv wsu_sram_256x32.sv)
RTL_wsu_ingress ?= $(flow_shared) $(sort $(wildcard $(FLOW_RTL_DIR)/wsu_ingress*.sv)) \
	$(addprefix $(FLOW_RTL_DIR)/,wsu_sram_256x32.sv wsu_sram_256x128.sv)
RTL_wsu_top ?= $(filter-out %/wsu_sram_256x64.sv %/wsu_sram_256x32.sv %/wsu_sram_256x128.sv \
	$(wildcard $(FLOW_RTL_DIR)/wsu_bank*.sv $(FLOW_RTL_DIR)/wsu_ingress*.sv),$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)))

# The platform overwrites DONT_USE_CELLS from a design's configuration, so it goes on ORFS's command
# line. Yosys maps flops to DFFHQx4 unless barred, and DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# THREADS
# Placement and repair can differ with the thread count, so each stage runs on a fixed count, and a
# level's stages run one at a time. The flow's own make gets -j1, so that under make -j the stages
# named on one command line never run side by side. Reports, checks and pictures read a database on one.
FLOW_THREADS := 8
FLOW_SESSION_THREADS := 1

# Detailed routing is most of a level's run. The bank and the ingress route side by side, and the
# bank's routing takes about twice the ingress's processor time, so they share the cores 10 to 5. The
# top routes once the partitions are done, beside their sign-off runs.
FLOW_ROUTE_THREADS_wsu_bank := 10
FLOW_ROUTE_THREADS_wsu_ingress := 5
FLOW_ROUTE_THREADS_wsu_top := 12
flow_route_threads = $(or $(FLOW_ROUTE_THREADS_$(1)),$(FLOW_THREADS))

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_objects = $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base
flow_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# HOLD RECOVERY
# Hold is repaired after the clock tree on estimated wires. After detailed routing, the levels named
# here give up the delay cells that their routed paths no longer need and repair hold again where
# they do, with the sign-off modes timed before and after (5_4_hold.log and 5_4_hold_*_MODE.log).
# The result becomes 5_route.odb, which the final stage reads.
FLOW_HOLD_LEVELS := wsu_top
flow_hold_timing = for mode in func shift; do \
		$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=5_4_hold_$(2)_$$$$mode \
			WSU_TIMING_ODB=$(call flow_results,$(1))/$(3) WSU_TIMING_SPEF=$(call flow_objects,$(1))/$(4) \
			WSU_TIMING_MODE=$$$$mode WSU_TIMING_LABEL=$(2) || exit 1; \
	done

# FINAL DATABASE
# The last misses of the ingress and the top are fixed by an ECO round on the routed database
# (flow/eco.mk), so their hand-off views and sign-off read the ECO's flow variant.
FLOW_ECO_LEVELS := wsu_ingress wsu_top
flow_final_variant = $(if $(filter $(1),$(FLOW_ECO_LEVELS)),eco,base)
flow_final_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flow_final_variant,$(1))
flow_final_done = $(FLOW_BUILD)/$(1)/$(if $(filter $(1),$(FLOW_ECO_LEVELS)),eco.done,final.done)
flow_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(2) \
	WSU_BANK_VIEWS=$(call flow_view_results,wsu_bank) \
	WSU_INGRESS_VIEWS=$(call flow_view_results,wsu_ingress) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(RTL_$(1))'

# INPUT HASHES
# A stage runs again when the content of its inputs changes, never for a date alone: each .hash file
# is rewritten only when the digest of its inputs differs from the one it holds. Inputs are named by
# their path from the repository's root, so that a build folder keeps its stages in a clone elsewhere. The digest goes to a
# file of the shell's own, because the checks that make signoff runs side by side read the same
# hashes in make processes of their own.
flow_settings = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(1)/config.mk
flow_pdn_wsu_bank = partition_pdn.tcl
flow_pdn_wsu_ingress = partition_pdn.tcl
flow_pdn_wsu_top = top_pdn.tcl
flow_floorplan_scripts = $(addprefix $(FLOW_ROOT)/flow/scripts/,scan_swap.tcl sram_floorplan.tcl pin_rows.tcl \
	$(flow_pdn_$(1)) $(1)_macros.tcl $(1)_pins.tcl)
flow_place_scripts = $(addprefix $(FLOW_ROOT)/flow/scripts/,scan_stitch.tcl supply_connect.tcl)
flow_cts_scripts = $(addprefix $(FLOW_ROOT)/flow/scripts/,cts_prepare.tcl post_cts.tcl)
# Scripts that a level's own clock tree script sources besides post_cts.tcl.
flow_cts_sources_wsu_ingress = eco_port_clock.tcl
flow_cts_sources_wsu_top = eco_port_clock.tcl
flow_route_scripts = $(addprefix $(FLOW_ROOT)/flow/scripts/,global_route_prepare.tcl final_prepare.tcl)
flow_hold_scripts = $(addprefix $(FLOW_ROOT)/flow/scripts/,write_spef.tcl mode_timing.tcl eco_common.tcl eco_snapshot.tcl \
	eco_route.tcl hold_recover.tcl)

define flow_hash
	@mkdir -p $(dir $(2))
	@digest=$(2).new.$$$$; \
	{ echo '$(FLOW_DONT_USE)'; cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(1)))); } | sha256sum > $${digest}; \
	if cmp -s $${digest} $(2); then rm $${digest}; else mv $${digest} $(2); echo "$(notdir $(2)): inputs changed"; fi
endef

FORCE:

define flow_level
$(FLOW_BUILD)/$(1)/synth.hash: FORCE $(flow_views_$(1))
	$$(call flow_hash,$(RTL_$(1)) $(FLOW_ROOT)/constraints/$(1).sdc $(call flow_settings,$(1)) $(flow_view_files_$(1)),$$@)

$(FLOW_BUILD)/$(1)/floorplan.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(call flow_floorplan_scripts,$(1)),$$@)

$(FLOW_BUILD)/$(1)/place.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(flow_place_scripts),$$@)

$(FLOW_BUILD)/$(1)/synth.done: $(FLOW_BUILD)/$(1)/synth.hash
	rm -f $(call flow_results,$(1))/1_* $(call flow_results,$(1))/clock_period.txt
	$(call flow_orfs,$(1),$(FLOW_THREADS)) $(call flow_results,$(1))/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

$(FLOW_BUILD)/$(1)/floorplan.done: $(FLOW_BUILD)/$(1)/synth.done $(FLOW_BUILD)/$(1)/floorplan.hash
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-floorplan
	touch $$@

$(FLOW_BUILD)/$(1)/global_place.done: $(FLOW_BUILD)/$(1)/floorplan.done $(FLOW_BUILD)/$(1)/place.hash
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$(FLOW_BUILD)/$(1)/place.done: $(FLOW_BUILD)/$(1)/global_place.done
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=3_report_place WSU_STAGE=3_place
	touch $$@

$(FLOW_BUILD)/$(1)/cts.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/constraints/$(1).sdc $(flow_cts_scripts) $(addprefix $(FLOW_ROOT)/flow/scripts/,$(flow_cts_sources_$(1))) $(wildcard $(FLOW_ROOT)/flow/scripts/$(1)_cts.tcl),$$@)

$(FLOW_BUILD)/$(1)/route.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(FLOW_ROOT)/flow/backend.mk $(flow_route_scripts) $(wildcard $(FLOW_ROOT)/flow/scripts/$(1)_route.tcl),$$@)

$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/place.done $(FLOW_BUILD)/$(1)/cts.hash
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-cts
	touch $$@

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/cts.done $(FLOW_BUILD)/$(1)/route.hash
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-5_1_grt
	touch $$@

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/grt.done
	$(call flow_orfs,$(1),$(call flow_route_threads,$(1))) do-5_2_route do-5_3_fillcell $(if $(filter $(1),$(FLOW_HOLD_LEVELS)),,do-5_route) do-5_route.sdc
	touch $$@

$(FLOW_BUILD)/$(1)/hold.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/constraints/$(1).sdc $(flow_hold_scripts) $(wildcard $(FLOW_ROOT)/flow/scripts/$(1)_route.tcl),$$@)

$(FLOW_BUILD)/$(1)/hold.done: $(FLOW_BUILD)/$(1)/route.done $(FLOW_BUILD)/$(1)/hold.hash
	rm -f $(call flow_results,$(1))/5_4_hold.* $(call flow_results,$(1))/5_route.odb
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_spef.tcl RUN_LOG_NAME_STEM=5_4_hold_spef \
		WSU_SPEF_ODB=$(call flow_results,$(1))/5_3_fillcell.odb WSU_SPEF_FILE=$(call flow_objects,$(1))/hold_before.spef
	$(call flow_hold_timing,$(1),before,5_3_fillcell.odb,hold_before.spef)
	$(call flow_orfs,$(1),$(call flow_route_threads,$(1))) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/hold_recover.tcl RUN_LOG_NAME_STEM=5_4_hold \
		WSU_ECO_ODB=$(call flow_results,$(1))/5_3_fillcell.odb \
		$(foreach corner,SLOW FAST TYPICAL,WSU_ECO_SPEF_$(corner)=$(call flow_objects,$(1))/hold_before.spef)
	grep -q '^WSU: hold recovery complete' $(call flow_logs,$(1))/5_4_hold.log
	$(call flow_hold_timing,$(1),after,5_4_hold.odb,hold_after.spef)
	cp $(call flow_results,$(1))/5_4_hold.odb $(call flow_results,$(1))/5_route.odb
	touch $$@

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/$(if $(filter $(1),$(FLOW_HOLD_LEVELS)),hold.done,route.done)
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-finish
	$(call flow_orfs,$(1),$(FLOW_THREADS)) do-gds
	touch $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) hold-$(1) final-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/cts.done
grt-$(1): $(FLOW_BUILD)/$(1)/grt.done
route-$(1): $(FLOW_BUILD)/$(1)/route.done
hold-$(1): $(FLOW_BUILD)/$(1)/hold.done
final-$(1): $(FLOW_BUILD)/$(1)/final.done

# Cell count, utilization, setup at SS and hold at FF of a level's database at one stage. The
# reports after placement do not build their stage, so that they can read a database while a later
# stage of the same level runs.
report-place-$(1): $(FLOW_BUILD)/$(1)/place.done
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=3_report_place WSU_STAGE=3_place

report-cts-$(1):
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=4_report_cts WSU_STAGE=4_cts

report-grt-$(1):
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=5_report_grt WSU_STAGE=5_1_grt

report-final-$(1):
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) FLOW_VARIANT=$(call flow_final_variant,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_report_final WSU_STAGE=6_final

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) report-place-$(1) report-cts-$(1) report-grt-$(1) report-final-$(1) check-floorplan-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth.done
floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.done
global-place-$(1): $(FLOW_BUILD)/$(1)/global_place.done
place-$(1): $(FLOW_BUILD)/$(1)/place.done

# Checks the placed database, or the one named by CHECK_ODB.
check-floorplan-$(1): $(if $(CHECK_ODB),,$(FLOW_BUILD)/$(1)/place.done)
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		WSU_CHECK_ODB=$(or $(CHECK_ODB),$(call flow_results,$(1))/3_place.odb) WSU_LEVEL=$(1)
	grep -q '^CHECK_FLOORPLAN PASS' $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/check_floorplan.log
endef

# PARTITION VIEWS
# The top reads each partition as a macro from its abstract LEF and its Liberty, written from the
# final database. Each corner's view is written in a session of its own: with several corners
# loaded, the fast view gets the slow clock-to-output. CI, which does not route the partitions,
# sets FLOW_VIEW_STAGE to 3_place for views of the placed partitions with ideal clocks, which serve
# only the top's synthesis and its early check.
FLOW_VIEW_STAGE ?= 6_final
flow_view_done_6_final = $(call flow_final_done,$(1))
flow_view_done_3_place = $(FLOW_BUILD)/$(1)/place.done
flow_view_variant_6_final = $(call flow_final_variant,$(1))
flow_view_variant_3_place = base
flow_views_wsu_top = $(FLOW_BUILD)/wsu_bank/views_$(FLOW_VIEW_STAGE).done $(FLOW_BUILD)/wsu_ingress/views_$(FLOW_VIEW_STAGE).done
flow_view_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flow_view_variant_$(FLOW_VIEW_STAGE),$(1))
flow_view_files_wsu_top = $(foreach part,wsu_bank wsu_ingress,$(addprefix $(call flow_view_results,$(part))/,$(part).lef $(part)_slow.lib $(part)_fast.lib))

define flow_views
$(FLOW_BUILD)/$(1)/views.hash: FORCE
	$$(call flow_hash,$(FLOW_ROOT)/flow/scripts/write_views.tcl,$$@)

$(FLOW_BUILD)/$(1)/views_$(FLOW_VIEW_STAGE).done: $(call flow_view_done_$(FLOW_VIEW_STAGE),$(1)) $(FLOW_BUILD)/$(1)/views.hash
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) FLOW_VARIANT=$(call flow_view_variant_$(FLOW_VIEW_STAGE),$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
		WSU_VIEW=lef WSU_VIEW_STAGE=$(FLOW_VIEW_STAGE) CORNERS=slow
	for corner in slow fast typical; do \
		$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) FLOW_VARIANT=$(call flow_view_variant_$(FLOW_VIEW_STAGE),$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
			WSU_VIEW=$$$$corner WSU_VIEW_STAGE=$(FLOW_VIEW_STAGE) CORNERS=$$$$corner || exit 1; \
		if [ $(FLOW_VIEW_STAGE) = 3_place ]; then \
			tclsh $(FLOW_ROOT)/flow/scripts/drop_clock_tree_paths.tcl $(call flow_results,$(1))/$(1)_$$$$corner.lib || exit 1; \
		fi; \
	done
	touch $$@

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views_$(FLOW_VIEW_STAGE).done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level))))

# CI
# wsu_bank through global placement, then the checks that stop a landing.
.PHONY: ci-flow
ci-flow: $(FLOW_BUILD)/wsu_bank/global_place.done
	$(call flow_orfs,wsu_bank,$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	grep -q '^CI_CHECKS PASS' $(FLOW_BUILD)/wsu_bank/logs/asap7/wsu_bank/base/ci_checks.log

# FLOORPLAN CHECK ON A BAD INPUT
# The placed bank with one record SRAM turned to R90: check-floorplan must fail on it.
.PHONY: check-floorplan-demo
check-floorplan-demo: $(FLOW_BUILD)/wsu_bank/place.done
	$(call flow_orfs,wsu_bank,$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/turn_macro.tcl RUN_LOG_NAME_STEM=turn_macro \
		WSU_TURNED_ODB=$(FLOW_BUILD)/wsu_bank/turned.odb
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-wsu_bank CHECK_ODB=$(FLOW_BUILD)/wsu_bank/turned.odb
	grep '^FAIL' $(FLOW_BUILD)/wsu_bank/logs/asap7/wsu_bank/base/check_floorplan.log

# The routed top with one lower bank moved 1 um east: check-floorplan must fail on that channel.
.PHONY: check-floorplan-demo-top
check-floorplan-demo-top: $(call flow_final_done,wsu_top)
	$(call flow_orfs,wsu_top,$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/widen_channel.tcl RUN_LOG_NAME_STEM=widen_channel \
		WSU_CHECK_SOURCE=$(call flow_final_results,wsu_top)/6_final.odb WSU_WIDENED_ODB=$(FLOW_BUILD)/wsu_top/widened.odb
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-wsu_top CHECK_ODB=$(FLOW_BUILD)/wsu_top/widened.odb
	grep -q '^FAIL channel u_ingress to u_bank3 is 10.50 um wide' $(FLOW_BUILD)/wsu_top/logs/asap7/wsu_top/base/check_floorplan.log
	grep '^FAIL' $(FLOW_BUILD)/wsu_top/logs/asap7/wsu_top/base/check_floorplan.log

# LAYOUT PICTURES
# The routed level by default; PICTURE_STAGE=3_place for the placed one.
PICTURE_STAGE ?= 6_final
flow_picture_name_6_final = route
flow_picture_name_3_place = place
define flow_picture
.PHONY: picture-$(1)
picture-$(1):
	$(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		WSU_PICTURE_ODB=$(if $(filter 6_final,$(PICTURE_STAGE)),$(call flow_final_results,$(1)),$(call flow_results,$(1)))/$(PICTURE_STAGE).odb WSU_PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(PICTURE_STAGE).def
	cd $(FLOW_BUILD)/$(1) && DEF=$(PICTURE_STAGE).def PNG=$(FLOW_ROOT)/runs/$(1)_$(flow_picture_name_$(PICTURE_STAGE)).png \
		LEFS="$$$$($(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\\n' ' ')" \
		klayout -zz -r $(FLOW_ROOT)/flow/scripts/layout_picture.py
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture,$(level))))

# BUMP SOURCES
# Prints the power.sources table of signoff/wsu_top.toml from the top's final database.
.PHONY: bump-sources
bump-sources:
	$(call flow_orfs,wsu_top,$(FLOW_SESSION_THREADS)) FLOW_VARIANT=$(call flow_final_variant,wsu_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
		| sed -n '/^BUMP_SOURCES_BEGIN/,/^BUMP_SOURCES_END/p' | grep '^sources'
