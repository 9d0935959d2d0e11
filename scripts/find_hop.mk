# FIND HOP
FIND_HOP_DIR := build/find_hop
FIND_HOP_RUNS := stress:1 collide:3 dense:9
FIND_HOP_PROBE := scripts/find_hop/find_hop_probe.sv scripts/find_hop/find_hop_bind.sv
FIND_HOP_FLAGS := $(filter-out -Mdir $(BENCH_DIR)/obj,$(BENCH_FLAGS))
FIND_HOP_BINARY := $(FIND_HOP_DIR)/obj/Vwsu_tb
FIND_HOP_DEMO_DIR := $(FIND_HOP_DIR)/demo
FIND_HOP_DEMO_CASE := tests/cases/find_hop/request_port_stage.patch
FIND_HOP_DEMO_RTL := $(patsubst rtl/%,$(FIND_HOP_DEMO_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: find-hop find-hop-demo

# BENCH WITH PROBE
# The bench is built from its own file lists with the probe bound into the top (arguments folder, RTL files,
# further prerequisites).
define find_hop_binary
$(1)/obj/Vwsu_tb: $(FIND_HOP_PROBE) $(BENCH_FILES) tb/bench.mk scripts/find_hop.mk $(3)
	@mkdir -p $(1)
	@verilator $(FIND_HOP_FLAGS) -Mdir $(1)/obj $(2) $(FIND_HOP_PROBE) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' $(1)/build.log | head -20; echo "build failed, see $(1)/build.log"; exit 1; }
endef
$(eval $(call find_hop_binary,$(FIND_HOP_DIR),$(BENCH_RTL),$(BENCH_RTL)))
$(eval $(call find_hop_binary,$(FIND_HOP_DEMO_DIR),$(FIND_HOP_DEMO_RTL),$(FIND_HOP_DEMO_DIR)/rtl.patched))

# PATCHED RTL
$(FIND_HOP_DEMO_DIR)/rtl.patched: $(filter rtl/%,$(BENCH_RTL)) $(FIND_HOP_DEMO_CASE)
	@rm -rf $(FIND_HOP_DEMO_DIR)/rtl $@
	@mkdir -p $(FIND_HOP_DEMO_DIR)
	@cp -r rtl $(FIND_HOP_DEMO_DIR)/rtl
	@patch -s -p1 -d $(FIND_HOP_DEMO_DIR) < $(FIND_HOP_DEMO_CASE)
	@touch $@

# CHECK
find-hop:
	@for tool in verilator python3; do \
	  command -v $$tool > /dev/null || { echo "FIND_HOP FAIL: $$tool not found on PATH"; exit 2; }; \
	done
	@$(MAKE) -s --no-print-directory $(FIND_HOP_BINARY) || { echo "FIND_HOP FAIL: bench with probe not built"; exit 2; }
	@python3 scripts/find_hop/find_hop.py --binary $(FIND_HOP_BINARY) --work $(FIND_HOP_DIR)/runs $(FIND_HOP_RUNS)

# DEMO
# The bench is built again from a copy of the RTL with one more register stage in each bank's request
# input, and the check must then fail on a fastest hop of 7 cycles and on nothing else.
find-hop-demo:
	@$(MAKE) -s --no-print-directory $(FIND_HOP_DEMO_DIR)/obj/Vwsu_tb \
	  || { echo "FIND_HOP DEMO FAIL: patched bench not built"; exit 1; }
	@python3 scripts/find_hop/find_hop.py --binary $(FIND_HOP_DEMO_DIR)/obj/Vwsu_tb --work $(FIND_HOP_DEMO_DIR)/runs \
	  $(FIND_HOP_RUNS) > $(FIND_HOP_DEMO_DIR)/check.log; \
	status=$$?; \
	cat $(FIND_HOP_DEMO_DIR)/check.log; \
	others=$$(grep -E '^FAIL ' $(FIND_HOP_DEMO_DIR)/check.log | grep -v -E '^FAIL pair [0-3] -> [0-3] fastest hop 7 cycles, above 6$$' | head -n 1); \
	if [ $$status -ne 1 ]; then \
	  echo "FIND_HOP DEMO FAIL: the check exited with $$status, where 1 was expected"; exit 1; \
	elif ! grep -q -x 'FIGURE find_hop_cycles_max_fastest 7' $(FIND_HOP_DEMO_DIR)/check.log; then \
	  echo "FIND_HOP DEMO FAIL: no fastest hop of 7 cycles was reported"; exit 1; \
	elif [ -n "$$others" ]; then \
	  echo "FIND_HOP DEMO FAIL: the check failed on something else ($$others)"; exit 1; \
	else \
	  echo "FIND_HOP DEMO PASS: the check failed on the 7-cycle hop as expected"; \
	fi

# ROUTED BANKS
# The same measurement on the top-level bench with the four banks from the routed bank netlist and the rest
# of the design from RTL.
FIND_HOP_NETLIST ?= build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.v
FIND_HOP_NETLIST_DIR := build/find_hop_netlist
FIND_HOP_NETLIST_BINARY := $(FIND_HOP_NETLIST_DIR)/obj/Vwsu_tb
FIND_HOP_NETLIST_DEMO_DIR := $(FIND_HOP_NETLIST_DIR)/demo
FIND_HOP_NETLIST_DEMO_CASE := tests/cases/find_hop/request_port_stage_netlist.sed
FIND_HOP_NETLIST_PROBE := scripts/find_hop/find_hop_probe.sv scripts/find_hop/find_hop_netlist_tap.sv \
  scripts/find_hop/find_hop_netlist_bind.sv
FIND_HOP_BANK_RTL := rtl/wsu_bank.sv $(filter-out rtl/wsu_bank_pkg.sv,$(wildcard rtl/wsu_bank_*.sv))
FIND_HOP_NETLIST_RTL := $(filter-out $(FIND_HOP_BANK_RTL),$(BENCH_RTL))
FIND_HOP_NETLIST_FLAGS := $(FIND_HOP_FLAGS) -Wno-SPECIFYIGN
FIND_HOP_CELL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
FIND_HOP_CELL_FILES := $(patsubst %,$(FIND_HOP_CELL_DIR)/asap7sc7p5t_%_RVT_TT_201020.v,AO OA SIMPLE INVBUF)
FIND_HOP_CELL_FILES += scripts/find_hop/asap7_scan_flops.sv
FIND_HOP_CELLS := $(FIND_HOP_NETLIST_DIR)/asap7_cells.v

.PHONY: find-hop-netlist find-hop-netlist-demo

# CELL MODELS
# The kit's models exist for the regular threshold voltage only, and the netlist also places low and
# super-low threshold cells, so every model is copied under each flavor's name.
$(FIND_HOP_CELLS): $(FIND_HOP_CELL_FILES)
	@mkdir -p $(@D)
	@for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^ || exit 1; done > $@.new
	@mv $@.new $@

# BENCH WITH PROBE
# arguments folder, bank netlist
define find_hop_netlist_binary
$(1)/obj/Vwsu_tb: $(2) $(FIND_HOP_CELLS) $(FIND_HOP_NETLIST_RTL) $(FIND_HOP_NETLIST_PROBE) $(BENCH_FILES) \
  tb/bench.mk scripts/find_hop.mk
	@mkdir -p $(1)
	@verilator $(FIND_HOP_NETLIST_FLAGS) -Mdir $(1)/obj $(FIND_HOP_NETLIST_RTL) $(2) $(FIND_HOP_CELLS) \
	  $(FIND_HOP_NETLIST_PROBE) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' $(1)/build.log | head -20; echo "build failed, see $(1)/build.log"; exit 1; }
endef
$(eval $(call find_hop_netlist_binary,$(FIND_HOP_NETLIST_DIR),$(FIND_HOP_NETLIST)))
$(eval $(call find_hop_netlist_binary,$(FIND_HOP_NETLIST_DEMO_DIR),$(FIND_HOP_NETLIST_DEMO_DIR)/wsu_bank.v))

# PATCHED NETLIST
# Every use of the request input is moved behind one register, and no use may be left over.
$(FIND_HOP_NETLIST_DEMO_DIR)/wsu_bank.v: $(FIND_HOP_NETLIST) $(FIND_HOP_NETLIST_DEMO_CASE)
	@mkdir -p $(@D)
	@sed -f $(FIND_HOP_NETLIST_DEMO_CASE) $(FIND_HOP_NETLIST) > $@.new
	@if grep -q -E '\((req_i_valid|req_i_data\[[0-9]+\])\)' $@.new; then \
	  echo "a use of the request input is left in $@.new"; exit 1; \
	fi
	@grep -q -E '\(req_i_data_q\[[0-9]+\]\)' $@.new && grep -q 'req_i_valid_q <= req_i_valid;' $@.new \
	  || { echo "no register stage in $@.new"; exit 1; }
	@mv $@.new $@

# CHECK
find-hop-netlist:
	@for tool in verilator python3; do \
	  command -v $$tool > /dev/null || { echo "FIND_HOP FAIL: $$tool not found on PATH"; exit 2; }; \
	done
	@test -f $(FIND_HOP_NETLIST) || { echo "FIND_HOP FAIL: no bank netlist $(FIND_HOP_NETLIST)"; exit 2; }
	@$(MAKE) -s --no-print-directory $(FIND_HOP_NETLIST_BINARY) \
	  || { echo "FIND_HOP FAIL: bench with routed banks and probe not built"; exit 2; }
	@python3 scripts/find_hop/find_hop.py --binary $(FIND_HOP_NETLIST_BINARY) \
	  --work $(FIND_HOP_NETLIST_DIR)/runs $(FIND_HOP_RUNS)

# DEMO
# The routed banks get one more register stage in their request input, as in the RTL demo, and the check
# must then fail on a fastest hop of 7 cycles and on nothing else.
find-hop-netlist-demo:
	@$(MAKE) -s --no-print-directory $(FIND_HOP_NETLIST_DEMO_DIR)/obj/Vwsu_tb \
	  || { echo "FIND_HOP DEMO FAIL: bench with patched banks not built"; exit 1; }
	@python3 scripts/find_hop/find_hop.py --binary $(FIND_HOP_NETLIST_DEMO_DIR)/obj/Vwsu_tb \
	  --work $(FIND_HOP_NETLIST_DEMO_DIR)/runs $(FIND_HOP_RUNS) > $(FIND_HOP_NETLIST_DEMO_DIR)/check.log; \
	status=$$?; \
	cat $(FIND_HOP_NETLIST_DEMO_DIR)/check.log; \
	others=$$(grep -E '^FAIL ' $(FIND_HOP_NETLIST_DEMO_DIR)/check.log \
	  | grep -v -E '^FAIL pair [0-3] -> [0-3] fastest hop 7 cycles, above 6$$' | head -n 1); \
	if [ $$status -ne 1 ]; then \
	  echo "FIND_HOP DEMO FAIL: the check exited with $$status, where 1 was expected"; exit 1; \
	elif ! grep -q -x 'FIGURE find_hop_cycles_max_fastest 7' $(FIND_HOP_NETLIST_DEMO_DIR)/check.log; then \
	  echo "FIND_HOP DEMO FAIL: no fastest hop of 7 cycles was reported"; exit 1; \
	elif [ -n "$$others" ]; then \
	  echo "FIND_HOP DEMO FAIL: the check failed on something else ($$others)"; exit 1; \
	else \
	  echo "FIND_HOP DEMO PASS: the check failed on the 7-cycle hop as expected"; \
	fi
