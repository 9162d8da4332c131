# ECO 1 layout: the netlist edit on the released final database, placed, routed and repaired

ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_FINAL_DB := $(ECO1_FINAL_DIR)/$(TOP).odb
ECO1_FINAL_DEF := $(ECO1_FINAL_DIR)/$(TOP).def
ECO1_FINAL_NETLIST := $(ECO1_FINAL_DIR)/$(TOP).v
ECO1_FINAL_GDS := $(ECO1_FINAL_DIR)/$(TOP).gds
ECO1_EDIT_PLAN := $(ECO1_FINAL_DIR)/edit.tcl
ECO1_CHANGES := $(ECO1_FINAL_DIR)/changes.txt
FLOW_SCRIPTS_ECO1 := flow/settings.tcl flow/read_design.tcl flow/strict_sdc.tcl flow/corner_slack.tcl flow/pin_access.tcl \
    flow/eco_timing.tcl flow/eco1.tcl flow/eco1_procs.tcl
ECO1_SCRIPTS := scripts/eco1_netlist.py scripts/eco1_changes.py

# The detailed route depends on the thread count, so the stage always runs on four threads
# and repeats exactly whatever THREADS the make call gives
ECO1_THREADS := 4

.PHONY: eco1
eco1: $(ECO1_FINAL_GDS)

# After its sign-off run the ECO layout is only read, as the release's is
ifndef SIGNED_OFF

$(ECO1_FINAL_DIR)/inputs.stamp: $(FINAL_DB) $(ECO1_SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_DEF) $(ECO1_SYNTH_NETLIST) $(FLOW_SCRIPTS_ECO1) \
	    $(ECO1_SCRIPTS) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS) --word "THREADS=$(ECO1_THREADS)"

# Edit found on the released netlist, then applied, placed, routed and repaired in one session
$(ECO1_FINAL_DB): private override THREADS := $(ECO1_THREADS)
$(ECO1_FINAL_DB): $(ECO1_FINAL_DIR)/inputs.stamp
	rm -f $(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(ECO1_EDIT_PLAN) $(ECO1_CHANGES)
	$(PYTHON) scripts/eco1_netlist.py --netlist $(FINAL_NETLIST) --reference $(ECO1_SYNTH_NETLIST) \
	    $(foreach lib,$(SS_LIBS),--lib $(lib)) --output $(ECO1_EDIT_PLAN) 2>&1 | tee $(ECO1_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO1_FINAL_DIR) START_DB=$(FINAL_DB) EDIT_PLAN=$(ECO1_EDIT_PLAN) TOP=$(TOP) SDC=$(FUNC_SDC) \
	    LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(ECO1_FINAL_DIR)) $(call RUN_LAYOUT,flow/eco1.tcl) 2>&1 | tee -a $(ECO1_FINAL_DIR)/log.txt
	$(PYTHON) scripts/eco1_changes.py --start $(FINAL_DEF) --result $(ECO1_FINAL_DEF) --output $(ECO1_CHANGES) \
	    2>&1 | tee -a $(ECO1_FINAL_DIR)/log.txt
# As for the release's side files
$(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST): $(ECO1_FINAL_DB)
	@:

# GDS as for the release
$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO1_FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/$(notdir $(PLATFORM_DIR)).lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fake.*' --output $@ 2>&1 | tee $(ECO1_FINAL_DIR)/gds.log
endif
