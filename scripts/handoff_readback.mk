# HAND-OFF READ-BACK
HANDOFF_READBACK_WORK := build/handoff_readback
HANDOFF_READBACK_CASES := tests/cases/handoff_readback
HANDOFF_READBACK_JOBS := 2
HANDOFF_READBACK_TIMEOUT := 1800

# The platform's Liberty, cell LEFs and SRAM views are taken from the partitions' configurations,
# as the flow reads them. The top's would add the partitions' views from the build folder.
handoff_readback = python3 scripts/handoff_readback/readback.py --flow-home $(FLOW_HOME) \
	--jobs $(HANDOFF_READBACK_JOBS) --timeout $(HANDOFF_READBACK_TIMEOUT) \
	--lib-config flow/wsu_bank/config.mk --lib-config flow/wsu_ingress/config.mk

.PHONY: handoff-readback handoff-readback-demo

handoff-readback:
	$(handoff_readback) --handoff $(HANDOFF_DIR) --work $(HANDOFF_READBACK_WORK)

# DEMO
# A copy of the bank's folder with its slow view cut short, a tenth of its nets left without
# parasitics and one scan pin of its abstract renamed. Its SHA256SUMS is written anew, so that the
# check must find the three faults by reading.
HANDOFF_READBACK_DEMO := $(HANDOFF_READBACK_WORK)/demo
HANDOFF_READBACK_DEMO_CASES := truncate_liberty:wsu_bank_slow.lib thin_spef:wsu_bank.spef rename_scan_pin:wsu_bank.lef
handoff_readback_demo_expect = 'wsu_bank view slow: Error' 'wsu_bank func setup: [0-9]+ loaded drivers without parasitics' \
	'wsu_bank abstract: no scan pin scan_in\[2\]'

handoff-readback-demo:
	rm -rf $(HANDOFF_READBACK_DEMO)
	mkdir -p $(HANDOFF_READBACK_DEMO)/handoff/wsu_bank
	for file in $(HANDOFF_DIR)/wsu_bank/*; do ln -s $(abspath $(HANDOFF_DIR))/wsu_bank/$$(basename $$file) $(HANDOFF_READBACK_DEMO)/handoff/wsu_bank/ || exit 1; done
	for entry in $(HANDOFF_READBACK_DEMO_CASES); do \
		IFS=: read -r case file <<< "$$entry"; \
		rm $(HANDOFF_READBACK_DEMO)/handoff/wsu_bank/$$file; \
		sed -f $(HANDOFF_READBACK_CASES)/$$case.sed $(HANDOFF_DIR)/wsu_bank/$$file > $(HANDOFF_READBACK_DEMO)/handoff/wsu_bank/$$file || exit 1; \
		if cmp -s $(HANDOFF_DIR)/wsu_bank/$$file $(HANDOFF_READBACK_DEMO)/handoff/wsu_bank/$$file; then \
			echo "HANDOFF_READBACK_DEMO FAIL: $$case left $$file unchanged"; exit 1; fi; \
	done
	cd $(HANDOFF_READBACK_DEMO)/handoff && find -L . -type f | sort | xargs sha256sum > ../SHA256SUMS && mv ../SHA256SUMS .
	@if $(handoff_readback) --handoff $(HANDOFF_READBACK_DEMO)/handoff --work $(HANDOFF_READBACK_DEMO)/work \
		--folder wsu_bank > $(HANDOFF_READBACK_DEMO)/check.log 2>&1; then \
		cat $(HANDOFF_READBACK_DEMO)/check.log; echo "HANDOFF_READBACK_DEMO FAIL: the check passed a broken folder"; exit 1; fi
	@cat $(HANDOFF_READBACK_DEMO)/check.log
	@for pattern in $(handoff_readback_demo_expect); do \
		grep -q -E "^HANDOFF_READBACK FAIL $$pattern" $(HANDOFF_READBACK_DEMO)/check.log || { \
			echo "HANDOFF_READBACK_DEMO FAIL: no failure matching '$$pattern'"; exit 1; }; \
	done
	@echo "HANDOFF_READBACK_DEMO PASS: the check failed on the truncated view, the thinned SPEF and the renamed scan pin"
