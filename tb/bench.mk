# TOP-LEVEL BENCH
BENCH_DIR := build/tb
BENCH_PACKAGES := rtl/wsu_pkg.sv $(filter-out rtl/wsu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := tb/wsu_tb_model.sv tb/wsu_tb_axil.sv tb/wsu_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vwsu_tb
BENCH_PERIOD_NS := 1.25

# one run per entry, test:seed
BENCH_RUNS := stress:1 backpressure:2 collide:3 rounds:4 core_reset:5 cfg_reset:6 reset_min:7 registers:8 dense:9 \
  faces:10 long_window:11 workload:12

# PENDING RUNS
# Runs that fail on the RTL as it stands stay out of BENCH_RUNS and design.json until it is fixed.
PENDING_RUNS :=

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module wsu_tb -Mdir $(BENCH_DIR)/obj -o Vwsu_tb

.PHONY: sim sim-one sim-build sim-pending

sim-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@verilator $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -40; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# The verdict is the last line that is not part of the simulator's closing report.
define bench_run
name=$${run%%:*}; seed=$${run##*:}; \
start=$$(date +%s.%N); \
$(abspath $(BENCH_BINARY)) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
end=$$(date +%s.%N); \
verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^$$' | tail -n 1); \
seconds=$$(echo "$$end - $$start" | bc); \
total=$$(echo "$$total + $$seconds" | bc); \
printf '%-14s seed %-3s %6.2f s  %s\n' $$name $$seed $$seconds "$$verdict"; \
case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1)); grep -m 8 'BENCH FAIL' $(BENCH_DIR)/$$name.log | sed 's/^/    /';; esac
endef

sim: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do $(bench_run); done; \
	printf 'all runs %.2f s, %d failed\n' $$total $$failed; \
	[ -z "$(PENDING_RUNS)" ] || echo "not run, pending: $(PENDING_RUNS) (make sim-pending)"; \
	[ $$failed -eq 0 ]

# A pending run that passes is reported, so that it can go back into BENCH_RUNS.
sim-pending: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(PENDING_RUNS); do $(bench_run); done; \
	printf '%d of %d pending runs still fail\n' $$failed $(words $(PENDING_RUNS)); \
	[ $$failed -eq $(words $(PENDING_RUNS)) ] || echo "a pending run passes now, move it to BENCH_RUNS"

sim-one: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(filter $(TEST):%,$(BENCH_RUNS)); do $(bench_run); done; \
	[ $$failed -eq 0 ]
