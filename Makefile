SHELL := /bin/bash
export TMPDIR ?= /tmp
LEVELS := wsu_bank wsu_ingress wsu_top
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),signoff/$(level).toml)

.PHONY: all help sim model model-test lock early signoff ci

all: sim

help:
	@echo "sim              every bench run on the RTL"
	@echo "model            Murphi protocol models (outside CI)"
	@echo "model-test       reference model tests"
	@echo "find-hop         find hop length and peak step rate, measured on the RTL"
	@echo "find-hop-netlist the same with the banks from the routed bank netlist"
	@echo "reset-mutants    the bench's reset runs on copies of the RTL without the reset in a gate's enable"
	@echo "throughput       every window of the design-density case sets on the RTL, against 2,500 cycles"
	@echo "throughput-select the workload run's case file from the last throughput measurement"
	@echo "synth-LEVEL      synthesis of wsu_bank, wsu_ingress or wsu_top"
	@echo "place-LEVEL      through detailed placement"
	@echo "ci-flow          wsu_bank through global placement with its checks"
	@echo "early            signoff --early on every level"
	@echo "final-LEVEL      through routing, fill and GDS"
	@echo "signoff          every level to GDS, the sign-off runs and the own checks"
	@echo "handoff          database, GDS, LEF, Liberty, netlist, SPEF and SDC of each mode, every level and revision"
	@echo "handoff-readback every hand-off folder read back in fresh OpenROAD and OpenSTA sessions"

include tb/bench.mk
-include model/model.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco833.mk
include scripts/scan_shift.mk
include scripts/xcheck.mk
include scripts/find_hop.mk
include scripts/reset_mutants.mk
include scripts/physical.mk
include scripts/top_cells.mk
include scripts/handoff_readback.mk
include scripts/throughput.mk

# REFERENCE MODEL
model-test:
	python3 -m pytest -q model/test_wsu_model.py model/test_seam_noise.py

# SIGN-OFF
lock:
	signoff lock

early: place-wsu_bank synth-wsu_ingress synth-wsu_top
	signoff run signoff/wsu_bank.toml --early build/flow/wsu_bank/results/asap7/wsu_bank/base/3_place.odb
	signoff run signoff/wsu_ingress.toml --early build/flow/wsu_ingress/results/asap7/wsu_ingress/base/1_2_yosys.v
	signoff run signoff/wsu_top.toml --early build/flow/wsu_top/results/asap7/wsu_top/base/1_2_yosys.v

# Each level is routed and judged, the partitions first, because the top's run reads theirs. A run's
# verdict is kept beside its report, and the target fails unless every level passes. SIGNOFF_JOBS sets
# each run's cores (SIGNOFF_JOBS_LEVEL for one level), and SIGNOFF_RECORD=1 writes its figures to
# runs/signoff.csv.
signoff_jobs = $(or $(SIGNOFF_JOBS_$(1)),$(SIGNOFF_JOBS))
signoff_options = $(if $(call signoff_jobs,$(1)),-j $(call signoff_jobs,$(1))) $(if $(SIGNOFF_RECORD),--record)

define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): $(call flow_final_done,$(1)) $(2)
	mkdir -p build/signoff
	signoff run signoff/$(1).toml $$(call signoff_options,$(1)) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; echo $$$$? > build/signoff/$(1).status
	tail -n 1 build/signoff/$(1).log
endef
$(eval $(call signoff_level,wsu_bank,))
$(eval $(call signoff_level,wsu_ingress,))
$(eval $(call signoff_level,wsu_top,signoff-wsu_bank signoff-wsu_ingress views-wsu_top))

# The 833 MHz ECO is judged by the same configurations with the variant eco833. Each level's frozen
# table follows its round (flow/eco833.mk).
define signoff_eco833
.PHONY: signoff-eco833-$(1)
signoff-eco833-$(1): $(FLOW_BUILD)/$(1)/eco833.done $(2)
	mkdir -p build/signoff
	signoff run signoff/$(1).toml -D variant=eco833 -D frozen=$$$$(cat $(FLOW_BUILD)/$(1)/eco833.frozen) $$(call signoff_options,$(1)) --out build/signoff/$(1)-eco833 > build/signoff/$(1)-eco833.log 2>&1; echo $$$$? > build/signoff/$(1)-eco833.status
	tail -n 1 build/signoff/$(1)-eco833.log
endef
$(eval $(call signoff_eco833,wsu_bank,))
$(eval $(call signoff_eco833,wsu_ingress,))
$(eval $(call signoff_eco833,wsu_top,signoff-eco833-wsu_bank signoff-eco833-wsu_ingress views-eco833-wsu_top))

SIGNOFF_RUNS := $(LEVELS) $(addsuffix -eco833,$(LEVELS))

# The routed top against its floorplan targets, channels included.
.PHONY: check-floorplan-routed-top
check-floorplan-routed-top: $(call flow_final_done,wsu_top)
	$(MAKE) --no-print-directory check-floorplan-wsu_top CHECK_ODB=$(call flow_final_results,wsu_top)/6_final.odb

# Every own check runs, whatever the others gave, and each one that fails fails the target. Each check
# starts as soon as what it reads is built, beside the flow and the sign-off runs, and keeps its output
# and exit status in build/signoff/own. The bench is built once ahead of the checks that run it.
SIGNOFF_OWN_CHECKS := scan-shift scan-shift-eco833 xcheck find-hop reset-mutants check-floorplan-routed-top \
	physical-checks physical-checks-eco833 top-cells unused-ports find-hop-netlist handoff-readback throughput

signoff_final_all = $(foreach level,$(LEVELS),$(call flow_final_done,$(level)))
signoff_reads_scan-shift := $(signoff_final_all)
signoff_reads_scan-shift-eco833 := $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/eco833.done)
signoff_reads_xcheck := $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/synth.done)
signoff_reads_find-hop :=
signoff_reads_reset-mutants := $(BENCH_BINARY)
signoff_reads_check-floorplan-routed-top := $(call flow_final_done,wsu_top)
signoff_reads_physical-checks := signoff-wsu_top
signoff_reads_physical-checks-eco833 := signoff-eco833-wsu_top
signoff_reads_top-cells := $(signoff_final_all) views-wsu_bank views-wsu_ingress
signoff_reads_unused-ports := $(signoff_final_all)
signoff_reads_find-hop-netlist := $(call flow_final_done,wsu_bank)
signoff_reads_handoff-readback := handoff
signoff_reads_throughput := $(BENCH_BINARY)

define signoff_own
.PHONY: signoff-own-$(1)
signoff-own-$(1): $(signoff_reads_$(1))
	@mkdir -p build/signoff/own
	@$(MAKE) --no-print-directory -j1 $(1) > build/signoff/own/$(1).log 2>&1; echo $$$$? > build/signoff/own/$(1).status
	@echo "$(1): exit status $$$$(cat build/signoff/own/$(1).status)"
endef
$(foreach check,$(SIGNOFF_OWN_CHECKS),$(eval $(call signoff_own,$(check))))

signoff: signoff-wsu_top signoff-eco833-wsu_top handoff $(addprefix signoff-own-,$(SIGNOFF_OWN_CHECKS))
	@failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		echo "$$check: $$(grep -v '^make' build/signoff/own/$$check.log | tail -n 1)"; \
		[ "$$(cat build/signoff/own/$$check.status)" = 0 ] || failed="$$failed $$check"; \
	done; \
	for run in $(SIGNOFF_RUNS); do \
		echo "$$run: $$(tail -n 1 build/signoff/$$run.log)"; \
		tail -n 1 build/signoff/$$run.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: $(SIGNOFF_RUNS), own checks $(SIGNOFF_OWN_CHECKS)"

# HAND-OFF VIEWS
# Each level at each revision: database, GDS, abstract LEF, Liberty at each corner, netlist, SPEF and
# an SDC for each mode, written from the routed database. One SPEF serves every corner because
# sign-off reads one set of RC rules. The ECO rounds' scripts go beside them with the 833 MHz patch.
HANDOFF_DIR := build/handoff
# The scripts of both ECO rounds with every script that they source or run after them, the levels'
# global-route hooks among them: eco_snapshot.tcl sources PRE_GLOBAL_ROUTE_TCL, which on a routed
# top removes the wires and keeps the nets into the scan-out port buffers (wsu_top_route.tcl).
HANDOFF_ECO_SCRIPTS = $(sort $(notdir $(foreach level,$(FLOW_ECO_LEVELS),$(call flow_eco_script,$(level)))) $(FLOW_ECO_SCRIPTS) $(notdir $(ECO833_SCRIPTS)) \
	$(notdir $(wildcard $(foreach level,$(FLOW_ECO_LEVELS),$(FLOW_ROOT)/flow/scripts/$(level)_route.tcl))) global_route_prepare.tcl)
HANDOFF_MODES := func shift
handoff_entries = $(foreach level,$(LEVELS),$(level):$(level):$(call flow_final_results,$(level)):base \
	$(level)-eco833:$(level):$(call eco833_results,$(level)):eco833)
handoff_orfs_base = $(call flow_orfs,$(1),$(FLOW_SESSION_THREADS)) FLOW_VARIANT=$(call flow_final_variant,$(1))
handoff_orfs_eco833 = $(call eco833_orfs,$(1),$(FLOW_SESSION_THREADS))

# folder, level, results, revision
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_orfs_$(4),$(2)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			WSU_HANDOFF_ODB=$(3)/6_final.odb WSU_HANDOFF_MODE=$$mode WSU_HANDOFF_SDC=$(FLOW_ROOT)/$(HANDOFF_DIR)/$(1)/$(2).$$mode.sdc \
			> /dev/null || exit 1; \
		test -s $(HANDOFF_DIR)/$(1)/$(2).$$mode.sdc || { echo "HANDOFF: no $$mode SDC for $(1)"; exit 1; }; \
	done

endef

.PHONY: handoff
handoff: views-wsu_bank views-wsu_ingress views-wsu_top $(foreach level,$(LEVELS),views-eco833-$(level))
	rm -rf $(HANDOFF_DIR)
	for entry in $(handoff_entries); do \
		IFS=: read -r folder level results revision <<< "$$entry"; \
		mkdir -p $(HANDOFF_DIR)/$$folder; \
		for kind in odb gds v spef; do cp $$results/6_final.$$kind $(HANDOFF_DIR)/$$folder/$$level.$$kind || exit 1; done; \
		cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_fast.lib $$results/$${level}_typical.lib \
			$(HANDOFF_DIR)/$$folder/ || exit 1; \
	done
	$(foreach entry,$(handoff_entries),$(call handoff_sdc,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))),$(word 4,$(subst :, ,$(entry)))))
	mkdir -p $(HANDOFF_DIR)/eco/833
	cp $(addprefix flow/scripts/,$(HANDOFF_ECO_SCRIPTS)) $(HANDOFF_DIR)/eco/
	for name in $$(grep -ho 'WSU_SCRIPTS)/[a-z_0-9]*\.tcl' $(HANDOFF_DIR)/eco/*.tcl | sed 's|.*/||' | sort -u); do \
		test -f $(HANDOFF_DIR)/eco/$$name || { echo "HANDOFF: eco/ lacks $$name, which a round sources"; exit 1; }; \
	done
	cp eco/833/constraints.patch $(HANDOFF_DIR)/eco/833/
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > ../handoff.sha256 && mv ../handoff.sha256 SHA256SUMS
	@echo "HANDOFF: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"

# The ECO rounds' table of the integration notes, from the rounds' logs and the sign-off reports.
.PHONY: eco-rounds
eco-rounds:
	@python3 scripts/eco_rounds.py

# The sign-off runs of this build in one table, for the run records.
.PHONY: signoff-summary
signoff-summary:
	@python3 scripts/signoff_summary.py
