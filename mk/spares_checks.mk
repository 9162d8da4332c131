# Own checks of the spare pool and the masks that an ECO changes, on their own cases

POOL_CASES := tests/cases/floorplan
POOL_TEST_DIR := $(CHECK_DIR)/pool-test

.PHONY: check-pool-test def-masks-test

# The floorplan check with the pool's list and spec on each case of pool_cases.tsv ("-" leaves
# the option out), on the release's settings followed by the compact outline's, as its other cases
check-pool-test:
	$(PYTHON) $(POOL_CASES)/generate.py --check
	@mkdir -p $(POOL_TEST_DIR)
	{ cat flow/settings.tcl; echo; echo "# Compact outline"; cat compact/flow/settings.tcl; } > $(POOL_TEST_DIR)/settings.tcl
	grep -v '^#' $(POOL_CASES)/pool_cases.tsv | tail -n +2 > $(POOL_TEST_DIR)/cases.tsv
	@failed=0; \
	while IFS="$$(printf '\t')" read -r name status placed pool spec expected; do \
	    options=""; \
	    if [ "$$pool" != "-" ]; then options="--pool $(POOL_CASES)/$$pool"; fi; \
	    if [ "$$spec" != "-" ]; then options="$$options --pool-spec $(POOL_CASES)/$$spec"; fi; \
	    $(PYTHON) scripts/check_floorplan.py --floorplan $(POOL_CASES)/floorplan.def --placed $(POOL_CASES)/$$placed \
	        --settings $(POOL_TEST_DIR)/settings.tcl --lef $(CELL_LEFS) $(POOL_CASES)/cells.lef $$options \
	        > $(POOL_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qF "$$expected" $(POOL_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(POOL_TEST_DIR)/$$name.txt; \
	        failed=1; \
	    fi; \
	done < $(POOL_TEST_DIR)/cases.tsv; \
	test $$failed = 0 && echo "POOL CHECK CASES PASS"

#
# The mask lister on small DEFs: a metal-only change, a moved cell, a shorter supply stripe,
# and DEFs that can't be read
#

MASK_CASES := tests/cases/def_masks
MASK_TEST_DIR := $(CHECK_DIR)/def-masks-test

# Each case must give its exit status and, as a whole line of its output, the line that the table expects
def-masks-test:
	@mkdir -p $(MASK_TEST_DIR)
	tail -n +2 $(MASK_CASES)/cases.tsv > $(MASK_TEST_DIR)/cases.tsv
	@failed=0; \
	while IFS="$$(printf '\t')" read -r name status base eco expected; do \
	    $(PYTHON) scripts/def_masks.py --base $(MASK_CASES)/$$base --eco $(MASK_CASES)/$$eco --tech-lef $(TECH_LEF) \
	        > $(MASK_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qxF "$$expected" $(MASK_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(MASK_TEST_DIR)/$$name.txt; \
	        failed=1; \
	    fi; \
	done < $(MASK_TEST_DIR)/cases.tsv; \
	test $$failed = 0 && echo "DEF MASK CASES PASS"

#
# Own checks of the base and of ECO 2. Each is the release's own target in the layout's make
# call, which takes the layout as signed off (SIGNED_OFF), so it can never rebuild it. Both
# read the spares still unused from the pool's list, and the clock report holds the mean
# core_clk insertion within 10 ps of release 1.1's at every corner.
#

SPARES_INSERTION_LIMIT_PS := 10
SPARES_LAYOUT = SIGNED_OFF=1 CHECK_POOL=$(abspath $(SPARES_DIR)/place/pool.tsv) POOL=$(abspath $(SPARES_DIR)/place/pool.tsv) \
    CLOCK_REPORT_FLAGS="--pool $(abspath $(SPARES_DIR)/place/pool.tsv) --reference $(ECO1_DIR)/clocks/report.txt \
    --reference-clock core_clk --reference-limit-ps $(SPARES_INSERTION_LIMIT_PS)"
ECO2_POOL = $(abspath $(ECO2_DIR)/final/pool.tsv)
ECO2_LAYOUT = SIGNED_OFF=1 FINAL_DIR=$(ECO2_DIR)/final CLOCK_DIR=$(ECO2_DIR)/clocks VIEWS_DIR=$(ECO2_DIR)/views \
    CHECK_DIR=$(ECO2_DIR)/checks READBACK_DIR=$(ECO2_DIR)/readback CHECK_SCAN_RECORD=$(ECO2_DIR)/final/log.txt \
    RTL="$(ECO2_RTL)" CHECK_BENCH=$(ECO2_SRC)/tb/gironde_smu_tb.sv CHECK_POOL=$(ECO2_POOL) POOL=$(ECO2_POOL) \
    CLOCK_REPORT_FLAGS="--pool $(ECO2_POOL) --reference $(ECO1_DIR)/clocks/report.txt \
    --reference-clock core_clk --reference-limit-ps $(SPARES_INSERTION_LIMIT_PS)"

export POOL

.PHONY: spares-views spares-clock-report spares-checks spares-readback spares-check-floorplan
.PHONY: eco2-views eco2-clock-report eco2-checks eco2-readback eco2-check-floorplan

spares-views: spares
	$(SPARES_MAKE) $(SPARES_LAYOUT) views

spares-clock-report: spares eco1-clock-report
	$(SPARES_MAKE) $(SPARES_LAYOUT) clock-report

spares-checks: spares
	$(SPARES_MAKE) $(SPARES_LAYOUT) checks

spares-readback: spares-views
	$(SPARES_MAKE) $(SPARES_LAYOUT) readback

eco2-views: eco2
	$(SPARES_MAKE) $(ECO2_LAYOUT) views

eco2-clock-report: eco2 eco1-clock-report
	$(SPARES_MAKE) $(ECO2_LAYOUT) clock-report

eco2-checks: eco2
	$(SPARES_MAKE) $(ECO2_LAYOUT) checks

eco2-readback: eco2-views
	$(SPARES_MAKE) $(ECO2_LAYOUT) readback

# Outline, pins held to release 1.1's, macros, layers, chains and the pool: its clusters, their
# mix and the largest distance from a cell to a cluster. ECO 2's layout is held to its list of
# unused spares, whose mix the edit has changed.
SPARES_FLOORPLAN_DEF := $(SPARES_DIR)/floorplan/floorplan.def
SPARES_FINAL_DEF := $(SPARES_DIR)/final/$(TOP).def
ECO2_FINAL_DEF := $(BUILD)/eco2/final/$(TOP).def

spares-check-floorplan:
	test -s $(SPARES_FINAL_DEF)
	test -s $(SPARES_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(SPARES_FLOORPLAN_DEF) --placed $(SPARES_FINAL_DEF) \
	    --settings $(SPARES_FLOW)/settings.tcl --lef $(CHECK_LEFS) --reference $(SPARES_RELEASE_DEF) \
	    --pool $(SPARES_DIR)/place/pool.tsv --pool-spec $(SPARES_POOL_SPEC)

eco2-check-floorplan:
	test -s $(ECO2_FINAL_DEF)
	test -s $(SPARES_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(SPARES_FLOORPLAN_DEF) --placed $(ECO2_FINAL_DEF) \
	    --settings $(SPARES_FLOW)/settings.tcl --lef $(CHECK_LEFS) --reference $(SPARES_RELEASE_DEF) \
	    --pool $(ECO2_DIR)/final/pool.tsv

# The base's flow through placement for CI, with the placed netlist's equivalence, the
# sign-off's early checks and the floorplan check at placement
.PHONY: spares-ci-flow spares-check-floorplan-placed
spares-ci-flow:
	$(MAKE) spares-place
	$(SPARES_MAKE) $(EQUIVALENCE_TARGET)
	$(MAKE) spares-early
	$(MAKE) spares-check-floorplan-placed

spares-check-floorplan-placed:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(SPARES_FLOORPLAN_DEF) --placed $(SPARES_DIR)/place/place.def \
	    --settings $(SPARES_FLOW)/settings.tcl --lef $(CHECK_LEFS) --reference $(SPARES_RELEASE_DEF) \
	    --pool $(SPARES_DIR)/place/pool.tsv --pool-spec $(SPARES_POOL_SPEC)

# The routed base and ECO 2, small enough for the README, with the clusters marked on the base
runs/layout-spares.png: $(SPARES_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(SPARES_DIR)/picture.log 2>&1

runs/layout-spares-pool.png: $(SPARES_FINAL_DEF) spares/flow/pool_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.15 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit spares/flow/pool_picture.tcl > $(SPARES_DIR)/pool_picture.log 2>&1

# Worst setup slack at SS through the hooks, the pass bits, the register read-back and the
# register load logic, on the sign-off's parasitics of each layout
SPARES_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(TOP)_spares/parasitics/SS.spef
ECO2_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(TOP)_eco2/parasitics/SS.spef

.PHONY: spares-paths eco2-paths
PATH_REPORT = DB=$(1)/final/$(TOP).odb SDC=$(FUNC_SDC) SPEF=$(2) CORNER=$(3) SIDE=$(4) LIBS="$($(3)_LIBS)" \
    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(SPARES_FLOW)/path_report.tcl) > $(1)/paths_$(3)_$(4).log 2>&1 \
    || { tail -5 $(1)/paths_$(3)_$(4).log; exit 1; }; \
    sed -n '/^worst .* slack at/,$$p' $(1)/paths_$(3)_$(4).log
spares-paths:
	export CONTROL_FLOPS=; { $(call PATH_REPORT,$(SPARES_DIR),$(SPARES_SIGNOFF_SPEF),SS,max); \
	    $(call PATH_REPORT,$(SPARES_DIR),$(SPARES_SIGNOFF_SPEF),SS,min); \
	    $(call PATH_REPORT,$(SPARES_DIR),$(subst SS.spef,FF.spef,$(SPARES_SIGNOFF_SPEF)),FF,min); } | tee $(SPARES_DIR)/paths.txt

eco2-paths:
	export CONTROL_FLOPS="$$(awk -F'\t' '$$4 ~ /^SDFH/ { print $$3 "/D" }' $(ECO2_DIR)/final/spares_used.tsv)"; \
	{ $(call PATH_REPORT,$(ECO2_DIR),$(ECO2_SIGNOFF_SPEF),SS,max); \
	    $(call PATH_REPORT,$(ECO2_DIR),$(ECO2_SIGNOFF_SPEF),SS,min); \
	    $(call PATH_REPORT,$(ECO2_DIR),$(subst SS.spef,FF.spef,$(ECO2_SIGNOFF_SPEF)),FF,min); } | tee $(ECO2_DIR)/paths.txt

# Map of the spare pool for later ECOs, with what ECO 2 took
doc/spare_pool.rst: $(SPARES_DIR)/place/pool.tsv $(BUILD)/eco2/final/spares_used.tsv scripts/pool_map.py
	$(PYTHON) scripts/pool_map.py --pool $(SPARES_DIR)/place/pool.tsv --used $(BUILD)/eco2/final/spares_used.tsv --output $@
