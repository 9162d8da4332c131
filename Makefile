# Gironde-SMU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

TOP := gironde_smu
LANES ?= 3
THREADS ?= 8
PYTHON ?= python3
BUILD ?= build

# Design sources
RTL := $(sort $(wildcard rtl/*.sv))
RTL_FILES := $(RTL) $(RTL_EXTRA)

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_LIST ?= LVT
MACROS := fakeregfile_128x64 fakeram_256x64

vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(call vt_corner_libs,$(1),$(VT_LIST))
vt_corner_libs = $(foreach vt,$(2), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SS_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
TT_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
FF_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)
# Synthesis may map to fewer threshold voltages than the layout's repair may use
SYNTH_VT_LIST ?= $(VT_LIST)
SYNTH_SS_LIBS := $(call vt_corner_libs,SS,$(SYNTH_VT_LIST)) $(MACRO_LIBS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Constraints
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
# Synthesis reads its constraints only from their own folder
SYNTH_SDC_FILE ?= $(FUNC_SDC)

FLOW ?= flow
# Further inputs of the floorplan, such as a layout whose pins it copies
FLOORPLAN_INPUTS ?=

MEASURE = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o $(1)/time.txt

.PHONY: all
all: place

#
# Flow stages
#
# FLOW is the folder of the layout's scripts: the release's own, or a speed grade's copy
# Each stage has a stamp of its inputs' content, rewritten only when that content
# changes, so a stage reruns on a changed input and never on a file's date alone.

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EARLY_DIR := $(BUILD)/signoff-early

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
PLACE_NETLIST := $(PLACE_DIR)/place.v
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/cts.odb
GLOBAL_ROUTE_DIR := $(BUILD)/global_route
GLOBAL_ROUTE_DB := $(GLOBAL_ROUTE_DIR)/global_route.odb
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/route.odb
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
CLOCK_DIR := $(BUILD)/clocks
VIEWS_DIR := $(BUILD)/views

FLOW_SCRIPTS_FLOORPLAN := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/floorplan.tcl \
    $(FLOW)/scan_swap.tcl $(FLOW)/macros.tcl $(FLOW)/pins.tcl $(FLOW)/power_grid.tcl
FLOW_SCRIPTS_PLACE := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl
FLOW_SCRIPTS_CTS := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/corner_slack.tcl $(FLOW)/cts.tcl
FLOW_SCRIPTS_GLOBAL_ROUTE := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/corner_slack.tcl $(FLOW)/global_route.tcl
FLOW_SCRIPTS_ROUTE := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/corner_slack.tcl $(FLOW)/pin_access.tcl $(FLOW)/route.tcl
FLOW_SCRIPTS_ECO := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/corner_slack.tcl $(FLOW)/pin_access.tcl $(FLOW)/eco.tcl $(FLOW)/eco_timing.tcl
# A speed grade's copy may hold release scripts that its own scripts run first
release_twins = $(wildcard $(foreach script,$(1),$(dir $(script))release_$(notdir $(script))))
# and scripts of its own that several stages read
FLOW_SCRIPTS_SHARED ?=

export THREADS LANES PLATFORM_DIR TECH_LEF

# Tool command lines and the equivalence check's target
include tools/tools.mk

.PHONY: synth floorplan place cts global-route route eco gds picture
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(FINAL_DB)
gds: $(FINAL_GDS)
picture: $(PLACE_DIR)/place.png

# Synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_SS_LIBS) --word "LANES=$(LANES)" --word "$(SYNTH_VT_LIST)" \
	    $(if $(filter-out $(FUNC_SDC),$(SYNTH_SDC_FILE)),--word "SDC=$(SYNTH_SDC_FILE)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SYNTH_SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	    RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	    $(call MEASURE,$(SYNTH_DIR)) $(RUN_SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/log.txt
	$(PYTHON) scripts/cell_counts.py $@ $(foreach lib,$(SS_LIBS),--lib $(lib)) > $(SYNTH_DIR)/unit_cells.txt

# Floorplan: outline, macros, pins, taps, power grid and scan flops
$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_NETLIST) $(FLOW_SCRIPTS_FLOORPLAN) $(call release_twins,$(FLOW_SCRIPTS_FLOORPLAN)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(CELL_LEFS) $(FLOORPLAN_INPUTS)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.stamp
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(FLOORPLAN_DIR)) $(call RUN_LAYOUT,$(FLOW)/floorplan.tcl) 2>&1 | tee $(FLOORPLAN_DIR)/log.txt

# Placement
$(PLACE_DIR)/inputs.stamp: $(FLOORPLAN_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_DB) $(FLOW_SCRIPTS_PLACE) $(call release_twins,$(FLOW_SCRIPTS_PLACE)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(CELL_LEFS)

$(PLACE_DB): $(PLACE_DIR)/inputs.stamp
	STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(PLACE_DIR)) $(call RUN_LAYOUT,$(FLOW)/place.tcl) 2>&1 | tee $(PLACE_DIR)/log.txt
# The empty recipe has make read the side files' dates again once the stage has run,
# so that what depends on them is rebuilt
$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DB)
	@:

# Clock tree, then setup and hold repair at SS and FF
$(CTS_DIR)/inputs.stamp: $(PLACE_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_DB) $(FLOW_SCRIPTS_CTS) $(call release_twins,$(FLOW_SCRIPTS_CTS)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS)

$(CTS_DB): $(CTS_DIR)/inputs.stamp
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(CTS_DIR)) $(call RUN_LAYOUT,$(FLOW)/cts.tcl) 2>&1 | tee $(CTS_DIR)/log.txt

# Global route, judged for overflow before the detailed route starts
$(GLOBAL_ROUTE_DIR)/inputs.stamp: $(CTS_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CTS_DB) $(FLOW_SCRIPTS_GLOBAL_ROUTE) $(call release_twins,$(FLOW_SCRIPTS_GLOBAL_ROUTE)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS)

$(GLOBAL_ROUTE_DB): $(GLOBAL_ROUTE_DIR)/inputs.stamp
	STAGE_DIR=$(GLOBAL_ROUTE_DIR) CTS_DB=$(CTS_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(GLOBAL_ROUTE_DIR)) $(call RUN_LAYOUT,$(FLOW)/global_route.tcl) 2>&1 | tee $(GLOBAL_ROUTE_DIR)/log.txt

# Detailed route and filler cells
$(ROUTE_DIR)/inputs.stamp: $(GLOBAL_ROUTE_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(GLOBAL_ROUTE_DB) $(FLOW_SCRIPTS_ROUTE) $(call release_twins,$(FLOW_SCRIPTS_ROUTE)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS)

$(ROUTE_DB): $(ROUTE_DIR)/inputs.stamp
	STAGE_DIR=$(ROUTE_DIR) GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_DB) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(ROUTE_DIR)) $(call RUN_LAYOUT,$(FLOW)/route.tcl) 2>&1 | tee $(ROUTE_DIR)/log.txt

# ECO round on the routed database, with the repair rounds and their extractions inside the
# stage. It reads committed inputs only, so make reruns it on a change of their content and
# never on the sign-off's files or on a date.
ifndef SIGNED_OFF
$(FINAL_DIR)/inputs.stamp: $(ROUTE_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ROUTE_DB) $(FLOW_SCRIPTS_ECO) $(call release_twins,$(FLOW_SCRIPTS_ECO)) $(FLOW_SCRIPTS_SHARED) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS)

$(FINAL_DB): $(FINAL_DIR)/inputs.stamp
	STAGE_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DB) TOP=$(TOP) SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" \
	    CELL_LEFS="$(CELL_LEFS)" $(call MEASURE,$(FINAL_DIR)) $(call RUN_LAYOUT,$(FLOW)/eco.tcl) 2>&1 | tee $(FINAL_DIR)/log.txt
# As for the placement's side files
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)
	@:

# GDS: the DEF streamed by KLayout with the cells' layouts. The SRAMs have no layout of their own.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/$(notdir $(PLATFORM_DIR)).lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fake.*' --output $@ 2>&1 | tee $(FINAL_DIR)/gds.log
else
# After the sign-off run the final layout is only read. Without prerequisites make never
# remakes these files, and it stops if one is missing.
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS):
	@echo "$@ is missing, and the signed-off layout is not rebuilt"; exit 1
endif

# Clock arrival at every register, one session a corner, and its judgement
CORNERS := SS TT FF
CLOCK_TABLES := $(foreach corner,$(CORNERS),$(CLOCK_DIR)/arrival_$(corner).tsv)

$(CLOCK_DIR)/arrival_%.tsv: $(FINAL_DB) $(FLOW)/clock_report.tcl $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(SDC_FILES)
	@mkdir -p $(CLOCK_DIR)
	DB=$(FINAL_DB) ROUTED=1 SDC=$(FUNC_SDC) LIBS="$($*_LIBS)" CELL_LEFS="$(CELL_LEFS)" OUTPUT=$@ \
	    $(call RUN_LAYOUT,$(FLOW)/clock_report.tcl) > $(CLOCK_DIR)/log_$*.txt 2>&1

# Further options of the report, such as an earlier layout's insertion delay to hold
CLOCK_REPORT_FLAGS ?=

.PHONY: clock-report
clock-report: $(CLOCK_TABLES) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(foreach corner,$(CORNERS),$(corner)=$(CLOCK_DIR)/arrival_$(corner).tsv) \
	    --output $(CLOCK_DIR)/report.txt $(CLOCK_REPORT_FLAGS)

# Layout pictures, drawn by OpenROAD from the DEF
$(PLACE_DIR)/place.png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE=$@ TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# The routed block, small enough for the README
runs/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

#
# Hand-off views
#

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
    $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
    $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, clipped to the L
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) $(FLOW)/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract DB=$(FINAL_DB) TOP=$(TOP) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" OUT_DIR=$(VIEWS_DIR) \
	    $(call RUN_LAYOUT,$(FLOW)/views.tcl) > $(VIEWS_DIR)/log_abstract.txt 2>&1

# Each mode's constraints with the reference pins of the port budgets resolved, chosen on
# the SS parasitics
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) $(FLOW)/views.tcl $(SDC_FILES) $(VIEWS_DIR)/$(TOP)_SS.spef
	@mkdir -p $(VIEWS_DIR)
	VIEW=constraints MODE=$* DB=$(FINAL_DB) TOP=$(TOP) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef OUT_DIR=$(VIEWS_DIR) \
	    $(call RUN_LAYOUT,$(FLOW)/views.tcl) > $(VIEWS_DIR)/log_$*.txt 2>&1

# Liberty and SPEF, one session a corner with only that corner's libraries, since with
# several corners loaded the fast view takes the slow clock-to-output
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(FINAL_DB) $(FLOW)/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	VIEW=timing CORNER=$* DB=$(FINAL_DB) TOP=$(TOP) LIBS="$($*_LIBS)" CELL_LEFS="$(CELL_LEFS)" OUT_DIR=$(VIEWS_DIR) \
	    $(call RUN_LAYOUT,$(FLOW)/views.tcl) > $(VIEWS_DIR)/log_$*.txt 2>&1

#
# Sign-off: release 1.0, ECO 1, speed grade 1200, the compact outline, the spare-cell base,
# ECO 2, the power recovery and the large-cache derivative from a clean build to GDS, then every
# check of all eight, then ECO 3 on each of them (signoff-eco3)
#
# Each run holds the release bars, so nothing may stand open, and compares its figures with
# runs/signoff.csv. SIGNOFF_FLAGS adds options of the command's own. The power recovery alone
# runs without them while signoff/pending lists one of its items, and an own check of its
# fails the run unless signoff/pending lists it as gironde_smu_lp/TARGET. The large-cache
# derivative is held the same way, and its locked bench, views and read-back run too.
# The clock reports and the checks read the signed-off layouts as they are (SIGNED_OFF), and
# the run fails if a final DEF has changed between the start of the sign-off and the end of the
# checks, since the figures would then belong to another layout.

.PHONY: signoff release
signoff:
	$(MAKE) $(FINAL_GDS) $(SYNTH_NETLIST)
	$(MAKE) eco1 eco1-synth
	$(MAKE) g1200 g1200-synth
	$(MAKE) compact compact-synth
	$(MAKE) eco2 spares-synth eco2-synth
	$(MAKE) lp lp-synth
	$(MAKE) cache128 cache128-synth
	@mkdir -p build
	status=0; \
	signed=$$(sha256sum < $(FINAL_DEF)) || status=1; \
	eco1_signed=$$(sha256sum < $(ECO1_FINAL_DEF)) || status=1; \
	g1200_signed=$$(sha256sum < $(G1200_FINAL_DEF)) || status=1; \
	compact_signed=$$(sha256sum < $(COMPACT_FINAL_DEF)) || status=1; \
	spares_signed=$$(sha256sum < $(SPARES_FINAL_DEF)) || status=1; \
	eco2_signed=$$(sha256sum < $(ECO2_FINAL_DEF)) || status=1; \
	lp_signed=$$(sha256sum < $(LP_FINAL_DEF)) || status=1; \
	cache128_signed=$$(sha256sum < $(CACHE128_FINAL_DEF)) || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log || status=1; \
	$(MAKE) SIGNED_OFF=1 clock-report || status=1; \
	$(MAKE) SIGNED_OFF=1 checks || status=1; \
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-eco1.log || status=1; \
	$(MAKE) $(ECO1_LAYOUT) clock-report || status=1; \
	$(MAKE) $(ECO1_LAYOUT) checks || status=1; \
	$(MAKE) eco1-check-floorplan || status=1; \
	signoff run signoff/$(TOP)_1200.toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-1200.log || status=1; \
	$(G1200_MAKE) $(G1200_LAYOUT) clock-report || status=1; \
	$(G1200_MAKE) $(G1200_LAYOUT) checks || status=1; \
	$(MAKE) g1200-check-floorplan || status=1; \
	signoff run signoff/$(TOP)_compact.toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-compact.log || status=1; \
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) clock-report || status=1; \
	$(COMPACT_MAKE) $(COMPACT_LAYOUT) checks || status=1; \
	$(MAKE) compact-check-floorplan || status=1; \
	signoff run signoff/$(TOP)_spares.toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-spares.log || status=1; \
	$(SPARES_MAKE) $(SPARES_LAYOUT) clock-report || status=1; \
	$(SPARES_MAKE) $(SPARES_LAYOUT) checks || status=1; \
	$(MAKE) spares-check-floorplan || status=1; \
	signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) -D build=$(BUILD) --release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-eco2.log || status=1; \
	$(SPARES_MAKE) $(ECO2_LAYOUT) clock-report || status=1; \
	$(SPARES_MAKE) $(ECO2_LAYOUT) checks || status=1; \
	$(MAKE) eco2-check-floorplan || status=1; \
	$(MAKE) power-split-test isolation-check-test || status=1; \
	lp_release=--release; grep -q '^$(TOP)_lp:' signoff/pending 2>/dev/null && lp_release=; \
	signoff run signoff/$(TOP)_lp.toml -j $(THREADS) -D build=$(BUILD) $$lp_release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-lp.log || status=1; \
	for check in clock-report $(LP_OWN_CHECKS); do \
	    $(LP_MAKE) $(LP_LAYOUT) $$check && continue; \
	    if grep -q "^$(TOP)_lp/$$check " signoff/pending 2>/dev/null; then \
	        echo "OPEN: $$check of $(TOP)_lp fails, as signoff/pending lists"; \
	    else \
	        status=1; \
	    fi; \
	done; \
	$(MAKE) lp-check-floorplan || status=1; \
	cache128_release=--release; grep -q '^$(TOP)_cache128:' signoff/pending 2>/dev/null && cache128_release=; \
	signoff run signoff/$(TOP)_cache128.toml -j $(THREADS) -D build=$(BUILD) $$cache128_release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-cache128.log || status=1; \
	for check in clock-report $(CACHE128_OWN_CHECKS); do \
	    $(CACHE128_MAKE) $(CACHE128_LAYOUT) $$check && continue; \
	    if grep -q "^$(TOP)_cache128/$$check " signoff/pending 2>/dev/null; then \
	        echo "OPEN: $$check of $(TOP)_cache128 fails, as signoff/pending lists"; \
	    else \
	        status=1; \
	    fi; \
	done; \
	$(MAKE) cache128-check-floorplan cache128-readback cache128-locked-bench || status=1; \
	checked=$$(sha256sum < $(FINAL_DEF)) || status=1; \
	eco1_checked=$$(sha256sum < $(ECO1_FINAL_DEF)) || status=1; \
	g1200_checked=$$(sha256sum < $(G1200_FINAL_DEF)) || status=1; \
	compact_checked=$$(sha256sum < $(COMPACT_FINAL_DEF)) || status=1; \
	spares_checked=$$(sha256sum < $(SPARES_FINAL_DEF)) || status=1; \
	eco2_checked=$$(sha256sum < $(ECO2_FINAL_DEF)) || status=1; \
	lp_checked=$$(sha256sum < $(LP_FINAL_DEF)) || status=1; \
	cache128_checked=$$(sha256sum < $(CACHE128_FINAL_DEF)) || status=1; \
	if [ -z "$$signed" ] || [ "$$checked" != "$$signed" ]; then \
	    echo "FAIL: $(FINAL_DEF) changed during the sign-off runs and the checks ($${signed%% *} before, $${checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$eco1_signed" ] || [ "$$eco1_checked" != "$$eco1_signed" ]; then \
	    echo "FAIL: $(ECO1_FINAL_DEF) changed during the sign-off runs and the checks ($${eco1_signed%% *} before, $${eco1_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$g1200_signed" ] || [ "$$g1200_checked" != "$$g1200_signed" ]; then \
	    echo "FAIL: $(G1200_FINAL_DEF) changed during the sign-off runs and the checks ($${g1200_signed%% *} before, $${g1200_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$compact_signed" ] || [ "$$compact_checked" != "$$compact_signed" ]; then \
	    echo "FAIL: $(COMPACT_FINAL_DEF) changed during the sign-off runs and the checks ($${compact_signed%% *} before, $${compact_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$spares_signed" ] || [ "$$spares_checked" != "$$spares_signed" ]; then \
	    echo "FAIL: $(SPARES_FINAL_DEF) changed during the sign-off runs and the checks ($${spares_signed%% *} before, $${spares_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$eco2_signed" ] || [ "$$eco2_checked" != "$$eco2_signed" ]; then \
	    echo "FAIL: $(ECO2_FINAL_DEF) changed during the sign-off runs and the checks ($${eco2_signed%% *} before, $${eco2_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$lp_signed" ] || [ "$$lp_checked" != "$$lp_signed" ]; then \
	    echo "FAIL: $(LP_FINAL_DEF) changed during the sign-off runs and the checks ($${lp_signed%% *} before, $${lp_checked%% *} after)"; \
	    status=1; \
	fi; \
	if [ -z "$$cache128_signed" ] || [ "$$cache128_checked" != "$$cache128_signed" ]; then \
	    echo "FAIL: $(CACHE128_FINAL_DEF) changed during the sign-off runs and the checks ($${cache128_signed%% *} before, $${cache128_checked%% *} after)"; \
	    status=1; \
	fi; \
	$(MAKE) signoff-eco3 || status=1; \
	exit $$status

release: signoff

# The record of figures is written in a run of its own, since a release run compares with it
.PHONY: record
record:
	$(MAKE) $(FINAL_GDS) $(SYNTH_NETLIST)
	@mkdir -p build
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-record.log

#
# Checks
#

.PHONY: early check-floorplan ci-flow

# Constraints and taps of the placed design, by the sign-off command
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF) --out $(EARLY_DIR)

# Placed design and flow settings against the floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DEF) \
	    --settings flow/settings.tcl --lef $(CELL_LEFS)

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) $(EQUIVALENCE_TARGET)
	$(MAKE) early
	$(MAKE) check-floorplan

#
# Continuous integration
#

.PHONY: ci
# Every step runs, and the summary counts them; any failure fails the whole run
# ECO 3's bench runs on each set of sources it patches; the compact outline's and the spare-cell
# base's are release 1.1's, byte for byte, so eco3-eco1-bench stands for both
CI_STEPS := model-test convert-test function ci-flow check-floorplan-test eco1-model-test eco1-bench g1200-bench compact-ci-flow \
    check-pool-test def-masks-test listed-miss-test spares-ci-flow eco2-model-test eco2-bench lp-bench lp-ci-flow cache128-bench cache128-locked-bench \
    cache128-ci-flow eco3-base-bench eco3-eco1-bench eco3-g1200-bench eco3-eco2-bench eco3-lp-bench eco3-cache128-bench \
    eco3-cache128-locked-bench
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIVALENCE_DIR) $(EARLY_DIR) $(CTS_DIR) \
	    $(GLOBAL_ROUTE_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(CLOCK_DIR) $(VIEWS_DIR)

# Verification targets
include mk/verify.mk

# Checks of targets the sign-off command does not measure
include mk/checks.mk

# Read-back of the hand-off views
include mk/handoff.mk
include mk/eco1.mk

# Speed grade 1200
include mk/grade1200.mk

# Compact outline
include mk/compact.mk

# Spare-cell base and ECO 2 on it
include mk/spares.mk
include mk/eco2.mk

# Power recovery on the compact outline
include mk/lp.mk
include mk/lp_walk.mk

# Large-cache derivative, release 1.6
include mk/cache128.mk
include mk/cache128_checks.mk

# Standard-cell power by kind of cell
include mk/power_split.mk

# ECO 3 on every configuration
include mk/eco3.mk
