# ECO 3: resolve_base taken into the input buffer with the rast_last beat, on each signed-off
# layout
#
# The patches in eco/eco3/ go on top of a configuration's own sources, in a copy in the
# configuration's build folder (BUILD/eco3). The rules below run inside the configuration's own
# make call, so synthesis, libraries, constraints and layout scripts are the configuration's,
# and its signed-off layout is only read (SIGNED_OFF). ECO3_FROM is the folder of the sources
# that the patches go on.

ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_FROM ?= .
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_RTL = $(foreach file,$(RTL),$(ECO3_SRC)/rtl/$(notdir $(file)))
ECO3_FINAL_DIR = $(ECO3_DIR)/final
ECO3_FINAL_DB = $(ECO3_FINAL_DIR)/$(TOP).odb
ECO3_FINAL_DEF = $(ECO3_FINAL_DIR)/$(TOP).def
ECO3_FINAL_NETLIST = $(ECO3_FINAL_DIR)/$(TOP).v
ECO3_FINAL_GDS = $(ECO3_FINAL_DIR)/$(TOP).gds
ECO3_SYNTH_NETLIST = $(ECO3_DIR)/synth/$(TOP).v

# The layout edit runs on four threads, so it repeats exactly whatever THREADS is given
ECO3_THREADS := 4

.PHONY: eco3-source eco3-synth eco3-layout eco3-gds

# Patched copy of the configuration's sources
$(ECO3_SRC)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(foreach folder,rtl macros tb model tests,$(sort $(wildcard $(ECO3_FROM)/$(folder)/*.* $(ECO3_FROM)/$(folder)/*/*.*))) \
	    $(ECO3_PATCHES)

$(ECO3_SRC)/applied.txt: $(ECO3_SRC)/inputs.stamp
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/macros $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/tests
	mkdir -p $(ECO3_SRC)
	cp -r $(foreach folder,rtl macros tb model tests,$(ECO3_FROM)/$(folder)) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    echo "== $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done > $@.part
	mv $@.part $@

eco3-source: $(ECO3_SRC)/applied.txt

# The patched RTL through the configuration's own synthesis, for the sign-off and the names
# of the new registers
eco3-synth: eco3-source
	$(MAKE) BUILD=$(ECO3_DIR) RTL="$(ECO3_RTL)" $(ECO3_SYNTH_NETLIST)

# Layout edit on the configuration's final database: the plan is found on its netlist, then
# applied, placed, routed and repaired by ECO 1's stage script, which takes any plan
ECO3_SCRIPTS := scripts/eco3_netlist.py scripts/eco1_netlist.py scripts/eco1_changes.py scripts/check_floorplan.py
ECO3_STAGE_SCRIPTS = $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/strict_sdc.tcl $(FLOW)/corner_slack.tcl \
    $(FLOW)/pin_access.tcl $(FLOW)/eco_timing.tcl $(FLOW)/eco1.tcl $(FLOW)/eco1_procs.tcl

# Only in the ECO's own make call (ECO3_EDIT), never in the calls that check its layout, where
# FINAL_DIR is the ECO's
ifdef ECO3_EDIT
# A start database without global connection rules (ECO3_SUPPLY_RULES) gets them back first
ECO3_START_DB = $(if $(ECO3_SUPPLY_RULES),$(ECO3_FINAL_DIR)/start.odb,$(FINAL_DB))

$(ECO3_FINAL_DIR)/inputs.stamp: $(ECO3_SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_DEF) $(ECO3_SYNTH_NETLIST) $(ECO3_STAGE_SCRIPTS) \
	    $(ECO3_SCRIPTS) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS) $(if $(ECO3_SUPPLY_RULES),eco/eco3/supply_rules.tcl) \
	    --word "THREADS=$(ECO3_THREADS)"

$(ECO3_FINAL_DB): private override THREADS := $(ECO3_THREADS)
$(ECO3_FINAL_DB): $(ECO3_FINAL_DIR)/inputs.stamp
	rm -f $(ECO3_FINAL_DB) $(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_DIR)/edit.tcl $(ECO3_FINAL_DIR)/changes.txt
	$(PYTHON) scripts/eco3_netlist.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --reference $(ECO3_SYNTH_NETLIST) \
	    --settings $(FLOW)/settings.tcl $(foreach lib,$(SS_LIBS),--lib $(lib)) --output $(ECO3_FINAL_DIR)/edit.tcl \
	    2>&1 | tee $(ECO3_FINAL_DIR)/log.txt
	$(if $(ECO3_SUPPLY_RULES),START_DB=$(FINAL_DB) OUTPUT_DB=$(ECO3_START_DB) $(call RUN_LAYOUT,eco/eco3/supply_rules.tcl) \
	    2>&1 | tee -a $(ECO3_FINAL_DIR)/log.txt)
	STAGE_DIR=$(ECO3_FINAL_DIR) START_DB=$(ECO3_START_DB) EDIT_PLAN=$(ECO3_FINAL_DIR)/edit.tcl TOP=$(TOP) SDC=$(FUNC_SDC) \
	    LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(ECO3_FINAL_DIR)) $(call RUN_LAYOUT,$(FLOW)/eco1.tcl) 2>&1 | tee -a $(ECO3_FINAL_DIR)/log.txt
	$(PYTHON) scripts/eco1_changes.py --start $(FINAL_DEF) --result $(ECO3_FINAL_DEF) --output $(ECO3_FINAL_DIR)/changes.txt \
	    2>&1 | tee -a $(ECO3_FINAL_DIR)/log.txt
$(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST): $(ECO3_FINAL_DB)
	@:

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS ?= $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(ECO3_FINAL_GDS): $(ECO3_FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO3_FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/$(notdir $(PLATFORM_DIR)).lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fake.*' --output $@ 2>&1 | tee $(ECO3_FINAL_DIR)/gds.log

eco3-layout: eco3-synth
	$(MAKE) $(ECO3_FINAL_GDS)
endif

# ECO 3 on each configuration, in the configuration's own make call
ECO3_CONFIGS := base eco1 g1200 compact spares eco2 lp cache128
ECO3_CALL_base = $(MAKE) SIGNED_OFF=1 ECO3_EDIT=1
ECO3_CALL_eco1 = $(MAKE) SIGNED_OFF=1 ECO3_EDIT=1 BUILD=$(BUILD)/eco1 RTL="$(ECO1_RTL)" ECO3_FROM=$(ECO1_SRC)
ECO3_CALL_g1200 = $(G1200_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 ECO3_FROM=$(G1200_SRC)
ECO3_CALL_compact = $(COMPACT_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 ECO3_FROM=$(COMPACT_SRC)
ECO3_CALL_spares = $(SPARES_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 ECO3_FROM=$(SPARES_SRC)
ECO3_CALL_eco2 = $(SPARES_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 BUILD=$(BUILD)/eco2 RTL="$(ECO2_RTL)" ECO3_FROM=$(ECO2_SRC) \
    ECO3_SUPPLY_RULES=1
ECO3_CALL_lp = $(LP_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 ECO3_FROM=$(LP_SRC)
ECO3_CALL_cache128 = $(CACHE128_MAKE) SIGNED_OFF=1 ECO3_EDIT=1 ECO3_FROM=$(CACHE128_SRC)

# What each configuration's ECO starts from: its patched sources and its final layout
ECO3_SOURCE_eco1 = $(ECO1_SRC)/applied.txt
$(foreach config,g1200 compact spares eco2 lp cache128,$(eval ECO3_SOURCE_$(config) = $(config)-source))
ECO3_START_base = $(FINAL_GDS)
$(foreach config,eco1 g1200 compact spares eco2 lp cache128,$(eval ECO3_START_$(config) = $(config)))
# The layout and synthesis targets make the sources too, since ECO 2's layout builds none
$(foreach config,$(ECO3_CONFIGS),$(eval eco3-$(config)-source eco3-$(config)-synth eco3-$(config): $(ECO3_SOURCE_$(config))))
$(foreach config,$(ECO3_CONFIGS),$(eval eco3-$(config): $(ECO3_START_$(config))))

.PHONY: $(foreach config,$(ECO3_CONFIGS),eco3-$(config) eco3-$(config)-synth eco3-$(config)-source)
$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-source): eco3-%-source:
	$(ECO3_CALL_$*) eco3-source

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-synth): eco3-%-synth:
	$(ECO3_CALL_$*) eco3-synth

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)): eco3-%:
	$(ECO3_CALL_$*) eco3-layout

# Each configuration's build folder, sources, own-check call and floorplan check. The own
# checks are the configuration's, on the ECO layout as signed off.
ECO3_BUILD_base = $(BUILD)
ECO3_BUILD_eco1 = $(BUILD)/eco1
ECO3_BUILD_g1200 = $(G1200_DIR)
ECO3_BUILD_compact = $(COMPACT_DIR)
ECO3_BUILD_spares = $(SPARES_DIR)
ECO3_BUILD_eco2 = $(ECO2_DIR)
ECO3_BUILD_lp = $(LP_DIR)
ECO3_BUILD_cache128 = $(CACHE128_DIR)

ECO3_NAME_base = $(TOP)_eco3
ECO3_NAME_g1200 = $(TOP)_1200_eco3
$(foreach config,eco1 compact spares eco2 lp cache128,$(eval ECO3_NAME_$(config) = $(TOP)_$(config)_eco3))

ECO3_FROM_RTL_base = $(RTL)
ECO3_FROM_RTL_eco1 = $(ECO1_RTL)
ECO3_FROM_RTL_g1200 = $(G1200_RTL)
ECO3_FROM_RTL_compact = $(COMPACT_RTL)
ECO3_FROM_RTL_spares = $(SPARES_RTL)
ECO3_FROM_RTL_eco2 = $(ECO2_RTL)
ECO3_FROM_RTL_lp = $(LP_RTL)
ECO3_FROM_RTL_cache128 = $(CACHE128_RTL)

ECO3_CHECKS_CALL_base = $(MAKE) SIGNED_OFF=1
ECO3_CHECKS_CALL_eco1 = $(MAKE) $(ECO1_LAYOUT)
ECO3_CHECKS_CALL_g1200 = $(G1200_MAKE) $(G1200_LAYOUT)
ECO3_CHECKS_CALL_compact = $(COMPACT_MAKE) $(COMPACT_LAYOUT)
ECO3_CHECKS_CALL_spares = $(SPARES_MAKE) $(SPARES_LAYOUT)
ECO3_CHECKS_CALL_eco2 = $(SPARES_MAKE) $(ECO2_LAYOUT)
ECO3_CHECKS_CALL_lp = $(LP_MAKE) $(LP_LAYOUT)
ECO3_CHECKS_CALL_cache128 = $(CACHE128_MAKE) $(CACHE128_LAYOUT)

ECO3_OWN_CHECKS = check-vt check-gating check-power check-isolation check-scan check-reset-x
ECO3_OWN_CHECKS_lp = $(LP_OWN_CHECKS)

ECO3_FLOORPLAN_base = eco1-check-floorplan ECO1_FINAL_DEF
ECO3_FLOORPLAN_eco1 = eco1-check-floorplan ECO1_FINAL_DEF
ECO3_FLOORPLAN_g1200 = g1200-check-floorplan G1200_FINAL_DEF
ECO3_FLOORPLAN_compact = compact-check-floorplan COMPACT_FINAL_DEF
ECO3_FLOORPLAN_spares = spares-check-floorplan SPARES_FINAL_DEF
ECO3_FLOORPLAN_eco2 = eco2-check-floorplan ECO2_FINAL_DEF
ECO3_FLOORPLAN_lp = lp-check-floorplan LP_FINAL_DEF
ECO3_FLOORPLAN_cache128 = cache128-check-floorplan CACHE128_FINAL_DEF

# The release's clock report of each configuration, which the ECO's report may hold its own to
ECO3_REFERENCE_base =
ECO3_REFERENCE_eco1 =
$(foreach config,g1200 compact spares eco2 lp,$(eval ECO3_REFERENCE_$(config) = $(config)-clock-report))
ECO3_REFERENCE_cache128 =

eco3_dir = $(ECO3_BUILD_$(1))/eco3
eco3_layout = SIGNED_OFF=1 FINAL_DIR=$(call eco3_dir,$(1))/final CLOCK_DIR=$(call eco3_dir,$(1))/clocks \
    VIEWS_DIR=$(call eco3_dir,$(1))/views CHECK_DIR=$(call eco3_dir,$(1))/checks READBACK_DIR=$(call eco3_dir,$(1))/readback \
    CHECK_SCAN_RECORD=$(call eco3_dir,$(1))/final/log.txt CHECK_BENCH=$(call eco3_dir,$(1))/src/tb/gironde_smu_tb.sv \
    RTL="$(foreach file,$(ECO3_FROM_RTL_$(1)),$(call eco3_dir,$(1))/src/rtl/$(notdir $(file)))"
eco3_checks = $(or $(ECO3_OWN_CHECKS_$(1)),$(ECO3_OWN_CHECKS))

ECO3_TARGETS := bench record clock-report checks check-floorplan views readback signoff
.PHONY: $(foreach config,$(ECO3_CONFIGS),$(foreach target,$(ECO3_TARGETS),eco3-$(config)-$(target)))

# The patched bench on the patched RTL, by the sign-off command
$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-bench): eco3-%-bench: eco3-%-source
	signoff run signoff/$(ECO3_NAME_$*).toml --only lock,design,bench --out $(BUILD)/signoff-$(ECO3_NAME_$*)-bench -j $(THREADS)

# The figures for runs/signoff.csv, in a run of their own
$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-record): eco3-%-record: eco3-%
	signoff run signoff/$(ECO3_NAME_$*).toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-$(ECO3_NAME_$*)-record.log

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-clock-report): eco3-%-clock-report: eco3-%
	$(if $(ECO3_REFERENCE_$*),$(MAKE) $(ECO3_REFERENCE_$*))
	$(ECO3_CHECKS_CALL_$*) $(call eco3_layout,$*) clock-report

# Each check runs, and the target fails if any failed
$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-checks): eco3-%-checks: eco3-%
	status=0; \
	for check in $(call eco3_checks,$*); do \
	    $(ECO3_CHECKS_CALL_$*) $(call eco3_layout,$*) $$check || { echo "FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-check-floorplan): eco3-%-check-floorplan:
	$(MAKE) $(word 1,$(ECO3_FLOORPLAN_$*)) $(word 2,$(ECO3_FLOORPLAN_$*))=$(call eco3_dir,$*)/final/$(TOP).def

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-views): eco3-%-views: eco3-%
	$(ECO3_CHECKS_CALL_$*) $(call eco3_layout,$*) views

$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-readback): eco3-%-readback: eco3-%-views
	$(ECO3_CHECKS_CALL_$*) $(call eco3_layout,$*) readback

# Sign-off of one configuration with the release bars, as make signoff runs the others: the
# command, the clock report, each own check (a failure is open only where signoff/pending
# lists it as NAME/CHECK), the read-back where ECO3_READBACK names the configuration and the
# floorplan check, on a final DEF that must not change meanwhile
$(foreach config,$(ECO3_CONFIGS),eco3-$(config)-signoff): eco3-%-signoff: eco3-% eco3-%-synth
	@mkdir -p build
	status=0; name=$(ECO3_NAME_$*); def=$(call eco3_dir,$*)/final/$(TOP).def; \
	signed=$$(sha256sum < $$def) || status=1; \
	release=--release; grep -q "^$$name:" signoff/pending 2>/dev/null && release=; \
	signoff run signoff/$$name.toml -j $(THREADS) -D build=$(BUILD) $$release $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-$$name.log || status=1; \
	$(MAKE) eco3-$*-clock-report || status=1; \
	for check in $(call eco3_checks,$*); do \
	    $(ECO3_CHECKS_CALL_$*) $(call eco3_layout,$*) $$check && continue; \
	    if grep -q "^$$name/$$check " signoff/pending 2>/dev/null; then \
	        echo "OPEN: $$check of $$name fails, as signoff/pending lists"; \
	    else \
	        status=1; \
	    fi; \
	done; \
	if [ -n "$(filter $*,$(ECO3_READBACK))" ]; then \
	    report=$(call eco3_dir,$*)/readback/report.txt; \
	    rm -f $$report; \
	    $(MAKE) eco3-$*-readback; \
	    $(PYTHON) scripts/listed_miss.py --report $$report --status $$? --pending signoff/pending --key $$name/readback || status=1; \
	fi; \
	$(MAKE) eco3-$*-check-floorplan $(ECO3_EXTRA_$*) || status=1; \
	checked=$$(sha256sum < $$def) || status=1; \
	if [ -z "$$signed" ] || [ "$$checked" != "$$signed" ]; then \
	    echo "FAIL: $$def changed during the sign-off run and the checks"; \
	    status=1; \
	fi; \
	exit $$status

# The power recovery's and the derivative's views are read back. A failure stays open only
# while the row NAME/readback in signoff/pending quotes each FAIL line of the report, so a miss
# that grows, moves or goes away fails the run.
ECO3_READBACK := lp cache128

# The derivative's locked bench runs, as for release 1.6: here release 1.5's bench with ECO 3's
# bench patch, on the derivative's sources with ECO 3
ECO3_EXTRA_cache128 = eco3-cache128-locked-bench

.PHONY: eco3-cache128-locked-bench
eco3-cache128-locked-bench: eco3-cache128-source eco3-lp-source
	signoff run signoff/$(ECO3_NAME_cache128).toml -D design=eco/eco3/design-cache128-locked.json --only design,bench \
	    --out $(BUILD)/signoff-$(ECO3_NAME_cache128)-locked-bench -j $(THREADS)

# ECO 3 on all eight configurations, one sign-off after the other: release 1.7's release run
.PHONY: signoff-eco3
signoff-eco3:
	status=0; \
	for config in $(ECO3_CONFIGS); do \
	    $(MAKE) eco3-$$config-signoff || { echo "FAIL: the sign-off of ECO 3 on $$config"; status=1; }; \
	done; \
	exit $$status

# Pictures of ECO 3 on release 1.0 and on the derivative, small enough for the README
runs/layout-eco3.png: $(BUILD)/eco3/final/$(TOP).def eco/eco3/picture.tcl
runs/layout-cache128-eco3.png: $(CACHE128_DIR)/eco3/final/$(TOP).def eco/eco3/picture.tcl
runs/layout-eco3.png runs/layout-cache128-eco3.png:
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit eco/eco3/picture.tcl > $(dir $<)/picture.log 2>&1

# Equivalence of each ECO layout's netlist with its patched RTL
include tools/eco3.mk
