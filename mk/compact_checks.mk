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
