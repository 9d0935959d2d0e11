# ECO
# One repair round on a level's final database, in the flow variant eco of the same work folder:
# eco_repair.tcl writes 5_route.odb and .sdc there, and ORFS finishes them to 6_final.odb and .gds.
# It reads the macros of flow.mk, which is included first. Both rounds split clock leaves over the
# slew target and repair by sizing, buffers and delay cells. The ingress's round swapped threshold
# voltages only until release 2.0's ingress kept a 69.8 ps clock leaf and a hold miss of 0.7 ps at FF.
FLOW_ECO_SCRIPT_wsu_ingress := eco_repair.tcl
FLOW_ECO_SCRIPT_wsu_top := eco_repair.tcl
flow_eco_script = $(FLOW_ROOT)/flow/scripts/$(FLOW_ECO_SCRIPT_$(1))
# Every script that a round sources or runs after its own; the hand-off set copies them all.
FLOW_ECO_SCRIPTS := eco_common.tcl eco_snapshot.tcl eco_port_clock.tcl eco_route.tcl eco_hold.tcl eco_vt_swap.tcl
FLOW_ECO_VARIANT := eco

# Port registers more than 15 ps behind the mean get clock leaves of their own (eco_port_clock.tcl).
# The ingress runs the step in its clock tree stage too, but only the routed tree shows every late one.
# The top runs it in its clock tree stage only. On its routed tree at c00c484 the port registers came
# at most 34 ps behind the mean, inside sign-off's 62.5 ps, and a second step in the round fed two
# more trunk buffers from the tap of the first step's, which once routed put 42 ps more delay at SS
# before the first step's leaves, unseen by the round's repair, and left hold 46.4 ps short at FF.
FLOW_ECO_PORT_LEVELS := wsu_ingress

# Clock leaf splits move sinks after hold repair, so hold is judged again after the reroute (eco_hold.tcl).
FLOW_ECO_HOLD_LEVELS := wsu_top wsu_ingress
flow_eco_spef = $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/$(FLOW_ECO_VARIANT)/eco_after.spef
flow_eco_hold = $(call flow_orfs,$(1),$(call flow_route_threads,$(1))) FLOW_VARIANT=$(FLOW_ECO_VARIANT) run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold \
		WSU_ECO_ODB=$(call flow_eco_results,$(1))/5_route.odb WSU_ECO_SPEF_SLOW=$(call flow_eco_spef,$(1)) \
		WSU_ECO_SPEF_FAST=$(call flow_eco_spef,$(1)) WSU_ECO_SPEF_TYPICAL=$(call flow_eco_spef,$(1)); \
	grep -q '^WSU: hold pass complete' $(dir $(call flow_eco_log,$(1)))5_eco_hold.log

# Repaired paths lose setup in the reroute, since their new nets have no wires in the repair: 6 ps on
# the ingress, and on the top at c00c484 from +6.4 ps in the round's estimate to -24.1 ps at SS. A
# round of threshold-voltage swaps follows on the latest extracted parasitics. It keeps every wire
# (eco_vt_swap.tcl).
FLOW_ECO_SWAP_LEVELS := wsu_ingress wsu_top
flow_eco_objects = $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/$(FLOW_ECO_VARIANT)
flow_eco_swap = spef=$(call flow_eco_objects,$(1))/eco_hold_after.spef; [ -f $$$$spef ] || spef=$(call flow_eco_spef,$(1)); \
	$(call flow_orfs,$(1),$(FLOW_THREADS)) FLOW_VARIANT=$(FLOW_ECO_VARIANT) run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_eco_swap \
		WSU_ECO_ODB=$(call flow_eco_results,$(1))/5_route.odb WSU_ECO_SPEF_SLOW=$$$$spef \
		WSU_ECO_SPEF_FAST=$$$$spef WSU_ECO_SPEF_TYPICAL=$$$$spef; \
	grep -q '^WSU: ECO round complete' $(dir $(call flow_eco_log,$(1)))5_eco_swap.log
flow_eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_ECO_VARIANT)
flow_eco_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(FLOW_ECO_VARIANT)/5_eco.log

define flow_eco
$(FLOW_BUILD)/$(1)/eco.hash: FORCE
	$$(call flow_hash,$(call flow_settings,$(1)) $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/eco.mk $(addprefix $(FLOW_ROOT)/flow/scripts/,$(FLOW_ECO_SCRIPTS)) $(call flow_eco_script,$(1)) $(wildcard $(FLOW_ROOT)/flow/scripts/$(1)_route.tcl),$$@)

$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/final.done $(FLOW_BUILD)/$(1)/eco.hash
	rm -f $(call flow_eco_results,$(1))/5_route.* $(call flow_eco_results,$(1))/6_* $(call flow_eco_objects,$(1))/eco*_after.spef
	$(call flow_orfs,$(1),$(call flow_route_threads,$(1))) FLOW_VARIANT=$(FLOW_ECO_VARIANT) run RUN_SCRIPT=$(call flow_eco_script,$(1)) RUN_LOG_NAME_STEM=5_eco \
		WSU_ECO_ODB=$(call flow_results,$(1))/6_final.odb WSU_ECO_PORT_CLOCK=$(if $(filter $(1),$(FLOW_ECO_PORT_LEVELS)),1,0)
	grep -q '^WSU: ECO round complete' $(call flow_eco_log,$(1))
	$(if $(filter $(1),$(FLOW_ECO_HOLD_LEVELS)),$(call flow_eco_hold,$(1)))
	$(if $(filter $(1),$(FLOW_ECO_SWAP_LEVELS)),$(call flow_eco_swap,$(1)))
	$(call flow_orfs,$(1),$(FLOW_THREADS)) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-finish
	$(call flow_orfs,$(1),$(FLOW_THREADS)) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-gds
	touch $$@

.PHONY: eco-$(1)
eco-$(1): $(FLOW_BUILD)/$(1)/eco.done
endef

$(foreach level,$(FLOW_ECO_LEVELS),$(eval $(call flow_eco,$(level))))
