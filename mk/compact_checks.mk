# Compact outline: bench and sign-off record of the outline's configuration, and the own checks
# on its layout

.PHONY: compact-bench compact-record

# Bench on the outline's sources, by the sign-off command
compact-bench: compact-source
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench --out $(BUILD)/signoff-compact-bench -j $(THREADS)

# The outline's figures for runs/signoff.csv, in a run of its own
compact-record: compact compact-synth
	signoff run signoff/$(TOP)_compact.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-compact-record.log

# Views, clock report, checks and read-back of the outline's layout. Each is the release's own
# target in the outline's make call, which takes the layout as signed off (SIGNED_OFF), so it
# can never rebuild it. The chip balances its clock to release 1.1's insertion delay, so the
# report fails when the mean core_clk insertion moves more than 10 ps from it at any corner.
COMPACT_INSERTION_LIMIT_PS := 10
COMPACT_LAYOUT = SIGNED_OFF=1 CLOCK_REPORT_FLAGS="--reference $(ECO1_DIR)/clocks/report.txt \
    --reference-clock core_clk --reference-limit-ps $(COMPACT_INSERTION_LIMIT_PS)" \
    NOTCH_CORNER="$(shell awk '/^set notch_[xy] / { print $$3 }' compact/flow/settings.tcl)"

.PHONY: compact-views compact-clock-report compact-checks compact-readback compact-check-floorplan

compact-views: compact
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) views

compact-clock-report: compact eco1-clock-report
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) clock-report

compact-checks: compact
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) checks

compact-readback: compact-views
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) readback

# Outline, utilization band, halos, pins, routing layers and chains of the outline's layout,
# with each pin's edge, order, layer and shape held to release 1.1's final DEF. It reads the
# layout as it stands and builds nothing.
COMPACT_FLOORPLAN_DEF := $(COMPACT_DIR)/floorplan/floorplan.def
COMPACT_FINAL_DEF := $(COMPACT_DIR)/final/$(TOP).def

compact-check-floorplan:
	test -s $(COMPACT_FINAL_DEF)
	test -s $(COMPACT_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(COMPACT_FLOORPLAN_DEF) --placed $(COMPACT_FINAL_DEF) \
	    --settings $(COMPACT_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(COMPACT_RELEASE_DEF) --tech-lef $(TECH_LEF)

# Regions of the floorplan against the plan's limits, at placement, reported
.PHONY: compact-regions
compact-regions: compact-place $(PLACE_DEF) $(SYNTH_NETLIST) $(COMPACT_RELEASE_DEF)
	$(PYTHON) scripts/region_table.py --report-only --regions compact/regions.json --release $(PLACE_DEF) \
	    --release-synth $(SYNTH_NETLIST) --release-final $(COMPACT_RELEASE_DEF) --lef $(CELL_LEFS) \
	    --layout $(COMPACT_DIR)/place/place.def

# The outline's routed block, small enough for the README
runs/layout-compact.png: $(COMPACT_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(COMPACT_DIR)/picture.log 2>&1

# The outline's flow through placement for CI, with the placed netlist's equivalence, the
# sign-off's early checks and the floorplan check at placement
.PHONY: compact-ci-flow compact-check-floorplan-placed
compact-ci-flow:
	$(MAKE) compact-place
	$(COMPACT_MAKE) $(EQUIVALENCE_TARGET)
	$(MAKE) compact-early
	$(MAKE) compact-check-floorplan-placed

compact-check-floorplan-placed:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(COMPACT_FLOORPLAN_DEF) --placed $(COMPACT_DIR)/place/place.def \
	    --settings $(COMPACT_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(COMPACT_RELEASE_DEF) --tech-lef $(TECH_LEF)

# The tightest port paths of the outline's final layout beside release 1.1's, extracted at SS
.PHONY: compact-port-paths compact-port-paths-stages
compact-port-paths: compact $(ECO1_FINAL_DB)
	$(COMPACT_MAKE) COMPACT_RELEASE_DB=$(abspath $(ECO1_FINAL_DB)) compact-port-paths-stages

PORT_PATHS_DIR := $(BUILD)/port-paths
compact-port-paths-stages:
	mkdir -p $(PORT_PATHS_DIR)/release11 $(PORT_PATHS_DIR)/final
	STAGE_DIR=$(PORT_PATHS_DIR)/release11 DB=$(COMPACT_RELEASE_DB) TIMING_STAGE=routed SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(PORT_PATHS_DIR)/release11/log.txt 2>&1
	STAGE_DIR=$(PORT_PATHS_DIR)/final DB=$(FINAL_DB) TIMING_STAGE=routed SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(FLOW)/trial_timing.tcl) > $(PORT_PATHS_DIR)/final/log.txt 2>&1
	for layout in release11 final; do \
	    echo "== $$layout"; grep -E '^(Startpoint|Endpoint)|slack \(' $(PORT_PATHS_DIR)/$$layout/port_paths.txt || exit 1; \
	done | tee $(PORT_PATHS_DIR)/report.txt
