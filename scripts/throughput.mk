# THROUGHPUT
# Every window of the design-density case sets through the bench's replay run, against the window budget of
# 2,500 cycles and against the bench's workload run, which plays the slowest of them. The directed cases come
# first, each against the rounds and exit that the reference model gives in its file: flagged detectors at both
# ends of the cut (0 rounds) and a lone one in the last round, which reaches the open upper face (2 rounds).
THROUGHPUT_DIR := build/throughput
THROUGHPUT_CASES := tests/cases/throughput
THROUGHPUT_SETS ?= ends=$(THROUGHPUT_CASES)/ends.hex far=$(THROUGHPUT_CASES)/far.hex
THROUGHPUT_SLOWEST := $(THROUGHPUT_CASES)/slowest.hex
THROUGHPUT_DIRECTED ?= $(THROUGHPUT_CASES)/case_cut_ends.hex $(THROUGHPUT_CASES)/case_time_face.hex
THROUGHPUT_JOBS ?= 4
THROUGHPUT_CHUNKS ?= 4
THROUGHPUT_DEMO_DIR := $(THROUGHPUT_DIR)/demo
THROUGHPUT_DEMO_CASES := tests/cases/throughput_demo
THROUGHPUT_DEMO_SETS := demo=$(THROUGHPUT_DEMO_CASES)/demo.hex
THROUGHPUT_DEMO_SLOWEST := $(THROUGHPUT_DEMO_CASES)/slowest.hex
THROUGHPUT_DEMO_DIRECTED := $(THROUGHPUT_DEMO_CASES)/case_stale_face.hex

throughput_check = python3 -B scripts/throughput.py check --binary $(BENCH_BINARY) --jobs $(THROUGHPUT_JOBS) \
  --chunks $(THROUGHPUT_CHUNKS)

.PHONY: throughput throughput-select throughput-demo throughput-demo-select

# CHECK
throughput:
	@command -v python3 > /dev/null || { echo "THROUGHPUT FAIL: python3 not found on PATH"; exit 2; }
	@$(MAKE) -s --no-print-directory $(BENCH_BINARY) || { echo "THROUGHPUT FAIL: bench not built"; exit 2; }
	@mkdir -p $(THROUGHPUT_DIR)
	@python3 -B scripts/throughput.py cases --binary $(BENCH_BINARY) --work $(THROUGHPUT_DIR)/cases $(THROUGHPUT_DIRECTED)
	@$(throughput_check) --work $(THROUGHPUT_DIR) --sets $(THROUGHPUT_SETS) --slowest $(THROUGHPUT_SLOWEST)

# The workload run's windows, from the last measurement of make throughput.
throughput-select:
	@python3 -B scripts/throughput.py select --work $(THROUGHPUT_DIR) --sets $(THROUGHPUT_SETS) \
	  --out $(THROUGHPUT_SLOWEST) --command 'make throughput-select'

# DEMO
# A directed case whose stated result is the reference model's before the time faces, on which the case check
# must fail. Then a set of four windows of which two, drawn at the design density by the reference model's
# generator, take tens of thousands of cycles. Its own slowest file stands in for the workload's, so that the
# check must fail on those two windows over 2,500 cycles and on nothing else.
throughput-demo:
	@$(MAKE) -s --no-print-directory $(BENCH_BINARY) || { echo "THROUGHPUT DEMO FAIL: bench not built"; exit 1; }
	@mkdir -p $(THROUGHPUT_DEMO_DIR)
	@python3 -B scripts/throughput.py cases --binary $(BENCH_BINARY) --work $(THROUGHPUT_DEMO_DIR)/cases \
	  $(THROUGHPUT_DEMO_DIRECTED) > $(THROUGHPUT_DEMO_DIR)/cases.log; \
	status=$$?; \
	cat $(THROUGHPUT_DEMO_DIR)/cases.log; \
	if [ $$status -ne 1 ]; then \
	  echo "THROUGHPUT DEMO FAIL: the case check exited with $$status, where 1 was expected"; exit 1; \
	elif ! grep -q -E '^FAIL case_stale_face: [0-9]+ cycles, [0-9]+ rounds, exit resolved; reference model 64 rounds, exit limit$$' \
	  $(THROUGHPUT_DEMO_DIR)/cases.log; then \
	  echo "THROUGHPUT DEMO FAIL: the case check did not fail on the stale reference result"; exit 1; \
	fi
	@$(throughput_check) --work $(THROUGHPUT_DEMO_DIR) --sets $(THROUGHPUT_DEMO_SETS) \
	  --slowest $(THROUGHPUT_DEMO_SLOWEST) > $(THROUGHPUT_DEMO_DIR)/check.log; \
	status=$$?; \
	cat $(THROUGHPUT_DEMO_DIR)/check.log; \
	over=$$(grep -E '^FAIL demo [0-9]+ [0-9]+ cycles, over 2500$$' $(THROUGHPUT_DEMO_DIR)/check.log | cut -d' ' -f3 | sort -n | tr '\n' ' '); \
	others=$$(grep -E '^FAIL ' $(THROUGHPUT_DEMO_DIR)/check.log | grep -v -E '^FAIL demo [0-9]+ [0-9]+ cycles, over 2500$$' | head -n 1); \
	if [ $$status -ne 1 ]; then \
	  echo "THROUGHPUT DEMO FAIL: the check exited with $$status, where 1 was expected"; exit 1; \
	elif [ "$$over" != "1 3 " ]; then \
	  echo "THROUGHPUT DEMO FAIL: windows over 2,500 cycles were '$$over', not windows 1 and 3"; exit 1; \
	elif [ -n "$$others" ]; then \
	  echo "THROUGHPUT DEMO FAIL: the check failed on something else ($$others)"; exit 1; \
	else \
	  echo "THROUGHPUT DEMO PASS: the check failed on demo windows 1 and 3 over 2,500 cycles, as expected"; \
	fi

# The demo's slowest file, from a measurement of the demo set by the check (written once and committed).
throughput-demo-select:
	@python3 -B scripts/throughput.py select --work $(THROUGHPUT_DEMO_DIR) --sets $(THROUGHPUT_DEMO_SETS) \
	  --out $(THROUGHPUT_DEMO_SLOWEST) --command 'make throughput-demo-select'
