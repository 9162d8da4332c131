# ECO 1: GREATER and GEQUAL depth functions on the released layout
#
# The release's sources stay as they are. The ECO's RTL, bench, model and case changes are
# patches in eco/eco1/, applied here to a copy of the sources in the build folder.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(RTL) $(wildcard macros/*.sv tb/*.sv model/*.py model/*.m tests/*.py tests/*/*.*)
# The patches add no RTL file, so the patched list follows the release's. It is known before
# the copy exists, which the sign-off recipe needs, since make expands a recipe whole.
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-source eco1-model-test eco1-bench

# Patched copy of the sources
$(ECO1_SRC)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_BASE) $(ECO1_PATCHES)

$(ECO1_SRC)/applied.txt: $(ECO1_SRC)/inputs.stamp
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/macros $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)
	cp -r rtl macros tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    echo "== $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done > $@.part
	mv $@.part $@

eco1-source: $(ECO1_SRC)/applied.txt

# Patched reference model and its cases
eco1-model-test: eco1-source
	cd $(ECO1_SRC) && $(PYTHON) -m unittest tests/test_model.py
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --check

# Patched bench on the patched RTL, by the sign-off command
eco1-bench: eco1-source
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-eco1-bench -j $(THREADS)

eco1-function: eco1-source
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-eco1-function -j $(THREADS)

# The same proofs on the patched RTL (make mutant-proofs for release 1.0's)
.PHONY: eco1-mutant-proofs
eco1-mutant-proofs: eco1-source
	$(PYTHON) scripts/prove_mutants.py --rtl $(ECO1_SRC)/rtl --cases tests/cases/mutant_proofs.json \
	    --out $(ECO1_DIR)/mutant-proofs --jobs $(PROOF_JOBS)

# Patched RTL through the release's synthesis, for the equivalence checks and the ECO's
# synthesized netlist
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.stamp: $(ECO1_SRC)/applied.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(SS_LIBS) \
	    --word "LANES=$(LANES)" --word "$(VT_LIST)"

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.stamp
	rm -rf $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_DIR)/hints
	SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	    RTL_FILES="$(ECO1_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(call MEASURE,$(ECO1_SYNTH_DIR)) $(RUN_SYNTHESIS) 2>&1 | tee $(ECO1_SYNTH_DIR)/log.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

# Layout edit on the released final database
include mk/eco1_layout.mk

# Equivalence of the ECO layout's netlist with the patched RTL
include tools/eco1.mk

# Views, clock report, checks and read-back of the ECO layout. Each is the release's own
# target in a make call whose final layout, sources and output folders are the ECO's. The
# call takes the layout as signed off (SIGNED_OFF), so it can never rebuild it.
ECO1_LAYOUT = SIGNED_OFF=1 FINAL_DIR=$(ECO1_DIR)/final CLOCK_DIR=$(ECO1_DIR)/clocks VIEWS_DIR=$(ECO1_DIR)/views \
    CHECK_DIR=$(ECO1_DIR)/checks READBACK_DIR=$(ECO1_DIR)/readback CHECK_SCAN_RECORD=$(ECO1_DIR)/final/log.txt \
    RTL="$(ECO1_RTL)" CHECK_BENCH=$(ECO1_SRC)/tb/gironde_smu_tb.sv

.PHONY: eco1-views eco1-clock-report eco1-checks eco1-readback eco1-check-floorplan eco1-record

eco1-views: eco1
	$(MAKE) $(ECO1_LAYOUT) views

eco1-clock-report: eco1
	$(MAKE) $(ECO1_LAYOUT) clock-report

eco1-checks: eco1
	$(MAKE) $(ECO1_LAYOUT) checks

eco1-readback: eco1-views
	$(MAKE) $(ECO1_LAYOUT) readback

# Outline, pins, macros, routing layers and chains of the ECO layout against the floorplan.
# It reads the layout as it stands and builds nothing. At the final DEF the placed share
# counts the fill cells too.
eco1-check-floorplan:
	test -s $(ECO1_FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(ECO1_FINAL_DEF) \
	    --settings flow/settings.tcl --lef $(CELL_LEFS)

# The ECO configuration's figures for runs/signoff.csv, in a run of its own
eco1-record: eco1 eco1-synth
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-eco1-record.log

# The ECO's routed block, small enough for the README
runs/layout-eco1.png: $(ECO1_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_FINAL_DEF) IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(ECO1_DIR)/picture.log 2>&1
