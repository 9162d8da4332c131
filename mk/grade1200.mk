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
G1200_SYNTH_SCRIPT ?= tools/synth_1200.tcl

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
# The grade's settings.tcl holds only what differs, and follows the release's settings. A
# release script that a grade script replaces stays beside it as release_NAME, for the grade's
# script to run first. The views and the read-back take their constraints from the folder
# beside the scripts, which holds the release's with the grade's clocks.
$(G1200_FLOW)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard flow/*.tcl) $(G1200_OWN_SCRIPTS) $(SDC_FILES) grades/1200/constraints/clocks.sdc

$(G1200_FLOW)/copied.txt: $(G1200_FLOW)/inputs.stamp
	rm -f $(G1200_FLOW)/*.tcl
	cp flow/*.tcl $(G1200_FLOW)/
	for script in $(filter-out %/settings.tcl,$(G1200_OWN_SCRIPTS)); do \
	    name=$$(basename $$script); \
	    if [ -f flow/$$name ]; then cp flow/$$name $(G1200_FLOW)/release_$$name || exit 1; fi; \
	    cp $$script $(G1200_FLOW)/ || exit 1; \
	done
	if [ -f grades/1200/flow/settings.tcl ]; then \
	    { cat flow/settings.tcl; echo; echo "# Speed grade 1200"; cat grades/1200/flow/settings.tcl; } > $(G1200_FLOW)/settings.tcl; \
	fi
	rm -rf $(G1200_DIR)/constraints && mkdir -p $(G1200_DIR)/constraints
	cp constraints/*.sdc $(G1200_DIR)/constraints/
	cp grades/1200/constraints/clocks.sdc $(G1200_DIR)/constraints/
	ls $(G1200_FLOW) $(G1200_DIR)/constraints > $@

g1200-flow: $(G1200_FLOW)/copied.txt

# The release's targets in a make call with the grade's build folder, sources, constraints,
# scripts and threshold voltages. Synthesis maps to LVT alone; the layout's repair may use
# SLVT. The bench runs of the own checks use the grade's clock.
G1200_VARIABLES = BUILD=$(G1200_DIR) FLOW=$(G1200_FLOW) RTL="$(G1200_RTL)" \
    FUNC_SDC=grades/1200/constraints/func.sdc SHIFT_SDC=grades/1200/constraints/shift.sdc \
    SDC_FILES="$(G1200_SDC_FILES)" SYNTH_SDC_FILE=$(G1200_DIR)/constraints/func.sdc VT_LIST="LVT SLVT" SYNTH_VT_LIST=LVT \
    SYNTH_SCRIPT=$(G1200_SYNTH_SCRIPT) BENCH_PERIOD_NS=$(G1200_PERIOD_NS) CHECK_BENCH=$(G1200_SRC)/tb/gironde_smu_tb.sv \
    G1200_RELEASE_DEF=$(abspath $(G1200_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(G1200_RELEASE_DEF)) \
    FLOW_SCRIPTS_SHARED="$(G1200_FLOW)/slvt.tcl $(G1200_FLOW)/port_registers.tcl"
G1200_MAKE = $(MAKE) $(G1200_VARIABLES)

export G1200_RELEASE_DEF

.PHONY: g1200-synth g1200-floorplan g1200-place g1200-cts g1200-global-route g1200-route g1200 g1200-early
g1200-synth: g1200-source g1200-flow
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

# Power ratios of the placed netlist, without wires, from the bench at the grade's clock
.PHONY: g1200-place-power
g1200-place-power: g1200-place
	$(G1200_MAKE) CHECK_NETLIST=$(G1200_DIR)/place/place.v CHECK_SPEF= CHECK_DIR=$(G1200_DIR)/checks-place check-power

# Trial: release 1.1's sources through the release's own synthesis and placement at 832 ps,
# in release 1.1's outline and pins, with LVT alone, and the analyses that the grade's plan
# is decided from: endpoints ranked against release 1.1's, the four port paths, the SLVT
# share that one repair takes, IR at the floorplan and at placement, and the power ratios
G1200_TRIAL_DIR := $(BUILD)/g1200-trial
G1200_TRIAL_VARIABLES = BUILD=$(G1200_TRIAL_DIR) FLOW=flow RTL="$(patsubst rtl/%,$(G1200_TRIAL_DIR)/src/rtl/%,$(RTL))" \
    FUNC_SDC=grades/1200/constraints/func.sdc SHIFT_SDC=grades/1200/constraints/shift.sdc \
    SDC_FILES="$(G1200_SDC_FILES)" SYNTH_SDC_FILE=$(G1200_DIR)/constraints/func.sdc VT_LIST=LVT BENCH_PERIOD_NS=$(G1200_PERIOD_NS) \
    CHECK_BENCH=$(G1200_TRIAL_DIR)/src/tb/gironde_smu_tb.sv G1200_ANALYSIS_FLOW=$(G1200_FLOW) \
    G1200_RELEASE_DB=$(abspath $(ECO1_FINAL_DB))

.PHONY: g1200-trial g1200-trial-analysis
g1200-trial: g1200-flow $(ECO1_FINAL_DB)
	$(MAKE) g1200-source G1200_DIR=$(G1200_TRIAL_DIR) G1200_OWN_PATCHES=
	$(MAKE) $(G1200_TRIAL_VARIABLES) place
	$(MAKE) $(G1200_TRIAL_VARIABLES) g1200-trial-analysis

# Inside the trial's make call, whose command line its own make calls inherit
TRIAL_ANALYSIS := $(BUILD)/analysis
TRIAL_SLVT_LIBS = $(call vt_corner_libs,SS,LVT SLVT) $(MACRO_LIBS)
TRIAL_SLVT_LEFS = $(foreach vt,LVT SLVT,$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
g1200-trial-analysis: $(PLACE_DB)
	mkdir -p $(TRIAL_ANALYSIS)/release11 $(TRIAL_ANALYSIS)/place $(TRIAL_ANALYSIS)/repair \
	    $(TRIAL_ANALYSIS)/ir-floorplan $(TRIAL_ANALYSIS)/ir-place
	STAGE_DIR=$(TRIAL_ANALYSIS)/release11 DB=$(G1200_RELEASE_DB) SDC=constraints/func.sdc ROUTED=1 CLOCK_TREE_BUILT=1 \
	    LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(G1200_ANALYSIS_FLOW)/endpoint_slack.tcl) \
	    > $(TRIAL_ANALYSIS)/release11/log.txt 2>&1
	STAGE_DIR=$(TRIAL_ANALYSIS)/place DB=$(PLACE_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call RUN_LAYOUT,$(G1200_ANALYSIS_FLOW)/endpoint_slack.tcl) > $(TRIAL_ANALYSIS)/place/log.txt 2>&1
	$(PYTHON) scripts/rank_endpoints.py --reference $(TRIAL_ANALYSIS)/release11/endpoint_slack.txt \
	    --trial $(TRIAL_ANALYSIS)/place/endpoint_slack.txt --bound 168 --watch 40 --top 60 | tee $(TRIAL_ANALYSIS)/ranked.txt
	STAGE_DIR=$(TRIAL_ANALYSIS)/repair DEF=$(PLACE_DEF) SDC=$(FUNC_SDC) LIBS="$(TRIAL_SLVT_LIBS)" CELL_LEFS="$(TRIAL_SLVT_LEFS)" \
	    $(call RUN_LAYOUT,$(G1200_ANALYSIS_FLOW)/trial_repair.tcl) > $(TRIAL_ANALYSIS)/repair/log.txt 2>&1
	grep -E '^(before|after) repair' $(TRIAL_ANALYSIS)/repair/log.txt
	for stage in floorplan place; do \
	    STAGE_DIR=$(TRIAL_ANALYSIS)/ir-$$stage DB=$(BUILD)/$$stage/$$stage.odb SDC=$(FUNC_SDC) LIBS="$(TT_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	        $(call RUN_LAYOUT,$(G1200_ANALYSIS_FLOW)/ir_estimate.tcl) > $(TRIAL_ANALYSIS)/ir-$$stage/log.txt 2>&1 || exit 1; \
	    grep -H 'Percentage drop' $(TRIAL_ANALYSIS)/ir-$$stage/log.txt; \
	done
	$(MAKE) CHECK_NETLIST=$(PLACE_NETLIST) CHECK_SPEF= CHECK_DIR=$(TRIAL_ANALYSIS)/checks check-power

# IR at the planned power on the grade's floorplan and placement
.PHONY: g1200-ir-plan
g1200-ir-plan: g1200-place
	$(G1200_MAKE) g1200-ir-plan-stages

g1200-ir-plan-stages:
	for stage in floorplan place; do \
	    mkdir -p $(BUILD)/ir-$$stage; \
	    STAGE_DIR=$(BUILD)/ir-$$stage DB=$(BUILD)/$$stage/$$stage.odb SDC=$(FUNC_SDC) LIBS="$(TT_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	        $(call RUN_LAYOUT,$(FLOW)/ir_estimate.tcl) > $(BUILD)/ir-$$stage/log.txt 2>&1 || exit 1; \
	    grep -H 'Percentage drop' $(BUILD)/ir-$$stage/log.txt; \
	done

# Bench, record and own checks of the grade
include mk/grade1200_checks.mk

# The grade's routed block, small enough for the README
G1200_CELL_LEFS = $(foreach vt,LVT SLVT,$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
runs/layout-g1200.png: $(G1200_DIR)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(G1200_CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(G1200_DIR)/picture.log 2>&1
