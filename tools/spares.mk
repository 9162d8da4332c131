# Equivalence of the spare-cell base's final netlist with release 1.1's sources, and of ECO 2's
# final netlist with the patched sources, with the release's command lines and the hints of
# each layout's own synthesis

SPARES_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/spares && cd $(BUILD)/spares && pwd -P)/equivalence-final
ECO2_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/eco2 && cd $(BUILD)/eco2 && pwd -P)/equivalence

# Private, so that no stage behind the targets takes these values
.PHONY: spares-equivalence eco2-equivalence
spares-equivalence: private EQUIVALENCE_DIR = $(SPARES_EQUIVALENCE_DIR)
spares-equivalence: private RTL_FILES = $(SPARES_RTL)
spares-equivalence: private SYNTH_DIR = $(SPARES_DIR)/synth
spares-equivalence: $(SPARES_DIR)/final/$(TOP).v $(SPARES_DIR)/synth/$(TOP).v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $< $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt

eco2-equivalence: private EQUIVALENCE_DIR = $(ECO2_EQUIVALENCE_DIR)
eco2-equivalence: private RTL_FILES = $(ECO2_RTL)
eco2-equivalence: private SYNTH_DIR = $(BUILD)/eco2/synth
# Control bit 2 is a spare flop of the base under its own name, which eqcheck pairs with the
# RTL's register only from a reset, so the job names both resets
eco2-equivalence: private EQCHECK_JOB_TEMPLATE = tools/eqcheck_job_eco2.yaml
eco2-equivalence: $(BUILD)/eco2/final/$(TOP).v $(BUILD)/eco2/synth/$(TOP).v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $< $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
