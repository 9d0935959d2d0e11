# SCAN SHIFT
SCAN_SHIFT_LEVELS := wsu_bank wsu_ingress wsu_top
# SCAN_SHIFT_VARIANT names a flow variant whose final databases are shifted instead, such as eco833.
SCAN_SHIFT_VARIANT ?=
SCAN_SHIFT_WORK := build/scan$(if $(SCAN_SHIFT_VARIANT),-$(SCAN_SHIFT_VARIANT))
SCAN_SHIFT_SCRIPTS := scripts/scan_shift
SCAN_SHIFT_PYTHON ?= python3 -B
SCAN_SHIFT_KIT ?= /opt/orfs/flow/platforms/asap7
SCAN_SHIFT_LIBERTY := $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(SCAN_SHIFT_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_SHIFT_MODELS := $(addprefix tb/models/,fakeram7_256x32.sv fakeram_256x64.sv fakeram_256x128.sv)
SCAN_SHIFT_CELLS := $(SCAN_SHIFT_WORK)/cells/cells.json

# A level's database is its final one once routed (the ECO variant at the top) and 3_place before,
# unless SCAN_SHIFT_STAGE names another.
scan_shift_variant_results = build/flow/$(1)/results/asap7/$(1)/$(SCAN_SHIFT_VARIANT)
scan_shift_results = $(if $(SCAN_SHIFT_VARIANT),$(call scan_shift_variant_results,$(1)),$(call scan_shift_base_results,$(1)))
scan_shift_base_results = $(if $(wildcard $(call flow_final_results,$(1))/6_final.odb),$(call flow_final_results,$(1)),build/flow/$(1)/results/asap7/$(1)/base)
scan_shift_stage = $(or $(SCAN_SHIFT_STAGE),$(if $(SCAN_SHIFT_VARIANT)$(wildcard $(call scan_shift_results,$(1))/6_final.odb),6_final,3_place))
scan_shift_database = $(call scan_shift_results,$(1))/$(call scan_shift_stage,$(1)).odb
scan_shift_parts_wsu_bank = wsu_bank
scan_shift_parts_wsu_ingress = wsu_ingress
scan_shift_parts_wsu_top = wsu_top wsu_bank wsu_ingress

# CHAIN LAYOUT
# Chain indices with the partition and clock port of their flops, as the scan port list numbers them.
scan_shift_chains_wsu_bank = 0-2:top:clk
scan_shift_chains_wsu_ingress = 0-2:top:clk
scan_shift_chains_wsu_top = 0-2:u_bank0:clk 3-5:u_bank1:clk 6-8:u_bank2:clk 9-11:u_bank3:clk \
	12-14:u_ingress:clk 15-17:top:clk 18:top:cfg_clk

.PHONY: scan-shift scan-shift-eco833 scan-shift-demo $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

# CELL MODELS
$(SCAN_SHIFT_CELLS): $(SCAN_SHIFT_SCRIPTS)/liberty_cells.py
	@mkdir -p $(dir $@)
	@test -n "$(SCAN_SHIFT_LIBERTY)" || { echo "FAIL: no Liberty files under $(SCAN_SHIFT_KIT)"; echo "SCAN_SHIFT FAIL"; exit 1; }
	@echo "scan shift: cell models from $(words $(SCAN_SHIFT_LIBERTY)) Liberty files"
	@$(SCAN_SHIFT_PYTHON) $< --verilog $(dir $@)cells.v --table $@.new $(SCAN_SHIFT_LIBERTY) \
		|| { echo "SCAN_SHIFT FAIL"; exit 1; }
	@mv $@.new $@

# NETLISTS
# PART's database is written as Verilog into LEVEL's folder (arguments LEVEL, PART).
define scan_shift_write
	@mkdir -p $(SCAN_SHIFT_WORK)/$(1) && rm -f $(SCAN_SHIFT_WORK)/$(1)/$(2).v
	@test -f $(call scan_shift_database,$(2)) || { echo "FAIL $(1): $(call scan_shift_database,$(2)) does not exist"; \
		echo "SCAN_SHIFT FAIL $(1)"; exit 1; }
	@echo "$(1): $(2) from $(call scan_shift_database,$(2))"
	@SCAN_SHIFT_DATABASE=$(call scan_shift_database,$(2)) SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_WORK)/$(1)/$(2).v \
		openroad -exit -no_init -threads 1 $(SCAN_SHIFT_SCRIPTS)/write_netlist.tcl > $(SCAN_SHIFT_WORK)/$(1)/write_$(2).log 2>&1 \
		&& ! grep -q '^\[ERROR' $(SCAN_SHIFT_WORK)/$(1)/write_$(2).log \
		|| { echo "FAIL $(1): openroad could not write $(2), see $(SCAN_SHIFT_WORK)/$(1)/write_$(2).log"; \
		echo "SCAN_SHIFT FAIL $(1)"; exit 1; }

endef

scan_shift_check = $(SCAN_SHIFT_PYTHON) $(SCAN_SHIFT_SCRIPTS)/scan_shift.py --cells $(SCAN_SHIFT_CELLS) \
	--cell-models $(SCAN_SHIFT_WORK)/cells/cells.v $(addprefix --model ,$(SCAN_SHIFT_MODELS))

# LEVELS
$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%: $(SCAN_SHIFT_CELLS)
	$(foreach part,$(scan_shift_parts_$*),$(call scan_shift_write,$*,$(part)))
	@$(scan_shift_check) --level $* --top $* --work $(SCAN_SHIFT_WORK)/$* --chains "$(scan_shift_chains_$*)" \
		$(foreach part,$(scan_shift_parts_$*),--netlist $(SCAN_SHIFT_WORK)/$*/$(part).v)

# Every level is run, so one failure does not hide another.
scan-shift: $(SCAN_SHIFT_CELLS)
	@failed=""; \
	for level in $(SCAN_SHIFT_LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "SCAN_SHIFT FAIL:$$failed"; exit 1; fi; \
	echo "SCAN_SHIFT PASS: $(SCAN_SHIFT_LEVELS)"

scan-shift-eco833:
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_VARIANT=eco833

# DEMONSTRATION
scan-shift-demo: $(SCAN_SHIFT_CELLS)
	$(call scan_shift_write,demo,wsu_bank)
	@$(SCAN_SHIFT_PYTHON) $(SCAN_SHIFT_SCRIPTS)/demo.py --work $(SCAN_SHIFT_WORK)/demo \
		--netlist $(SCAN_SHIFT_WORK)/demo/wsu_bank.v --chains "$(scan_shift_chains_wsu_bank)" --cases tests/cases/scan_shift \
		-- $(scan_shift_check)
