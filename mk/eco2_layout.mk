# ECO 2 layout: the netlist edit on the spare-cell base's final database, in metal only

SPARES_FINAL_DIR := $(SPARES_DIR)/final
SPARES_FINAL_DB := $(SPARES_FINAL_DIR)/$(TOP).odb
SPARES_FINAL_DEF := $(SPARES_FINAL_DIR)/$(TOP).def
SPARES_FINAL_NETLIST := $(SPARES_FINAL_DIR)/$(TOP).v
SPARES_POOL := $(SPARES_DIR)/place/pool.tsv
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_FINAL_DB := $(ECO2_FINAL_DIR)/$(TOP).odb
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(TOP).def
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/$(TOP).v
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/$(TOP).gds
ECO2_EDIT_PLAN := $(ECO2_FINAL_DIR)/edit.tcl
ECO2_SCRIPTS := scripts/eco2_netlist.py scripts/eco1_netlist.py scripts/spare_pool.py scripts/hold_wires.py scripts/def_masks.py
FLOW_SCRIPTS_ECO2 := $(addprefix $(SPARES_FLOW)/,settings.tcl read_design.tcl strict_sdc.tcl corner_slack.tcl pin_access.tcl \
    eco_timing.tcl eco1_procs.tcl eco2.tcl eco2_route.tcl eco2_finish.tcl)
# The detailed route depends on the thread count, which is pinned
ECO2_THREADS := 4

# The base is built by its own make call first, which this one then only reads
.PHONY: eco2 eco2-layout
eco2: spares
	$(MAKE) eco2-layout

eco2-layout: $(ECO2_FINAL_GDS)

ifndef SIGNED_OFF

$(ECO2_FINAL_DIR)/inputs.stamp: $(SPARES_FINAL_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SPARES_FINAL_DB) $(SPARES_FINAL_NETLIST) $(SPARES_POOL) $(FLOW_SCRIPTS_ECO2) \
	    $(ECO2_SCRIPTS) $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) $(CELL_LEFS) --word "THREADS=$(ECO2_THREADS)"

# Edit found on the base's netlist, then connected and routed in one session
$(ECO2_FINAL_DB): private override THREADS := $(ECO2_THREADS)
$(ECO2_FINAL_DB): $(ECO2_FINAL_DIR)/inputs.stamp
	rm -f $(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_EDIT_PLAN)
	$(PYTHON) scripts/eco2_netlist.py --netlist $(SPARES_FINAL_NETLIST) --pool $(SPARES_POOL) \
	    $(foreach lib,$(SS_LIBS),--lib $(lib)) --output $(ECO2_EDIT_PLAN) \
	    --used $(ECO2_FINAL_DIR)/spares_used.tsv --remaining $(ECO2_FINAL_DIR)/pool.tsv 2>&1 | tee $(ECO2_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO2_FINAL_DIR) START_DB=$(SPARES_FINAL_DB) EDIT_PLAN=$(ECO2_EDIT_PLAN) SDC=$(FUNC_SDC) \
	    LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(SPARES_FLOW)/eco2.tcl) 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	$(PYTHON) scripts/hold_wires.py special --edited $(ECO2_FINAL_DIR)/edited.def --nets $(ECO2_FINAL_DIR)/touched.txt \
	    --tech-lef $(TECH_LEF) --output $(ECO2_FINAL_DIR)/scratch.def 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO2_FINAL_DIR) SCRATCH_DEF=$(ECO2_FINAL_DIR)/scratch.def REROUTED=$(ECO2_FINAL_DIR)/rerouted.txt \
	    LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" $(call RUN_LAYOUT,$(SPARES_FLOW)/eco2_route.tcl) 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	$(PYTHON) scripts/hold_wires.py splice --edited $(ECO2_FINAL_DIR)/edited.def --routed $(ECO2_FINAL_DIR)/scratch_routed.def \
	    --nets $(ECO2_FINAL_DIR)/touched.txt --output $(ECO2_FINAL_DIR)/spliced.def 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO2_FINAL_DIR) SPLICED_DEF=$(ECO2_FINAL_DIR)/spliced.def TOP=$(TOP) SDC=$(FUNC_SDC) \
	    LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    $(call MEASURE,$(ECO2_FINAL_DIR)) $(call RUN_LAYOUT,$(SPARES_FLOW)/eco2_finish.tcl) 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	$(PYTHON) scripts/def_masks.py --base $(SPARES_FINAL_DEF) --eco $(ECO2_FINAL_DEF) --tech-lef $(TECH_LEF) \
	    --output $(ECO2_FINAL_DIR)/masks.txt 2>&1 | tee -a $(ECO2_FINAL_DIR)/log.txt
	grep -qx 'base layers (cells and fill, by master, place and orientation): 0 added, 0 removed, held' $(ECO2_FINAL_DIR)/masks.txt
$(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST): $(ECO2_FINAL_DB)
	@:

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO2_FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/$(notdir $(PLATFORM_DIR)).lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fake.*' --output $@ 2>&1 | tee $(ECO2_FINAL_DIR)/gds.log
endif

# ECO 2's figures for runs/signoff.csv, in a run of its own
.PHONY: eco2-record
eco2-record: eco2 eco2-synth
	signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-eco2-record.log
