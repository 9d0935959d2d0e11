# PHYSICAL
PHYSICAL_PYTHON ?= python3
PHYSICAL_CHECK = $(PHYSICAL_PYTHON) scripts/physical/physical.py

# REVISION
# PHYSICAL_REVISION = eco833 judges the 833 MHz ECO's databases and constraints, against its 1.2 ns
# period and the sign-off runs of that variant.
PHYSICAL_REVISION ?= base
physical_eco833 = $(filter eco833,$(PHYSICAL_REVISION))
physical_suffix = $(if $(physical_eco833),-eco833)
PHYSICAL_WORK := build/physical$(physical_suffix)
PHYSICAL_CASES := tests/cases/physical
PHYSICAL_THREADS := 2
PHYSICAL_TOP := wsu_top
PHYSICAL_PARTITIONS := wsu_bank wsu_ingress
PHYSICAL_LEVELS := $(PHYSICAL_PARTITIONS) $(PHYSICAL_TOP)
PHYSICAL_NAMES := flat-timing port-skew slvt-share utilization ir-sum

# LIMITS
PHYSICAL_PORT_SKEW_PS := $(if $(physical_eco833),60,62.5)# 5% of the period, from the mean of each clock
PHYSICAL_SLVT_PCT := 32 # of each level's standard cells
PHYSICAL_UTILIZATION_START_PCT := 56
PHYSICAL_UTILIZATION_RANGE := 54 58 # as floorplanned
PHYSICAL_IR_BUDGET_PCT := 3 # worst partition and top together, per rail

# VIEWS
# The final netlists and SPEF files by default. PHYSICAL_VIEWS names a folder of LEVEL.v and
# LEVEL.spef instead, such as the placed views that physical-placed-views writes.
PHYSICAL_VIEWS ?=
physical_results = build/flow/$(1)/results/asap7/$(1)/base
physical_final_results = $(if $(physical_eco833),$(call eco833_results,$(1)),$(call flow_final_results,$(1)))
physical_view = $(if $(PHYSICAL_VIEWS),$(PHYSICAL_VIEWS)/$(1).$(2),$(call physical_final_results,$(1))/6_final.$(2))
physical_sdc = $(if $(physical_eco833),$(ECO833_DIR)/constraints/$(PHYSICAL_TOP).sdc,constraints/$(PHYSICAL_TOP).sdc)
physical_sdc_done = $(if $(physical_eco833),$(ECO833_DIR)/constraints.done)

# FLAT SESSION
# Both partitions' configurations give the corner Liberty and the SRAM views. The top's would add the
# partitions' Liberty views, which the flat session must not read.
physical_flat = --work $(1) --threads $(PHYSICAL_THREADS) --flow-home $(FLOW_HOME) \
	--top $(PHYSICAL_TOP) $(foreach part,$(PHYSICAL_PARTITIONS),--level $(part) --lib-config flow/$(part)/config.mk)
physical_flat_views = $(foreach level,$(PHYSICAL_LEVELS),--netlist $(level)=$(call physical_view,$(level),v) \
	--spef $(level)=$(call physical_view,$(level),spef)) --sdc $(physical_sdc)

.PHONY: physical-checks physical-checks-eco833 physical-demo physical-placed-views $(addprefix physical-,$(PHYSICAL_NAMES))

physical-flat-timing: $(physical_sdc_done)
	$(PHYSICAL_CHECK) flat-timing $(call physical_flat,$(PHYSICAL_WORK)/flat) $(physical_flat_views)

physical-port-skew: $(physical_sdc_done)
	$(PHYSICAL_CHECK) port-skew $(call physical_flat,$(PHYSICAL_WORK)/flat) $(physical_flat_views) \
		--limit-ps $(PHYSICAL_PORT_SKEW_PS)

physical-slvt-share:
	$(PHYSICAL_CHECK) slvt-share --top $(PHYSICAL_TOP) --limit-pct $(PHYSICAL_SLVT_PCT) \
		$(foreach level,$(PHYSICAL_LEVELS),--netlist $(level)=$(call physical_view,$(level),v))

physical-utilization:
	$(PHYSICAL_CHECK) utilization --work $(PHYSICAL_WORK)/utilization --threads $(PHYSICAL_THREADS) \
		--start-pct $(PHYSICAL_UTILIZATION_START_PCT) --low-pct $(word 1,$(PHYSICAL_UTILIZATION_RANGE)) --high-pct $(word 2,$(PHYSICAL_UTILIZATION_RANGE)) \
		$(foreach part,$(PHYSICAL_PARTITIONS),--floorplan $(part)=$(call physical_results,$(part))/2_floorplan.odb \
			--routed $(part)=$(call physical_final_results,$(part))/6_final.odb)

physical-ir-sum:
	$(PHYSICAL_CHECK) ir-sum --reports build/signoff --run-suffix='$(physical_suffix)' --limits signoff --budget-pct $(PHYSICAL_IR_BUDGET_PCT) \
		--top $(PHYSICAL_TOP) $(addprefix --partition ,$(PHYSICAL_PARTITIONS))

# Every check runs, whatever the ones before it gave.
physical-checks:
	@status=0; \
	for name in $(PHYSICAL_NAMES); do $(MAKE) --no-print-directory physical-$$name || status=1; done; \
	if [ $$status = 0 ]; then echo "PHYSICAL_CHECKS PASS"; else echo "PHYSICAL_CHECKS FAIL"; fi; \
	exit $$status

physical-checks-eco833:
	@$(MAKE) --no-print-directory physical-checks PHYSICAL_REVISION=eco833

# PLACED VIEWS
# Netlists and placement-estimated SPEF from each 3_place.odb, to try the flat session before routing.
physical-placed-views:
	$(PHYSICAL_CHECK) placed-views --work $(PHYSICAL_WORK)/placed --threads $(PHYSICAL_THREADS) --flow-home $(FLOW_HOME) \
		$(foreach level,$(PHYSICAL_LEVELS),--odb $(level)=$(call physical_results,$(level))/3_place.odb --config $(level)=flow/$(level)/config.mk)

# CHECKS ON BAD INPUTS
# physical_demo NAME, COMMAND, PATTERN: COMMAND must fail and print a line that matches PATTERN.
define physical_demo
	@mkdir -p $(PHYSICAL_WORK)/demo
	@if $(2) > $(PHYSICAL_WORK)/demo/$(1).log 2>&1; then \
		cat $(PHYSICAL_WORK)/demo/$(1).log; echo "$(1) passed a bad input"; exit 1; fi
	@lines="$$(grep -E '$(3)' $(PHYSICAL_WORK)/demo/$(1).log)" || { \
		cat $(PHYSICAL_WORK)/demo/$(1).log; echo "$(1) failed for another reason"; exit 1; }; \
		echo "$(1) fails as expected: $$lines"
endef

# The flat case is a small top with four bank copies and an ingress. Each bank clocks its input
# register through six buffers, so the top's register before it misses hold at FF and that
# register lies far from the mean arrival.
physical_demo_flat = $(call physical_flat,$(PHYSICAL_WORK)/demo/flat) --no-parasitics \
	$(foreach level,$(PHYSICAL_LEVELS),--netlist $(level)=$(PHYSICAL_CASES)/flat/$(level).v) \
	--sdc $(PHYSICAL_CASES)/flat/$(PHYSICAL_TOP).sdc

physical-demo:
	$(call physical_demo,flat-timing,$(PHYSICAL_CHECK) flat-timing $(physical_demo_flat),^hold ff .*FAIL$$)
	$(call physical_demo,port-skew,$(PHYSICAL_CHECK) port-skew $(physical_demo_flat) --limit-ps $(PHYSICAL_PORT_SKEW_PS),^wsu_bank ss clk .*FAIL$$)
	$(call physical_demo,slvt-share,$(PHYSICAL_CHECK) slvt-share --limit-pct $(PHYSICAL_SLVT_PCT) \
		--netlist wsu_bank=$(PHYSICAL_CASES)/slvt/wsu_bank.v,^wsu_bank .* 40\.0% .*FAIL$$)
	$(call physical_demo,utilization,$(PHYSICAL_CHECK) utilization --work $(PHYSICAL_WORK)/demo/utilization \
		--figures $(PHYSICAL_CASES)/utilization.txt --start-pct $(PHYSICAL_UTILIZATION_START_PCT) \
		--low-pct $(word 1,$(PHYSICAL_UTILIZATION_RANGE)) --high-pct $(word 2,$(PHYSICAL_UTILIZATION_RANGE)),^wsu_bank floorplan .*FAIL$$)
	$(call physical_demo,ir-sum,$(PHYSICAL_CHECK) ir-sum --reports $(PHYSICAL_CASES)/ir --limits signoff \
		--budget-pct $(PHYSICAL_IR_BUDGET_PCT) --top $(PHYSICAL_TOP) $(addprefix --partition ,$(PHYSICAL_PARTITIONS)),^wsu_top .*2\.50%.*FAIL$$)
	@echo "PHYSICAL_DEMO PASS"
