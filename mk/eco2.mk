# ECO 2: ALWAYS depth function and id version 2, metal-only on the spare-cell base
#
# ECO 2's patches in eco/eco2/ go on top of ECO 1's, in a copy of the release's sources in
# the build folder. The release's sources and ECO 1's patches stay as they are.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
# As for ECO 1, the patches add no RTL file, so the list is known before the copy exists
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

.PHONY: eco2-source eco2-model-test eco2-bench eco2-function

# Patched copy of the sources
$(ECO2_SRC)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_BASE) $(ECO2_PATCHES)

$(ECO2_SRC)/applied.txt: $(ECO2_SRC)/inputs.stamp
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/macros $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	mkdir -p $(ECO2_SRC)
	cp -r rtl macros tb model tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    echo "== $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done > $@.part
	mv $@.part $@

eco2-source: $(ECO2_SRC)/applied.txt

# Patched reference model and its cases
eco2-model-test: eco2-source
	cd $(ECO2_SRC) && $(PYTHON) -m unittest tests/test_model.py
	cd $(ECO2_SRC) && $(PYTHON) model/gen_cases.py --check

# Patched bench on the patched RTL, by the sign-off command
eco2-bench: eco2-source
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out $(BUILD)/signoff-eco2-bench -j $(THREADS)

eco2-function: eco2-source
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-eco2-function -j $(THREADS)

# Patched RTL through the release's synthesis, for the equivalence checks
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

$(ECO2_SYNTH_DIR)/inputs.stamp: $(ECO2_SRC)/applied.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(SS_LIBS) \
	    --word "LANES=$(LANES)" --word "$(VT_LIST)"

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.stamp
	rm -rf $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/hints
	SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	    RTL_FILES="$(ECO2_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(call MEASURE,$(ECO2_SYNTH_DIR)) $(RUN_SYNTHESIS) 2>&1 | tee $(ECO2_SYNTH_DIR)/log.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_NETLIST)

# Metal-only edit on the spare-cell base
-include mk/eco2_layout.mk
