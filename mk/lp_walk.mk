# Own checks that walk from the ports and along the clock: the input isolation, the strobe gates'
# flop counts and the floorplan check's walks on scan_en and the clocks, each on its small cases
# and on release 1.3's layout, which has neither isolation nor strobe gates

ISOLATION_CASES := tests/cases/input_isolation
ISOLATION_TEST_DIR := $(BUILD)/isolation-test

.PHONY: isolation-check-test

# Each case must give its exit status and, in its output, the line that the table expects
isolation-check-test:
	@mkdir -p $(ISOLATION_TEST_DIR)
	$(PYTHON) $(ISOLATION_CASES)/gated_defs.py --good $(FLOORPLAN_CASES)/good.def --output $(ISOLATION_TEST_DIR)
	{ cat flow/settings.tcl; echo; echo "# Compact outline"; cat compact/flow/settings.tcl; } > $(ISOLATION_TEST_DIR)/settings.tcl
	grep -v '^#' $(ISOLATION_CASES)/cases.tsv | tail -n +2 > $(ISOLATION_TEST_DIR)/cases.tsv
	@CASES=$(ISOLATION_CASES) TEST=$(ISOLATION_TEST_DIR) COMPACT=$(COMPACT_DIR) LEFS="$(CHECK_LEFS)" \
	FLOORPLAN_CASES=$(FLOORPLAN_CASES) TECH_LEF=$(TECH_LEF); \
	failed=0; \
	while IFS="$$(printf '\t')" read -r name status script arguments expected; do \
	    eval "$(PYTHON) scripts/$$script $$arguments" > $(ISOLATION_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qF "$$expected" $(ISOLATION_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(ISOLATION_TEST_DIR)/$$name.txt | head -n 40; \
	        failed=1; \
	    fi; \
	done < $(ISOLATION_TEST_DIR)/cases.tsv; \
	test $$failed = 0 && echo "ISOLATION CHECK CASES PASS"
