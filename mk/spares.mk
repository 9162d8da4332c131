# Spare-cell base: release 1.1's function at 1.0 GHz in release 1.1's outline and pins, with a
# pool of spare cells and an ECO hook on each lane's pass bit, signed off as gironde_smu_spares
#
# The sources are release 1.1's (release 1.0's with ECO 1's patches), copied to the build folder.
# The layout is the release's flow run again in a make call of its own, with the release's
# constraints, the base's synthesis script (ECO anchors kept as nets) and a copy of the
# release's layout scripts with the base's own scripts laid over it (spares/flow). The
# release's files are only read.

SPARES_DIR := $(BUILD)/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_FLOW := $(SPARES_DIR)/flow
SPARES_OWN_SCRIPTS := $(sort $(wildcard spares/flow/*.tcl))
# Release 1.1's pins, copied as the speed grade copies them
SPARES_BORROWED_SCRIPTS := grades/1200/flow/pins.tcl
SPARES_RTL := $(patsubst rtl/%,$(SPARES_SRC)/rtl/%,$(RTL))
# Release scripts that the base's own scripts of the same name run first, kept beside them
SPARES_TWINS := clock_report.tcl cts.tcl
SPARES_POOL_SPEC := spares/pool.json
SPARES_POOL_PLANNER := scripts/plan_spares.py

# Release 1.1's final layout, whose outline, pins and clock insertion the base keeps
SPARES_RELEASE_DEF := $(ECO1_FINAL_DEF)

.PHONY: spares-source spares-flow

spares-source: $(ECO1_SRC)/applied.txt
	$(MAKE) g1200-source G1200_DIR=$(SPARES_DIR) G1200_FLOW=$(SPARES_DIR)/unused G1200_OWN_PATCHES=

$(SPARES_FLOW)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard flow/*.tcl) $(SPARES_OWN_SCRIPTS) $(SPARES_BORROWED_SCRIPTS) $(SDC_FILES)

$(SPARES_FLOW)/copied.txt: $(SPARES_FLOW)/inputs.stamp
	rm -f $(SPARES_FLOW)/*.tcl
	cp flow/*.tcl $(SPARES_FLOW)/
	cp $(SPARES_BORROWED_SCRIPTS) $(SPARES_FLOW)/
	cp $(filter-out %/settings.tcl,$(SPARES_OWN_SCRIPTS)) $(SPARES_FLOW)/
	for name in $(SPARES_TWINS); do cp flow/$$name $(SPARES_FLOW)/release_$$name || exit 1; done
	{ cat flow/settings.tcl; echo; echo "# Spare-cell base"; cat spares/flow/settings.tcl; } > $(SPARES_FLOW)/settings.tcl
	rm -rf $(SPARES_DIR)/constraints && mkdir -p $(SPARES_DIR)/constraints
	cp constraints/*.sdc $(SPARES_DIR)/constraints/
	ls $(SPARES_FLOW) $(SPARES_DIR)/constraints > $@

spares-flow: $(SPARES_FLOW)/copied.txt

# The layout's results depend on the thread count, which is pinned
SPARES_THREADS := 8
SPARES_VARIABLES = BUILD=$(SPARES_DIR) FLOW=$(SPARES_FLOW) RTL="$(SPARES_RTL)" THREADS=$(SPARES_THREADS) \
    SYNTH_SCRIPT=tools/synth_spares.tcl CHECK_BENCH=$(SPARES_SRC)/tb/gironde_smu_tb.sv \
    G1200_RELEASE_DEF=$(abspath $(SPARES_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(SPARES_RELEASE_DEF)) \
    FLOW_SCRIPTS_SHARED="$(abspath $(SPARES_POOL_SPEC) $(SPARES_POOL_PLANNER)) $(SPARES_FLOW)/pool.tcl" \
    POOL_SPEC=$(abspath $(SPARES_POOL_SPEC)) POOL_PLANNER=$(abspath $(SPARES_POOL_PLANNER))
SPARES_MAKE = $(MAKE) $(SPARES_VARIABLES)

export PYTHON

.PHONY: spares-synth spares-floorplan spares-place spares-cts spares-global-route spares-route spares spares-early
spares-synth: spares-source spares-flow
	$(SPARES_MAKE) synth

spares-floorplan: spares-source spares-flow $(SPARES_RELEASE_DEF)
	$(SPARES_MAKE) floorplan

spares-place: spares-floorplan
	$(SPARES_MAKE) place

spares-cts: spares-place
	$(SPARES_MAKE) cts

spares-global-route: spares-cts
	$(SPARES_MAKE) global-route

spares-route: spares-global-route
	$(SPARES_MAKE) route

spares: spares-route
	$(SPARES_MAKE) gds

spares-early: spares-place
	signoff run signoff/$(TOP)_spares.toml --early $(SPARES_DIR)/place/place.def --out $(SPARES_DIR)/signoff-early

# Equivalence of the final netlists
include tools/spares.mk

# Own checks of the pool, and the mask lister
include mk/spares_checks.mk

# Bench on the base's sources, by the sign-off command
.PHONY: spares-bench spares-record
spares-bench: spares-source
	signoff run signoff/$(TOP)_spares.toml --only lock,design,bench --out $(BUILD)/signoff-spares-bench -j $(THREADS)

# The base's figures for runs/signoff.csv, in a run of its own
spares-record: spares spares-synth
	signoff run signoff/$(TOP)_spares.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-spares-record.log
