# Standard-cell power of a routed layout by kind of cell, in the three runs of its power check
#
# POWER_SPLIT_LAYOUT names a layout's build folder and POWER_SPLIT_NAME the table's folder, for
# example make power-split POWER_SPLIT_LAYOUT=build/compact POWER_SPLIT_NAME=release-1.3.

POWER_SPLIT_LAYOUT ?= $(BUILD)/compact
POWER_SPLIT_NAME ?= release-1.3
POWER_SPLIT_DIR = $(BUILD)/power-split/$(POWER_SPLIT_NAME)
POWER_SPLIT_RUNS := workload depth_only idle
POWER_SPLIT_NETLIST = $(POWER_SPLIT_LAYOUT)/final/$(TOP).v
POWER_SPLIT_SPEF = $(POWER_SPLIT_LAYOUT)/views/$(TOP)_TT.spef
POWER_SPLIT_CHECKS = $(POWER_SPLIT_LAYOUT)/checks/power

.PHONY: power-split power-split-all power-split-test

power-split: $(POWER_SPLIT_DIR)/split.txt

# The layout is read as it stands. Its files would have rules of their own for some layouts,
# so they go into a content stamp instead of the prerequisites, and nothing is ever rebuilt.
.PRECIOUS: $(POWER_SPLIT_DIR)/%.stamp
$(POWER_SPLIT_DIR)/%.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(POWER_SPLIT_NETLIST) $(POWER_SPLIT_SPEF) $(POWER_SPLIT_CHECKS)/$*.vcd \
	    $(POWER_SPLIT_CHECKS)/$*.power.txt $(FUNC_SDC)

# Power of every instance, with the power check's libraries, constraints and parasitics
$(POWER_SPLIT_DIR)/%.instances.txt: $(POWER_SPLIT_DIR)/%.stamp scripts/power_split.tcl
	LIBS="$(TT_LIBS)" NETLIST=$(POWER_SPLIT_NETLIST) TOP=$(TOP) SDC=$(FUNC_SDC) SPEF=$(POWER_SPLIT_SPEF) \
	    SCOPE=power_harness/bench/dut VCD=$(POWER_SPLIT_CHECKS)/$*.vcd OUTPUT=$@ \
	    sta -no_splash -exit scripts/power_split.tcl > $(@D)/$*.sta.log 2>&1 \
	    || { tail -n 5 $(@D)/$*.sta.log; exit 1; }

$(POWER_SPLIT_DIR)/split.txt: $(foreach run,$(POWER_SPLIT_RUNS),$(POWER_SPLIT_DIR)/$(run).instances.txt) scripts/power_split.py scripts/check_power.py scripts/check_common.py
	$(PYTHON) scripts/power_split.py --netlist $(POWER_SPLIT_NETLIST) --top $(TOP) --lef $(CELL_LEFS) \
	    --name $(POWER_SPLIT_NAME) --output $@.part \
	    $(foreach run,$(POWER_SPLIT_RUNS),--run $(run) $(POWER_SPLIT_DIR)/$(run).instances.txt $(POWER_SPLIT_CHECKS)/$(run).power.txt)
	mv $@.part $@

# Release 1.1, release 1.3 and the spare-cell base
power-split-all:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-split POWER_SPLIT_LAYOUT=$(ECO1_DIR) POWER_SPLIT_NAME=release-1.1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-split POWER_SPLIT_LAYOUT=$(COMPACT_DIR) POWER_SPLIT_NAME=release-1.3
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-split POWER_SPLIT_LAYOUT=$(SPARES_DIR) POWER_SPLIT_NAME=spare-base

# The split on a report cut short and on one with a corrupted line, against release 1.3's layout
POWER_SPLIT_CASES := tests/cases/power_split
POWER_SPLIT_TEST_DIR := $(BUILD)/power-split/test

power-split-test:
	@mkdir -p $(POWER_SPLIT_TEST_DIR)
	tail -n +2 $(POWER_SPLIT_CASES)/cases.tsv > $(POWER_SPLIT_TEST_DIR)/cases.tsv
	@failed=0; \
	while IFS="$$(printf '\t')" read -r name status report expected; do \
	    $(PYTHON) scripts/power_split.py --netlist $(COMPACT_DIR)/final/$(TOP).v --top $(TOP) --lef $(CELL_LEFS) \
	        --name $$name --output $(POWER_SPLIT_TEST_DIR)/$$name.split.txt \
	        --run idle $(POWER_SPLIT_CASES)/$$report $(COMPACT_DIR)/checks/power/idle.power.txt \
	        > $(POWER_SPLIT_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qxF "$$expected" $(POWER_SPLIT_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(POWER_SPLIT_TEST_DIR)/$$name.txt; \
	        failed=1; \
	    fi; \
	done < $(POWER_SPLIT_TEST_DIR)/cases.tsv; \
	test $$failed = 0 && echo "POWER SPLIT CASES PASS"
