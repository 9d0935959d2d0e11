# TOP CELLS
# TOP_CELLS_FLOW names another build's flow folder, such as the main checkout's, whose databases are
# read and never written.
TOP_CELLS_FLOW ?= $(FLOW_BUILD)
TOP_CELLS_WORK := build/top_cells
TOP_CELLS_VARIANT ?= eco
top_cells_results = $(TOP_CELLS_FLOW)/$(1)/results/asap7/$(1)/$(2)
TOP_CELLS_ODB ?= $(call top_cells_results,wsu_top,$(TOP_CELLS_VARIANT))/6_final.odb
TOP_CELLS_NETLIST ?= $(call top_cells_results,wsu_top,base)/1_2_yosys.v
TOP_CELLS_DEMO_CASE := tests/cases/top_cells/spare_buffer.tcl
top_cells_run = TOP_CELLS_ODB=$(TOP_CELLS_ODB) TOP_CELLS_NETLIST=$(TOP_CELLS_NETLIST) TOP_CELLS_CASE=$(1) \
	openroad -exit -no_splash -threads 1 scripts/top_cells.tcl

# TIMING SESSIONS
# The top with the partitions' Liberty views and its SPEF, one corner and one mode a session, two at
# a time. The views are the ones that sign-off reads: the bank's base, the ingress's ECO.
TOP_CELLS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
top_cells_libs = $(sort $(wildcard $(addprefix $(TOP_CELLS_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
	$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(group)_$(vt)_$(1)_nldm_2*)))))
top_cells_views = $(call top_cells_results,wsu_bank,base)/wsu_bank_$(1).lib \
	$(call top_cells_results,wsu_ingress,eco)/wsu_ingress_$(1).lib
TOP_CELLS_SESSIONS := ff:fast:func ff:fast:shift ss:slow:func ss:slow:shift

.PHONY: top-cells top-cells-demo top-cells-timing unused-ports unused-ports-demo

top-cells:
	@mkdir -p $(TOP_CELLS_WORK)
	@$(call top_cells_run,) > $(TOP_CELLS_WORK)/top_cells.log 2>&1; status=$$?; \
	grep -E '^(database|netlist|class|own|apart|master|synthesized|unclassified|TOP_CELLS) ' $(TOP_CELLS_WORK)/top_cells.log; \
	grep -q '^TOP_CELLS PASS' $(TOP_CELLS_WORK)/top_cells.log && [ $$status -eq 0 ] \
	  || { grep -q '^TOP_CELLS FAIL' $(TOP_CELLS_WORK)/top_cells.log || echo "TOP_CELLS FAIL openroad exited with $$status, see $(TOP_CELLS_WORK)/top_cells.log"; exit 1; }

# DEMO
# One buffer more, under a name that no rule knows, and the check must fail on exactly that buffer.
top-cells-demo:
	@mkdir -p $(TOP_CELLS_WORK)
	@$(call top_cells_run,$(TOP_CELLS_DEMO_CASE)) > $(TOP_CELLS_WORK)/demo.log 2>&1; status=$$?; \
	grep -E '^(unclassified|TOP_CELLS) ' $(TOP_CELLS_WORK)/demo.log; \
	if [ $$status -eq 0 ]; then \
	  echo "TOP_CELLS DEMO FAIL: the check passed on a database with an unknown buffer"; exit 1; \
	elif ! grep -q -x 'TOP_CELLS FAIL 1 instances match no class, for example spare_buffer_0 (BUFx2_ASAP7_75t_R)' $(TOP_CELLS_WORK)/demo.log; then \
	  echo "TOP_CELLS DEMO FAIL: the check did not fail on spare_buffer_0 alone"; exit 1; \
	else \
	  echo "TOP_CELLS DEMO PASS: the check failed on spare_buffer_0 as expected"; \
	fi

# Arguments: corner, Liberty corner, view corner, mode.
define top_cells_session
TOP_CELLS_CORNER=$(1) TOP_CELLS_MODE=$(4) TOP_CELLS_ODB=$(TOP_CELLS_ODB) TOP_CELLS_SPEF=$(basename $(TOP_CELLS_ODB)).spef \
	TOP_CELLS_SDC=constraints/wsu_top.sdc TOP_CELLS_LIBS="$(call top_cells_libs,$(2))" TOP_CELLS_VIEWS="$(call top_cells_views,$(3))" \
	TOP_CELLS_FIGURES=$(TOP_CELLS_WORK)/timing_$(1)_$(4).txt \
	timeout 3600 openroad -exit -no_splash -threads 1 scripts/top_cells_timing.tcl > $(TOP_CELLS_WORK)/timing_$(1)_$(4).log 2>&1
endef
TOP_CELLS_FIGURES := $(foreach session,ff_func ff_shift ss_func ss_shift,$(TOP_CELLS_WORK)/timing_$(session).txt)

top-cells-timing:
	@mkdir -p $(TOP_CELLS_WORK) && rm -f $(TOP_CELLS_FIGURES)
	@$(call top_cells_session,ff,FF,fast,func) & $(call top_cells_session,ff,FF,fast,shift) & wait
	@$(call top_cells_session,ss,SS,slow,func) & $(call top_cells_session,ss,SS,slow,shift) & wait
	@for figures in $(TOP_CELLS_FIGURES); do \
	  test -s $$figures || { grep -h 'FAIL\|ERROR' $${figures%.txt}.log; echo "TOP_CELLS_TIMING FAIL no figures in $$figures"; exit 1; }; \
	done
	@awk -f scripts/top_cells_timing.awk $(TOP_CELLS_FIGURES)

# UNUSED PORTS
# The routed top and each partition's own routed database, the ones sign-off reads.
UNUSED_PORTS_ODB ?= $(TOP_CELLS_ODB)
UNUSED_PORTS_PARTITIONS ?= wsu_bank $(call top_cells_results,wsu_bank,base)/6_final.odb \
	wsu_ingress $(call top_cells_results,wsu_ingress,eco)/6_final.odb
# Release 2.0 leaves no partition pin open or tied but each bank's bank_id, which the top ties to the
# bank's own number. Every other pin that the check lists fails it.
UNUSED_PORTS_EXPECT := u_bank0/bank_id u_bank1/bank_id u_bank2/bank_id u_bank3/bank_id
UNUSED_PORTS_DEMO_CASE := tests/cases/unused_ports/missing_bank.txt
UNUSED_PORTS_DEMO_OPEN := tests/cases/unused_ports/open_face.tcl
unused_ports_run = UNUSED_PORTS_ODB=$(UNUSED_PORTS_ODB) UNUSED_PORTS_PARTITIONS="$(1)" UNUSED_PORTS_EXPECT="$(UNUSED_PORTS_EXPECT)" \
	UNUSED_PORTS_CASE=$(2) openroad -exit -no_splash -threads 1 scripts/unused_ports.tcl

unused-ports:
	@mkdir -p $(TOP_CELLS_WORK)
	@$(call unused_ports_run,$(UNUSED_PORTS_PARTITIONS),) > $(TOP_CELLS_WORK)/unused_ports.log 2>&1; status=$$?; \
	grep -E '^(top|partition|port|problem|UNUSED_PORTS) ' $(TOP_CELLS_WORK)/unused_ports.log; \
	grep -q '^UNUSED_PORTS PASS' $(TOP_CELLS_WORK)/unused_ports.log && [ $$status -eq 0 ] \
	  || { grep -q '^UNUSED_PORTS FAIL' $(TOP_CELLS_WORK)/unused_ports.log || echo "UNUSED_PORTS FAIL openroad exited with $$status, see $(TOP_CELLS_WORK)/unused_ports.log"; exit 1; }

# DEMO
# Two bad inputs, and the check must fail on each for exactly its reason: the bank's database path of
# the first case does not exist, and the second case leaves bank 2's sts_face open at the top.
unused-ports-demo:
	@mkdir -p $(TOP_CELLS_WORK)
	@missing=$$(cat $(UNUSED_PORTS_DEMO_CASE)); \
	$(call unused_ports_run,wsu_bank $$missing wsu_ingress $(call top_cells_results,wsu_ingress,eco)/6_final.odb,) \
	  > $(TOP_CELLS_WORK)/unused_ports_demo.log 2>&1; status=$$?; \
	grep -E '^UNUSED_PORTS ' $(TOP_CELLS_WORK)/unused_ports_demo.log; \
	if [ $$status -eq 0 ]; then \
	  echo "UNUSED_PORTS DEMO FAIL: the check passed without the bank's database"; exit 1; \
	elif ! grep -q -x "UNUSED_PORTS FAIL cannot read $$missing" $(TOP_CELLS_WORK)/unused_ports_demo.log; then \
	  echo "UNUSED_PORTS DEMO FAIL: the check did not fail on $$missing"; exit 1; \
	fi
	@$(call unused_ports_run,$(UNUSED_PORTS_PARTITIONS),$(UNUSED_PORTS_DEMO_OPEN)) > $(TOP_CELLS_WORK)/unused_ports_demo_open.log 2>&1; \
	status=$$?; \
	grep -E '^(problem|UNUSED_PORTS) ' $(TOP_CELLS_WORK)/unused_ports_demo_open.log; \
	problems=$$(grep '^problem ' $(TOP_CELLS_WORK)/unused_ports_demo_open.log); \
	if [ $$status -eq 0 ]; then \
	  echo "UNUSED_PORTS DEMO FAIL: the check passed with bank 2's sts_face open"; exit 1; \
	elif [ "$$problems" != "problem u_bank2/sts_face output open is not an expected entry" ]; then \
	  echo "UNUSED_PORTS DEMO FAIL: the check did not fail on u_bank2/sts_face alone"; exit 1; \
	fi
	@echo "UNUSED_PORTS DEMO PASS: the check failed on the missing database and on the open sts_face, as expected"
