# 833 MHZ ECO
# The second stepping's timing ECO on the routed databases of the 800 MHz base, in the flow variant
# eco833 of each level's work folder. Its constraints are the base's with eco/833/constraints.patch
# applied to a copy, and each round swaps threshold voltages only (eco_vt_swap.tcl), so RTL,
# floorplan, pins, macros, grid, clock tree and wires stay as the base has them. The top's round
# reads the partitions' views from their own rounds. It reads the macros of flow.mk.
ECO833_DIR := $(FLOW_ROOT)/build/eco833
ECO833_PATCH := $(FLOW_ROOT)/eco/833/constraints.patch
ECO833_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco_common.tcl eco_vt_swap.tcl)
eco833_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco833
eco833_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/eco833/5_eco.log
eco833_orfs = $(call flow_orfs,$(1),$(2)) FLOW_VARIANT=eco833 \
	WSU_SDC=$(ECO833_DIR)/constraints/$(1).sdc SDC_FILE=$(ECO833_DIR)/constraints/$(1).sdc \
	WSU_BANK_VIEWS=$(call eco833_results,wsu_bank) WSU_INGRESS_VIEWS=$(call eco833_results,wsu_ingress)
eco833_views_wsu_top = $(FLOW_BUILD)/wsu_bank/views_eco833.done $(FLOW_BUILD)/wsu_ingress/views_eco833.done
eco833_view_files_wsu_top = $(foreach part,wsu_bank wsu_ingress,$(addprefix $(call eco833_results,$(part))/,$(part).lef \
	$(part)_slow.lib $(part)_fast.lib $(part)_typical.lib))

$(ECO833_DIR)/constraints.hash: FORCE
	$(call flow_hash,$(wildcard $(FLOW_ROOT)/constraints/*.sdc) $(ECO833_PATCH),$@)

$(ECO833_DIR)/constraints.done: $(ECO833_DIR)/constraints.hash
	rm -rf $(ECO833_DIR)/constraints
	mkdir -p $(ECO833_DIR)/constraints
	cp $(FLOW_ROOT)/constraints/*.sdc $(ECO833_DIR)/constraints/
	patch -p1 -d $(ECO833_DIR) < $(ECO833_PATCH)
	touch $@

# A round that swaps no cell leaves a database equal to the base's, which sign-off's frozen check
# can't compare with itself, so eco833.frozen names the table that the check takes: netlist for
# such a round, layout for one that swapped cells.
define flow_eco833
# The top's round is redone when the content of the partitions' views changes, not their dates.
$(FLOW_BUILD)/$(1)/eco833.hash: FORCE $(eco833_views_$(1))
	$$(call flow_hash,$(call flow_settings,$(1)) $(FLOW_ROOT)/flow/backend.mk $(ECO833_SCRIPTS) $(eco833_view_files_$(1)),$$@)

$(FLOW_BUILD)/$(1)/eco833.done: $(call flow_final_done,$(1)) $(FLOW_BUILD)/$(1)/eco833.hash $(ECO833_DIR)/constraints.done | $(eco833_views_$(1))
	rm -f $(call eco833_results,$(1))/5_route.* $(call eco833_results,$(1))/6_* $(FLOW_BUILD)/$(1)/eco833.frozen
	$(call eco833_orfs,$(1),$(FLOW_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_eco \
		WSU_ECO_ODB=$(call flow_final_results,$(1))/6_final.odb
	grep -q '^WSU: ECO round complete' $(call eco833_log,$(1))
	$(call eco833_orfs,$(1),$(FLOW_THREADS)) do-finish
	$(call eco833_orfs,$(1),$(FLOW_THREADS)) do-gds
	if cmp -s $(call flow_final_results,$(1))/6_final.odb $(call eco833_results,$(1))/6_final.odb; then \
		echo "ECO833: $(1) unchanged, its database equals the base's byte for byte"; \
		echo netlist > $(FLOW_BUILD)/$(1)/eco833.frozen; \
	else \
		echo layout > $(FLOW_BUILD)/$(1)/eco833.frozen; \
	fi
	touch $$@

$(FLOW_BUILD)/$(1)/views_eco833.done: $(FLOW_BUILD)/$(1)/eco833.done $(FLOW_BUILD)/$(1)/views.hash
	$(call eco833_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
		WSU_VIEW=lef WSU_VIEW_STAGE=6_final CORNERS=slow
	for corner in slow fast typical; do \
		$(call eco833_orfs,$(1),$(FLOW_SESSION_THREADS)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
			WSU_VIEW=$$$$corner WSU_VIEW_STAGE=6_final CORNERS=$$$$corner || exit 1; \
	done
	touch $$@

.PHONY: eco833-$(1) views-eco833-$(1)
eco833-$(1): $(FLOW_BUILD)/$(1)/eco833.done
views-eco833-$(1): $(FLOW_BUILD)/$(1)/views_eco833.done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_eco833,$(level))))
