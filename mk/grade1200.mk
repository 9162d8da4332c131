# Speed grade 1200: release 1.1's function at a core period of 832 ps, in release 1.1's outline
# and pins, signed off as gironde_smu_1200
#
# The grade's sources are release 1.0's with ECO 1's patches and then the grade's own timing
# patches (grades/1200/*.patch), applied to a copy in the build folder. Its layout is the
# release's flow run again in a make call of its own: its build folder, its sources, its
# constraints (grades/1200/constraints, where only the clocks differ), and a copy of the
# release's layout scripts with the grade's own scripts laid over it (grades/1200/flow).
# The release's files are only read.

G1200_DIR := $(BUILD)/g1200
G1200_SRC := $(G1200_DIR)/src
G1200_FLOW := $(G1200_DIR)/flow
G1200_OWN_PATCHES ?= $(sort $(wildcard grades/1200/*.patch))
G1200_PATCHES := $(ECO1_PATCHES) $(G1200_OWN_PATCHES)
G1200_OWN_SCRIPTS := $(sort $(wildcard grades/1200/flow/*.tcl))
G1200_RTL := $(patsubst rtl/%,$(G1200_SRC)/rtl/%,$(RTL))
G1200_SDC_FILES := $(wildcard constraints/*.sdc grades/1200/constraints/*.sdc)
G1200_PERIOD_NS := 0.832

# Release 1.1's final layout, whose outline, pins and clock insertion the grade keeps
G1200_RELEASE_DEF := $(ECO1_FINAL_DEF)

.PHONY: g1200-source g1200-flow

# Patched copy of the sources: ECO 1's patches, then the grade's
$(G1200_SRC)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_BASE) $(G1200_PATCHES)

$(G1200_SRC)/applied.txt: $(G1200_SRC)/inputs.stamp
	rm -rf $(G1200_SRC)/rtl $(G1200_SRC)/macros $(G1200_SRC)/tb $(G1200_SRC)/model $(G1200_SRC)/tests
	mkdir -p $(G1200_SRC)
	cp -r rtl macros tb model tests $(G1200_SRC)/
	for patch in $(G1200_PATCHES); do \
	    echo "== $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(G1200_SRC) < $$patch || exit 1; \
	done > $@.part
	mv $@.part $@

g1200-source: $(G1200_SRC)/applied.txt

# The grade's layout scripts: the release's, with the grade's own files laid over them.
# The grade's settings.tcl holds only what differs, and follows the release's settings.
$(G1200_FLOW)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard flow/*.tcl) $(G1200_OWN_SCRIPTS)

$(G1200_FLOW)/copied.txt: $(G1200_FLOW)/inputs.stamp
	rm -f $(G1200_FLOW)/*.tcl
	cp flow/*.tcl $(G1200_FLOW)/
	for script in $(filter-out %/settings.tcl,$(G1200_OWN_SCRIPTS)); do cp $$script $(G1200_FLOW)/ || exit 1; done
	if [ -f grades/1200/flow/settings.tcl ]; then \
	    { cat flow/settings.tcl; echo; echo "# Speed grade 1200"; cat grades/1200/flow/settings.tcl; } > $(G1200_FLOW)/settings.tcl; \
	fi
	ls $(G1200_FLOW) > $@

g1200-flow: $(G1200_FLOW)/copied.txt

# The release's targets in a make call with the grade's build folder, sources, constraints,
# scripts and threshold voltages. Synthesis maps to LVT alone; the layout's repair may use
# SLVT. The bench runs of the own checks use the grade's clock.
G1200_VARIABLES = BUILD=$(G1200_DIR) FLOW=$(G1200_FLOW) RTL="$(G1200_RTL)" \
    FUNC_SDC=grades/1200/constraints/func.sdc SHIFT_SDC=grades/1200/constraints/shift.sdc \
    SDC_FILES="$(G1200_SDC_FILES)" VT_LIST="LVT SLVT" SYNTH_VT_LIST=LVT \
    BENCH_PERIOD_NS=$(G1200_PERIOD_NS) CHECK_BENCH=$(G1200_SRC)/tb/gironde_smu_tb.sv \
    G1200_RELEASE_DEF=$(abspath $(G1200_RELEASE_DEF))
G1200_MAKE = $(MAKE) $(G1200_VARIABLES)

export G1200_RELEASE_DEF

.PHONY: g1200-synth g1200-floorplan g1200-place g1200-cts g1200-global-route g1200-route g1200 g1200-early
g1200-synth: g1200-source
	$(G1200_MAKE) synth

g1200-floorplan: g1200-source g1200-flow $(G1200_RELEASE_DEF)
	$(G1200_MAKE) floorplan

g1200-place: g1200-floorplan
	$(G1200_MAKE) place

g1200-cts: g1200-place
	$(G1200_MAKE) cts

g1200-global-route: g1200-cts
	$(G1200_MAKE) global-route

g1200-route: g1200-global-route
	$(G1200_MAKE) route

g1200: g1200-route
	$(G1200_MAKE) gds

g1200-early: g1200-place
	signoff run signoff/$(TOP)_1200.toml --early $(G1200_DIR)/place/place.def --out $(G1200_DIR)/signoff-early
