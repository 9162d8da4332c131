# Large-cache derivative: release 1.5's function (release 1.0's RTL with ECO 1's patches and the
# power patch) with a compare cache of 128 blocks in eight cache macros (cache128/rtl.patch),
# laid out in a new L derived at 52% from its own netlist, signed off as gironde_smu_cache128
#
# The sources are patched in a copy in the build folder. The layout is the release's flow run
# again in a make call of its own, with the release's constraints and the power recovery's
# scripts (the release's, the compact outline's and its own, as mk/lp.mk lays them) with the
# derivative's own scripts (cache128/flow) laid over them. Earlier releases' files are only read.

CACHE128_DIR ?= $(BUILD)/cache128
CACHE128_SRC := $(CACHE128_DIR)/src
CACHE128_FLOW := $(CACHE128_DIR)/flow
# The derivative's patches on top of the power patch: RTL, then its bench and cases
CACHE128_PATCHES := $(LP_PATCHES) cache128/rtl.patch $(wildcard cache128/bench.patch cache128/cases.patch cache128/model.patch)
CACHE128_RTL := $(sort $(patsubst rtl/%,$(CACHE128_SRC)/rtl/%,$(RTL)) \
    $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|$(CACHE128_SRC)/\1|p' $(CACHE128_PATCHES) 2>/dev/null))

.PHONY: cache128-source
cache128-source: $(ECO1_SRC)/applied.txt
	$(MAKE) g1200-source G1200_DIR=$(CACHE128_DIR) G1200_FLOW=$(CACHE128_DIR)/unused \
	    G1200_OWN_PATCHES="$(CACHE128_PATCHES)"

# The layout's scripts: the power recovery's folder as mk/lp.mk builds it, with the derivative's
# own scripts laid over it (a script of the power recovery's folder that one replaces stays
# beside it as lp_NAME). Settings are the power recovery's, then the derivative's.
CACHE128_OWN_DIR ?= cache128/flow
CACHE128_OWN_SCRIPTS := $(sort $(wildcard $(CACHE128_OWN_DIR)/*.tcl))
CACHE128_OWN_NAMES := $(notdir $(filter-out %/settings.tcl,$(CACHE128_OWN_SCRIPTS)))
# Scripts of the power recovery's folder that are not the release's: its own and the compact
# outline's, with their twins
CACHE128_LP_NAMES := $(sort $(LP_OWN_NAMES) $(addprefix compact_,$(LP_COMPACT_TWINS)) \
    $(notdir $(filter-out %/settings.tcl,$(COMPACT_OWN_SCRIPTS))) $(notdir $(COMPACT_BORROWED_SCRIPTS)))

$(CACHE128_FLOW)/inputs.stamp: $(LP_FLOW)/copied.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/copied.txt $(wildcard $(LP_FLOW)/*.tcl) $(CACHE128_OWN_SCRIPTS)

$(CACHE128_FLOW)/copied.txt: $(CACHE128_FLOW)/inputs.stamp
	rm -f $(CACHE128_FLOW)/*.tcl
	mkdir -p $(CACHE128_FLOW)
	cp $(filter-out %/settings.tcl,$(wildcard $(LP_FLOW)/*.tcl)) $(CACHE128_FLOW)/
	for name in $(CACHE128_OWN_NAMES); do \
	    if [ -f $(LP_FLOW)/$$name ]; then cp $(LP_FLOW)/$$name $(CACHE128_FLOW)/lp_$$name || exit 1; fi; \
	done
	for script in $(filter-out %/settings.tcl,$(CACHE128_OWN_SCRIPTS)); do cp $$script $(CACHE128_FLOW)/ || exit 1; done
	{ cat $(LP_FLOW)/settings.tcl; echo; echo "# Large-cache derivative"; cat $(CACHE128_OWN_DIR)/settings.tcl; } \
	    > $(CACHE128_FLOW)/settings.tcl
	rm -rf $(CACHE128_DIR)/constraints && mkdir -p $(CACHE128_DIR)/constraints
	cp constraints/*.sdc $(CACHE128_DIR)/constraints/
	ls $(CACHE128_FLOW) $(CACHE128_DIR)/constraints > $@

.PHONY: cache128-flow
cache128-flow: lp-flow
	$(MAKE) $(CACHE128_FLOW)/copied.txt

# The layout's results depend on the thread count, which is pinned. The stages' stamps take
# every script that is not the release's. The pins keep release 1.1's edges and order, as
# releases 1.3 and 1.5 do, respread over the new edges.
CACHE128_THREADS := 8
# Scripts that only report on a stage's database are left out of the stamps
CACHE128_REPORT_NAMES := cache_paths.tcl trial_timing.tcl trial_route.tcl endpoint_slack.tcl ir_estimate.tcl
CACHE128_SHARED_NAMES = $(filter-out $(CACHE128_REPORT_NAMES),$(sort $(CACHE128_LP_NAMES) $(CACHE128_OWN_NAMES) \
    $(addprefix lp_,$(filter $(CACHE128_OWN_NAMES),$(CACHE128_LP_NAMES) $(notdir $(wildcard flow/*.tcl))))))
CACHE128_VARIABLES = BUILD=$(CACHE128_DIR) FLOW=$(CACHE128_FLOW) RTL="$(CACHE128_RTL)" THREADS=$(CACHE128_THREADS) \
    CHECK_BENCH=$(CACHE128_SRC)/tb/gironde_smu_tb.sv \
    COMPACT_RELEASE_DEF=$(abspath $(COMPACT_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(COMPACT_RELEASE_DEF)) \
    FLOW_SCRIPTS_SHARED="$(wildcard $(addprefix $(CACHE128_FLOW)/,$(CACHE128_SHARED_NAMES)))"
CACHE128_MAKE = $(MAKE) $(CACHE128_VARIABLES)

.PHONY: cache128-synth cache128-floorplan cache128-place cache128-cts cache128-global-route cache128-route cache128 cache128-early
cache128-synth: cache128-source cache128-flow
	$(CACHE128_MAKE) synth

cache128-floorplan: cache128-source cache128-flow $(COMPACT_RELEASE_DEF)
	$(CACHE128_MAKE) floorplan

cache128-place: cache128-floorplan
	$(CACHE128_MAKE) place

cache128-cts: cache128-place
	$(CACHE128_MAKE) cts

cache128-global-route: cache128-cts
	$(CACHE128_MAKE) global-route

cache128-route: cache128-global-route
	$(CACHE128_MAKE) route

cache128: cache128-route
	$(CACHE128_MAKE) gds

cache128-early: cache128-place
	signoff run signoff/$(TOP)_cache128.toml --early $(CACHE128_DIR)/place/place.def --out $(CACHE128_DIR)/signoff-early

# Bench on the patched sources, by the sign-off command
.PHONY: cache128-bench
cache128-bench: cache128-source
	signoff run signoff/$(TOP)_cache128.toml --only lock,design,bench --out $(BUILD)/signoff-cache128-bench -j $(THREADS)

# The locked bench with ECO 1's patches, as release 1.5 runs it, on the derivative's sources
.PHONY: cache128-locked-bench
cache128-locked-bench: cache128-source lp-source
	signoff run signoff/$(TOP)_cache128.toml -D design=cache128/design-locked.json --only design,bench \
	    --out $(BUILD)/signoff-cache128-locked-bench -j $(THREADS)

# Trial: the derivative's floorplan judged at placement and global route before any detailed
# route, from the endpoints' setup slack at SS, the paths out of the cache macros and through
# the tag compare, the port registers' clock arrival, overflow and the congestion map, the
# region table and the placement's picture
CACHE128_TRIAL_DIR = $(CACHE128_DIR)/analysis
.PHONY: cache128-trial cache128-trial-analysis
cache128-trial: cache128-global-route
	$(CACHE128_MAKE) cache128-trial-analysis LP_PLACE_DEF=$(abspath $(LP_DIR)/place/place.def) \
	    LP_SYNTH_UNITS=$(abspath $(LP_DIR)/synth/unit_cells.txt) LP_FINAL_DEF_FILE=$(abspath $(LP_DIR)/final/$(TOP).def) \
	    LP_SYNTH_NETLIST=$(abspath $(LP_DIR)/synth/$(TOP).v)

# Inside the derivative's make call
CACHE128_REGION_TABLE = $(PYTHON) scripts/region_table.py --regions cache128/regions.json --layout-key cache128 --release-name 'release 1.5' \
    --release $(LP_PLACE_DEF) --release-synth $(LP_SYNTH_NETLIST) --release-final $(LP_FINAL_DEF_FILE) \
    --unit-growth $(LP_SYNTH_UNITS) $(SYNTH_DIR)/unit_cells.txt --lef $(CELL_LEFS)
cache128-trial-analysis: $(GLOBAL_ROUTE_DB)
	rm -rf $(TRIAL_DIR)
	mkdir -p $(foreach step,placed global_route,$(TRIAL_DIR)/$(step))
	for step in placed global_route; do \
	    db=$(PLACE_DB); test $$step = global_route && db=$(GLOBAL_ROUTE_DB); \
	    STAGE_DIR=$(TRIAL_DIR)/$$step DB=$$db TIMING_STAGE=$$step SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	        $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(TRIAL_DIR)/$$step/log.txt 2>&1 || exit 1; \
	    STAGE_DIR=$(TRIAL_DIR)/$$step DB=$$db TIMING_STAGE=$$step SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	        $(call RUN_LAYOUT,$(FLOW)/cache_paths.tcl) > $(TRIAL_DIR)/$$step/cache_paths.txt 2>&1 || exit 1; \
	    grep -H -E '^(worst slack|tns)' $(TRIAL_DIR)/$$step/log.txt || exit 1; \
	    grep -H -E '^path ' $(TRIAL_DIR)/$$step/cache_paths.txt || exit 1; \
	done
	grep -E '^(Startpoint|Endpoint|.*slack)' $(TRIAL_DIR)/global_route/port_paths.txt
	$(foreach corner,SS TT FF,DB=$(GLOBAL_ROUTE_DB) SDC=$(FUNC_SDC) LIBS="$($(corner)_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    OUTPUT=$(TRIAL_DIR)/global_route/arrival_$(corner).tsv $(call RUN_LAYOUT,$(FLOW)/clock_report.tcl) \
	    > $(TRIAL_DIR)/global_route/clock_$(corner).txt 2>&1 &&) true
	$(PYTHON) scripts/clock_report.py $(foreach corner,SS TT FF,$(corner)=$(TRIAL_DIR)/global_route/arrival_$(corner).tsv) \
	    --port-registers $(TRIAL_DIR)/global_route/resolve_registers.txt --port-limit-ps $(TRIAL_PORT_WINDOW_PS) \
	    --output $(TRIAL_DIR)/clock_report.txt
	sed -n '/Final congestion report/,/^Total/p' $(GLOBAL_ROUTE_DIR)/log.txt | tee $(TRIAL_DIR)/overflow.txt
	grep -E 'GRT-9011|GRT-9038' $(GLOBAL_ROUTE_DIR)/log.txt | tee -a $(TRIAL_DIR)/overflow.txt
	$(CACHE128_REGION_TABLE) --report-only --layout $(FLOORPLAN_DIR)/floorplan.def | tee $(TRIAL_DIR)/regions_floorplan.txt
	$(CACHE128_REGION_TABLE) --report-only --layout $(PLACE_DEF) | tee $(TRIAL_DIR)/regions_place.txt
	$(PYTHON) scripts/congestion_map.py --guide $(GLOBAL_ROUTE_DIR)/global_route.guide --def $(PLACE_DEF) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(TRIAL_ADJUSTMENTS) --png $(TRIAL_DIR)/congestion.png \
	    | tee $(TRIAL_DIR)/congestion.txt
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE=$(TRIAL_DIR)/place.png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(TRIAL_DIR)/picture.log 2>&1

# Release 1.5's cache under the derivative's bench: the power patch and the derivative's bench
# and cases, without its cache patch, in a copy of its own
CACHE128_RELEASE15_DIR := $(CACHE128_DIR)/release15
CACHE128_RELEASE15_PATCHES := $(LP_PATCHES) $(wildcard cache128/bench.patch cache128/cases.patch)

# The sampler cases run fails here by design, on its checks that the sweep's second pass and
# blocks 8 apart fill nothing, and the target reports that failure as it stands
.PHONY: cache128-bench-release15
cache128-bench-release15: $(ECO1_SRC)/applied.txt
	$(MAKE) g1200-source G1200_DIR=$(CACHE128_RELEASE15_DIR) G1200_FLOW=$(CACHE128_RELEASE15_DIR)/unused \
	    G1200_OWN_PATCHES="$(CACHE128_RELEASE15_PATCHES)"
	signoff run signoff/$(TOP)_cache128.toml -D design=cache128/design-release15.json --only design,bench \
	    --out $(BUILD)/signoff-cache128-release15 -j 4

# Bench, coverage and mutants on the patched sources
.PHONY: cache128-function
cache128-function: cache128-source
	signoff run signoff/$(TOP)_cache128.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-cache128-function -j 4

# The proofs of tests/cases/mutant_proofs.json on the derivative's RTL: its draw leaves alive the
# same lane busy flag, depth clock-gate enable and tile read enable as the earlier releases'
.PHONY: cache128-mutant-proofs
cache128-mutant-proofs: cache128-source
	$(PYTHON) scripts/prove_mutants.py --rtl $(CACHE128_SRC)/rtl --cases tests/cases/mutant_proofs.json \
	    --out $(CACHE128_DIR)/mutant-proofs --jobs $(PROOF_JOBS)
