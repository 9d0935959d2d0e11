# FIND HOP
FIND_HOP_DIR := build/find_hop
FIND_HOP_RUNS := workload:1 collide:3 dense:9
FIND_HOP_PROBE := scripts/find_hop/find_hop_probe.sv scripts/find_hop/find_hop_bind.sv
FIND_HOP_FLAGS := $(filter-out -Mdir $(BENCH_DIR)/obj,$(BENCH_FLAGS))
FIND_HOP_BINARY := $(FIND_HOP_DIR)/obj/Vwsu_tb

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

# CHECK
find-hop:
	@for tool in verilator python3; do \
	  command -v $$tool > /dev/null || { echo "FIND_HOP FAIL: $$tool not found on PATH"; exit 2; }; \
	done
	@$(MAKE) -s --no-print-directory $(FIND_HOP_BINARY) || { echo "FIND_HOP FAIL: bench with probe not built"; exit 2; }
	@python3 scripts/find_hop/find_hop.py --binary $(FIND_HOP_BINARY) --work $(FIND_HOP_DIR)/runs $(FIND_HOP_RUNS)
