# Large-cache derivative: sign-off record, own checks, hand-off views and read-back of its
# layout, and its flow through placement for CI

CACHE128_FINAL_DEF := $(CACHE128_DIR)/final/$(TOP).def
CACHE128_FLOORPLAN_DEF := $(CACHE128_DIR)/floorplan/floorplan.def

.PHONY: cache128-record
cache128-record: cache128 cache128-synth
	signoff run signoff/$(TOP)_cache128.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-cache128-record.log

# The release's own checks in the layout's make call, on the layout as signed off: the
# specification's limits, with the power patch's input isolation and strobe gates as release
# 1.5 checks them. The clock report holds the port registers to 30 ps of the mean; the
# insertion delay is the larger die's own.
CACHE128_LAYOUT = SIGNED_OFF=1 \
    NOTCH_CORNER="$(shell awk '/^set notch_[xy] / { print $$3 }' cache128/flow/settings.tcl)" \
    ISOLATION_FLAGS="$(LP_ISOLATION_FLAGS)" GATING_FLAGS="$(LP_GATING_FLAGS)"
CACHE128_OWN_CHECKS := check-vt check-gating check-power check-isolation check-scan check-reset-x

.PHONY: cache128-views cache128-clock-report cache128-checks cache128-readback cache128-check-floorplan
cache128-views: cache128
	$(CACHE128_MAKE) $(CACHE128_LAYOUT) views

cache128-clock-report: cache128
	$(CACHE128_MAKE) $(CACHE128_LAYOUT) clock-report

cache128-checks: cache128
	$(CACHE128_MAKE) $(CACHE128_LAYOUT) checks

cache128-readback: cache128-views
	$(CACHE128_MAKE) $(CACHE128_LAYOUT) readback

# Outline, utilization band, macro places and orientation, halos, pins, routing layers and
# chains, with each pin's edge, order, layer and shape held to release 1.5's final DEF
cache128-check-floorplan:
	test -s $(CACHE128_FINAL_DEF)
	test -s $(CACHE128_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(CACHE128_FLOORPLAN_DEF) --placed $(CACHE128_FINAL_DEF) \
	    --settings $(CACHE128_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(LP_FINAL_DEF) --tech-lef $(TECH_LEF)

# The routed block, small enough for the README
runs/layout-cache128.png: $(CACHE128_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(CACHE128_DIR)/picture.log 2>&1

# The flow through placement for CI, with the placed netlist's equivalence, the sign-off's
# early checks and the floorplan check at placement. CI builds no release 1.5 layout, so the
# placed pins are held to release 1.1's final DEF, whose edges and order release 1.5 keeps.
# The equivalence run has a target of its own: make expands a recipe's lines before it runs the
# first, and the layout's script list, read from the scripts' folder, is empty until the flow
# is copied, which would give the stages other stamps and place the design three times.
.PHONY: cache128-ci-flow cache128-check-floorplan-placed cache128-placed-equivalence
cache128-ci-flow:
	$(MAKE) cache128-place
	$(MAKE) cache128-placed-equivalence
	$(MAKE) cache128-early
	$(MAKE) cache128-check-floorplan-placed

cache128-placed-equivalence: cache128-place
	$(CACHE128_MAKE) $(EQUIVALENCE_TARGET)

cache128-check-floorplan-placed:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(CACHE128_FLOORPLAN_DEF) --placed $(CACHE128_DIR)/place/place.def \
	    --settings $(CACHE128_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(COMPACT_RELEASE_DEF) --tech-lef $(TECH_LEF)
