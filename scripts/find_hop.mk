# FIND HOP
FIND_HOP_DIR := build/find_hop
FIND_HOP_RUNS := workload:1 collide:3 dense:9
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
