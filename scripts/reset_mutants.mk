# RESET MUTANTS
RESET_MUTANTS_DIR := build/reset_mutants
RESET_MUTANTS_CASES := $(sort $(wildcard tests/cases/reset_mutants/*.patch))
RESET_MUTANTS_DEMO_CASES := $(sort $(wildcard tests/cases/reset_mutants_demo/*.patch))
RESET_MUTANTS_TESTS := core_reset cfg_reset reset_min
RESET_MUTANTS_JOBS := 3

# Three builds run at once, so each one gets a single job.
RESET_MUTANTS_FLAGS := $(filter-out -j 2 -Mdir $(BENCH_DIR)/obj,$(BENCH_FLAGS)) -j 1

reset_mutants_check = python3 -B scripts/reset_mutants/reset_mutants.py --baseline $(BENCH_BINARY) \
  --flags '$(RESET_MUTANTS_FLAGS)' --rtl '$(BENCH_RTL)' --bench '$(BENCH_FILES)' --design design.json \
  --jobs $(RESET_MUTANTS_JOBS) --work $(1) --tests '$(RESET_MUTANTS_TESTS)' $(2)

.PHONY: reset-mutants reset-mutants-demo

# CHECK
reset-mutants:
	@command -v python3 > /dev/null || { echo "RESET_MUTANTS FAIL: python3 not found on PATH"; exit 2; }
	@test -n "$(RESET_MUTANTS_CASES)" || { echo "RESET_MUTANTS FAIL: no patches in tests/cases/reset_mutants"; exit 2; }
	@$(MAKE) -s --no-print-directory $(BENCH_BINARY) || { echo "RESET_MUTANTS FAIL: bench not built"; exit 2; }
	@$(call reset_mutants_check,$(RESET_MUTANTS_DIR),$(RESET_MUTANTS_CASES))

# DEMO
# The demo patch changes a comment only, so it must survive every run, and the check must then fail on it
# and on nothing else.
reset-mutants-demo:
	@test -n "$(RESET_MUTANTS_DEMO_CASES)" || { echo "RESET_MUTANTS DEMO FAIL: no demo patch"; exit 1; }
	@$(MAKE) -s --no-print-directory $(BENCH_BINARY) || { echo "RESET_MUTANTS DEMO FAIL: bench not built"; exit 1; }
	@mkdir -p $(RESET_MUTANTS_DIR)/demo
	@$(call reset_mutants_check,$(RESET_MUTANTS_DIR)/demo,$(RESET_MUTANTS_DEMO_CASES)) \
	  > $(RESET_MUTANTS_DIR)/demo/check.log; \
	status=$$?; \
	cat $(RESET_MUTANTS_DIR)/demo/check.log; \
	names="$(basename $(notdir $(RESET_MUTANTS_DEMO_CASES)))"; \
	summary=$$(tail -n 1 $(RESET_MUTANTS_DIR)/demo/check.log); \
	if [ $$status -ne 1 ]; then \
	  echo "RESET_MUTANTS DEMO FAIL: the check exited with $$status, where 1 was expected"; exit 1; \
	elif [ "$$summary" != "RESET_MUTANTS FAIL 0 of $(words $(RESET_MUTANTS_DEMO_CASES)) caught, survived: $$names" ]; then \
	  echo "RESET_MUTANTS DEMO FAIL: unexpected summary ($$summary)"; exit 1; \
	else \
	  echo "RESET_MUTANTS DEMO PASS: the check failed on $$names as expected"; \
	fi
