# XCHECK
XCHECK_DIR := build/xcheck
XCHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
XCHECK_LIBERTY := $(sort $(wildcard $(XCHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
XCHECK_CELLS := $(XCHECK_DIR)/asap7_cells.v
XCHECK_DEMO_CASE := tests/cases/xcheck/bvalid_without_reset.txt

# The top is synthesized with its partitions as black boxes, so their own netlists are read beside it.
xcheck_netlist = build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v
XCHECK_NETLISTS := $(call xcheck_netlist,wsu_top) $(call xcheck_netlist,wsu_bank) $(call xcheck_netlist,wsu_ingress)

.PHONY: xcheck xcheck-demo

# CELL MODELS
$(XCHECK_CELLS): scripts/xcheck/liberty_models.py $(XCHECK_LIBERTY)
	@mkdir -p $(XCHECK_DIR)
	@test -n "$(XCHECK_LIBERTY)" || { echo "XCHECK FAIL: no Liberty files in $(XCHECK_PLATFORM)/lib/NLDM"; exit 2; }
	@python3 scripts/xcheck/liberty_models.py --output $@.new $(XCHECK_LIBERTY) > $(XCHECK_DIR)/cells.log \
	  || { cat $(XCHECK_DIR)/cells.log; echo "XCHECK FAIL: cell models not written"; exit 2; }
	@head -n 1 $(XCHECK_DIR)/cells.log
	@mv $@.new $@

# CHECK
xcheck: $(XCHECK_CELLS)
	@bash scripts/xcheck/run_xcheck.sh $(XCHECK_DIR)/run $(XCHECK_CELLS) $(XCHECK_NETLISTS)

# DEMO
# The top's netlist is copied with one register's reset input tied inactive, and the check must then fail on
# exactly the output that the case names.
xcheck-demo: $(XCHECK_CELLS)
	@mkdir -p $(XCHECK_DIR)/demo
	@python3 scripts/xcheck/drop_reset.py --case $(XCHECK_DEMO_CASE) --netlist $(call xcheck_netlist,wsu_top) \
	  --output $(XCHECK_DIR)/demo/wsu_top.v || { echo "XCHECK DEMO FAIL: faulty netlist not written"; exit 1; }
	@expected=$$(awk '$$1 == "output" { print $$2 }' $(XCHECK_DEMO_CASE)); \
	bash scripts/xcheck/run_xcheck.sh $(XCHECK_DIR)/demo/run $(XCHECK_CELLS) $(XCHECK_DIR)/demo/wsu_top.v \
	  $(call xcheck_netlist,wsu_bank) $(call xcheck_netlist,wsu_ingress) > $(XCHECK_DIR)/demo/check.log; \
	status=$$?; \
	cat $(XCHECK_DIR)/demo/check.log; \
	others=$$(grep -E '^XCHECK UNKNOWN ' $(XCHECK_DIR)/demo/check.log | grep -v -E "^XCHECK UNKNOWN $$expected " | head -n 1); \
	if [ $$status -ne 1 ]; then \
	  echo "XCHECK DEMO FAIL: the check exited with $$status, where 1 was expected"; exit 1; \
	elif ! grep -q -E "^XCHECK UNKNOWN $$expected = " $(XCHECK_DIR)/demo/check.log; then \
	  echo "XCHECK DEMO FAIL: $$expected was not reported unknown"; exit 1; \
	elif [ -n "$$others" ]; then \
	  echo "XCHECK DEMO FAIL: another output was reported ($$others)"; exit 1; \
	else \
	  echo "XCHECK DEMO PASS: the check failed on $$expected as expected"; \
	fi
