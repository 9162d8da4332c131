# ECO 1 equivalence: the ECO layout's netlist against the patched RTL, with the release's
# command lines, the patched sources and the hints of their synthesis

ECO1_EQUIVALENCE_TARGET := eco1-equivalence
ECO1_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/eco1 && cd $(BUILD)/eco1 && pwd -P)/equivalence
ECO1_EQUIVALENCE_NETLIST := $(BUILD)/eco1/final/$(TOP).v

# Private, so that no stage behind the target takes these values
.PHONY: $(ECO1_EQUIVALENCE_TARGET)
$(ECO1_EQUIVALENCE_TARGET): private EQUIVALENCE_DIR = $(ECO1_EQUIVALENCE_DIR)
$(ECO1_EQUIVALENCE_TARGET): private RTL_FILES = $(sort $(wildcard $(BUILD)/eco1/src/rtl/*.sv))
$(ECO1_EQUIVALENCE_TARGET): private SYNTH_DIR = $(BUILD)/eco1/synth
$(ECO1_EQUIVALENCE_TARGET): $(ECO1_EQUIVALENCE_NETLIST) $(BUILD)/eco1/synth/$(TOP).v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(ECO1_EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
