# TOOLS AND LIMITS

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_LONG_TIME_LIMIT ?= 3600

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model
MODEL_BUILD := $(MODEL_ROOT)/build/model

# CONFIGURATIONS

# Each configuration names a model and the constants it sets. MODEL_CONFIGS is
# the protocol as the specification states it now. MODEL_FAULT_CONFIGS is the
# protocol as first written, whose counterexamples C1 to C3 must still show.
MODEL_CONFIGS := \
  messages_round \
  messages_crossing_fixed \
  messages_three_roots_fixed \
  messages_face_pair \
  messages_face_boundary_root \
  messages_peel_crossing \
  messages_face_two_releases \
  pipeline_fixed \
  pipeline_peel

MODEL_FAULT_CONFIGS := \
  messages_crossing \
  messages_three_roots \
  pipeline

messages_round := wsu_messages SCENARIO=0
messages_crossing := wsu_messages SCENARIO=1
messages_crossing_fixed := wsu_messages SCENARIO=1 FIX_CHILD_ORDER=true FIX_CHILD_CHARGE=true
messages_three_roots := wsu_messages SCENARIO=2
messages_three_roots_fixed := wsu_messages SCENARIO=2 FIX_CHILD_ORDER=true FIX_CHILD_CHARGE=true
messages_face_pair := wsu_messages SCENARIO=4
messages_face_boundary_root := wsu_messages SCENARIO=5
messages_peel_crossing := wsu_messages SCENARIO=6
messages_face_two_releases := wsu_messages SCENARIO=7
pipeline := wsu_pipeline PASS=0
pipeline_fixed := wsu_pipeline FIX_BUFFER_FULL=true
pipeline_peel := wsu_pipeline FIX_BUFFER_FULL=true PASS=2

# longer than the limit, run by hand
MODEL_LONG_CONFIGS := messages_full_overlap_fixed
messages_full_overlap_fixed := wsu_messages SCENARIO=3 FIX_CHILD_ORDER=true FIX_CHILD_CHARGE=true

# RUNS

model_comma := ,
model_empty :=
model_space := $(model_empty) $(model_empty)
model_spec = '$(1)|$(firstword $($(1)))|$(subst $(model_space),$(model_comma),$(wordlist 2,99,$($(1))))'

# Every configuration runs, one after the other, and the summary fails when
# any of them found an error or ran out of time.
define model_check
mkdir -p $(MODEL_BUILD); \
summary=$(MODEL_BUILD)/$(2).txt; \
printf '%-30s %-12s %12s %12s %10s\n' configuration result states rules seconds > $$summary; \
failed=0; \
for spec in $(foreach c,$(1),$(call model_spec,$(c))); do \
  name=$${spec%%|*}; rest=$${spec#*|}; model=$${rest%%|*}; settings=$${rest#*|}; \
  out=$(MODEL_BUILD)/$$name; \
  cp $(MODEL_SOURCE)/$$model.m $$out.m; \
  for setting in $$(echo $$settings | tr , ' '); do \
    constant=$${setting%%=*}; value=$${setting#*=}; \
    if ! grep -q "^  $$constant: " $$out.m; then \
      echo "$$name: no constant $$constant in $$model.m"; exit 1; \
    fi; \
    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$out.m; \
  done; \
  $(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --quiet $$out.m --output $$out.c || exit 1; \
  $(MODEL_CC) $(MODEL_CFLAGS) $$out.c -o $$out -lpthread 2> $$out.cc.log || exit 1; \
  start=$$(date +%s.%N); \
  timeout $(3) $$out > $$out.log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$out.log | tail -n 1); \
  rules=$$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' $$out.log | tail -n 1); \
  case $$status in \
    0) result=pass ;; \
    124) result=timeout; failed=1 ;; \
    *) result=fail; failed=1 ;; \
  esac; \
  printf '%-30s %-12s %12s %12s %10.1f\n' $$name $$result "$${states:-?}" "$${rules:-?}" $$seconds >> $$summary; \
  if [ $$result = fail ]; then \
    grep -m 1 -A 2 'error trace for the error' $$out.log | tail -n 1 \
      | sed -E "s|^[[:space:]]*||; s|^Assertion failed: .*[0-9]+: |assertion |; s|^|  |" >> $$summary; \
  fi; \
done; \
cat $$summary; \
exit $$failed
endef

.PHONY: model model-long model-faults

model:
	@$(call model_check,$(MODEL_CONFIGS),summary,$(MODEL_TIME_LIMIT))

model-long:
	@$(call model_check,$(MODEL_LONG_CONFIGS),summary_long,$(MODEL_LONG_TIME_LIMIT))

# Passes when every fault configuration stops at an error.
model-faults:
	@( $(call model_check,$(MODEL_FAULT_CONFIGS),summary_faults,$(MODEL_TIME_LIMIT)) ) || true
	@test $$(grep -c ' fail ' $(MODEL_BUILD)/summary_faults.txt) -eq $(words $(MODEL_FAULT_CONFIGS))
