# Compact outline: release 1.1's function at 1.0 GHz in a 15,400 um2 L, signed off as
# gironde_smu_compact
#
# The sources are release 1.1's (release 1.0's with ECO 1's patches), copied to the build folder.
# The layout is the release's flow run again in a make call of its own, with the release's
# constraints and synthesis and a copy of the release's layout scripts with the outline's own
# scripts laid over it (compact/flow). The release's files are only read.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_OWN_SCRIPTS := $(sort $(wildcard compact/flow/*.tcl))
# Analysis scripts that the speed grade's trial wrote, read as they are
COMPACT_BORROWED_SCRIPTS := grades/1200/flow/endpoint_slack.tcl grades/1200/flow/ir_estimate.tcl
COMPACT_RTL := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(RTL))
# Release scripts that the outline's own scripts of the same name run first, kept beside them
# as release_NAME
COMPACT_TWINS := cts.tcl

# Release 1.1's final layout, whose pins, pin order and edges the outline keeps
COMPACT_RELEASE_DEF := $(ECO1_FINAL_DEF)

.PHONY: compact-source compact-flow

compact-source: $(ECO1_SRC)/applied.txt
	$(MAKE) g1200-source G1200_DIR=$(COMPACT_DIR) G1200_FLOW=$(COMPACT_DIR)/unused G1200_OWN_PATCHES=

# The outline's settings.tcl holds only what differs, and follows the release's settings. The
# views take their constraints from the folder beside the scripts, which holds the release's.
$(COMPACT_FLOW)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard flow/*.tcl) $(COMPACT_OWN_SCRIPTS) $(COMPACT_BORROWED_SCRIPTS) $(SDC_FILES)

$(COMPACT_FLOW)/copied.txt: $(COMPACT_FLOW)/inputs.stamp
	rm -f $(COMPACT_FLOW)/*.tcl
	cp flow/*.tcl $(COMPACT_BORROWED_SCRIPTS) $(COMPACT_FLOW)/
	cp $(filter-out %/settings.tcl,$(COMPACT_OWN_SCRIPTS)) $(COMPACT_FLOW)/
	for name in $(COMPACT_TWINS); do cp flow/$$name $(COMPACT_FLOW)/release_$$name || exit 1; done
	{ cat flow/settings.tcl; echo; echo "# Compact outline"; cat compact/flow/settings.tcl; } > $(COMPACT_FLOW)/settings.tcl
	rm -rf $(COMPACT_DIR)/constraints && mkdir -p $(COMPACT_DIR)/constraints
	cp constraints/*.sdc $(COMPACT_DIR)/constraints/
	ls $(COMPACT_FLOW) $(COMPACT_DIR)/constraints > $@

compact-flow: $(COMPACT_FLOW)/copied.txt

# The layout's results depend on the thread count, which is pinned
COMPACT_THREADS := 8
COMPACT_VARIABLES = BUILD=$(COMPACT_DIR) FLOW=$(COMPACT_FLOW) RTL="$(COMPACT_RTL)" THREADS=$(COMPACT_THREADS) \
    CHECK_BENCH=$(COMPACT_SRC)/tb/gironde_smu_tb.sv \
    COMPACT_RELEASE_DEF=$(abspath $(COMPACT_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(COMPACT_RELEASE_DEF))
COMPACT_MAKE = $(MAKE) $(COMPACT_VARIABLES)

export COMPACT_RELEASE_DEF

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-global-route compact-route compact compact-early
compact-synth: compact-source compact-flow
	$(COMPACT_MAKE) synth

compact-floorplan: compact-source compact-flow $(COMPACT_RELEASE_DEF)
	$(COMPACT_MAKE) floorplan

compact-place: compact-floorplan
	$(COMPACT_MAKE) place

compact-cts: compact-place
	$(COMPACT_MAKE) cts

compact-global-route: compact-cts
	$(COMPACT_MAKE) global-route

compact-route: compact-global-route
	$(COMPACT_MAKE) route

compact: compact-route
	$(COMPACT_MAKE) gds

compact-early: compact-place
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_DIR)/place/place.def --out $(COMPACT_DIR)/signoff-early

# Trial: release 1.1's sources through synthesis, the outline's floorplan, grid and pins,
# placement, clock tree and global route in a folder of its own, and the analyses that the
# outline is judged from: endpoints ranked against release 1.1's, the tightest port paths,
# the port registers' clock arrival, overflow by layer, the region table, IR at the floorplan
# and at placement (and on release 1.1's placement at the same load), and a short detailed
# route over the pin channels and the corner
COMPACT_TRIAL_DIR := $(BUILD)/compact-trial
COMPACT_TRIAL_VARIABLES = BUILD=$(COMPACT_TRIAL_DIR) FLOW=$(COMPACT_FLOW) RTL="$(COMPACT_RTL)" THREADS=$(COMPACT_THREADS) \
    CHECK_BENCH=$(COMPACT_SRC)/tb/gironde_smu_tb.sv \
    COMPACT_RELEASE_DEF=$(abspath $(COMPACT_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(COMPACT_RELEASE_DEF)) \
    COMPACT_RELEASE_DB=$(abspath $(ECO1_FINAL_DB)) COMPACT_REFERENCE_DIR=$(abspath $(BUILD))

.PHONY: compact-trial compact-trial-analysis
compact-trial: compact-source compact-flow $(ECO1_FINAL_DB) $(COMPACT_RELEASE_DEF) $(PLACE_DEF) $(SYNTH_NETLIST)
	$(MAKE) $(COMPACT_TRIAL_VARIABLES) global-route
	$(MAKE) $(COMPACT_TRIAL_VARIABLES) compact-trial-analysis

# Inside the trial's make call
TRIAL_DIR := $(BUILD)/analysis
REGION_TABLE = $(PYTHON) scripts/region_table.py --regions compact/regions.json \
    --release $(COMPACT_REFERENCE_DIR)/place/place.def --release-synth $(COMPACT_REFERENCE_DIR)/synth/$(TOP).v \
    --release-final $(COMPACT_RELEASE_DEF) --lef $(CELL_LEFS)
# The sign-off's port skew window, 5% of the core period
TRIAL_PORT_WINDOW_PS := 50
TRIAL_ADJUSTMENTS = $(shell awk '/^set layer_adjustments / { gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) print "--adjustment " $$i "=" $$(i + 1) }' $(FLOW)/settings.tcl)
compact-trial-analysis: $(GLOBAL_ROUTE_DB)
	rm -rf $(TRIAL_DIR)
	mkdir -p $(foreach step,release11 placed global_route route ir-floorplan ir-place,$(TRIAL_DIR)/$(step))
	STAGE_DIR=$(TRIAL_DIR)/release11 DB=$(COMPACT_RELEASE_DB) TIMING_STAGE=routed SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(TRIAL_DIR)/release11/log.txt 2>&1
	STAGE_DIR=$(TRIAL_DIR)/placed DB=$(PLACE_DB) TIMING_STAGE=placed SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(TRIAL_DIR)/placed/log.txt 2>&1
	STAGE_DIR=$(TRIAL_DIR)/global_route DB=$(GLOBAL_ROUTE_DB) TIMING_STAGE=global_route SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(TRIAL_DIR)/global_route/log.txt 2>&1
	for step in release11 placed global_route; do grep -H -E '^(worst slack|tns)' $(TRIAL_DIR)/$$step/log.txt || exit 1; done
	$(PYTHON) scripts/rank_endpoints.py --reference $(TRIAL_DIR)/release11/endpoint_slack.txt \
	    --trial $(TRIAL_DIR)/placed/endpoint_slack.txt --bound 100 --watch 40 --top 40 | tee $(TRIAL_DIR)/ranked.txt
	grep -E '^(Startpoint|Endpoint|.*slack)' $(TRIAL_DIR)/global_route/port_paths.txt
	$(foreach corner,SS TT FF,DB=$(GLOBAL_ROUTE_DB) SDC=$(FUNC_SDC) LIBS="$($(corner)_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    OUTPUT=$(TRIAL_DIR)/global_route/arrival_$(corner).tsv $(call RUN_LAYOUT,$(FLOW)/clock_report.tcl) \
	    > $(TRIAL_DIR)/global_route/clock_$(corner).txt 2>&1 &&) true
	$(PYTHON) scripts/clock_report.py $(foreach corner,SS TT FF,$(corner)=$(TRIAL_DIR)/global_route/arrival_$(corner).tsv) \
	    --port-registers $(TRIAL_DIR)/global_route/resolve_registers.txt --port-limit-ps $(TRIAL_PORT_WINDOW_PS) \
	    --output $(TRIAL_DIR)/clock_report.txt
	sed -n '/Final congestion report/,/^Total/p' $(GLOBAL_ROUTE_DIR)/log.txt | tee $(TRIAL_DIR)/overflow.txt
	grep -E 'GRT-9011|GRT-9038' $(GLOBAL_ROUTE_DIR)/log.txt | tee -a $(TRIAL_DIR)/overflow.txt
	$(REGION_TABLE) --report-only --layout $(FLOORPLAN_DIR)/floorplan.def | tee $(TRIAL_DIR)/regions_floorplan.txt
	$(REGION_TABLE) --report-only --layout $(PLACE_DEF) | tee $(TRIAL_DIR)/regions_place.txt
	for stage in floorplan place release11; do \
	    db=$(BUILD)/$$stage/$$stage.odb; test $$stage = release11 && db=$(COMPACT_REFERENCE_DIR)/place/place.odb; \
	    mkdir -p $(TRIAL_DIR)/ir-$$stage; \
	    STAGE_DIR=$(TRIAL_DIR)/ir-$$stage DB=$$db SDC=$(FUNC_SDC) LIBS="$(TT_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	        $(call RUN_LAYOUT,$(FLOW)/ir_estimate.tcl) > $(TRIAL_DIR)/ir-$$stage/log.txt 2>&1 || exit 1; \
	    grep -H -E 'planned power|Percentage drop' $(TRIAL_DIR)/ir-$$stage/log.txt || exit 1; \
	done
	STAGE_DIR=$(TRIAL_DIR)/route DB=$(GLOBAL_ROUTE_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call RUN_LAYOUT,$(FLOW)/trial_route.tcl) > $(TRIAL_DIR)/route/log.txt 2>&1
	grep -E 'Number of violations' $(TRIAL_DIR)/route/log.txt | tail -3
	test -s $(TRIAL_DIR)/route/drc.rpt-1.rpt
	for report in $$(ls -v $(TRIAL_DIR)/route/drc.rpt-*.rpt) $(TRIAL_DIR)/route/drc.rpt; do \
	    echo "== $$report"; $(PYTHON) scripts/count_drc.py $$report --windows compact/regions.json || exit 1; \
	done | tee $(TRIAL_DIR)/route/windows.txt
	$(PYTHON) scripts/congestion_map.py --guide $(GLOBAL_ROUTE_DIR)/global_route.guide --def $(PLACE_DEF) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(TRIAL_ADJUSTMENTS) --png $(TRIAL_DIR)/congestion.png \
	    | tee $(TRIAL_DIR)/congestion.txt
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE=$(TRIAL_DIR)/place.png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(TRIAL_DIR)/picture.log 2>&1

# Equivalence of the outline's final netlist with its sources
include tools/compact.mk

# Bench, record and own checks of the outline
include mk/compact_checks.mk

# The trial's placement and congestion map, for its run record
runs/compact-trial-place.png: $(COMPACT_TRIAL_DIR)/place/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.2 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(COMPACT_TRIAL_DIR)/picture.log 2>&1

runs/compact-trial-congestion.png: $(COMPACT_TRIAL_DIR)/analysis/congestion.png
	cp $< $@
