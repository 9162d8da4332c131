# Compact outline equivalence: the outline's final netlist against release 1.1's sources, with
# the release's command lines and the hints of the outline's own synthesis

COMPACT_EQUIVALENCE_TARGET := compact-equivalence
COMPACT_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/compact && cd $(BUILD)/compact && pwd -P)/equivalence-final
COMPACT_EQUIVALENCE_NETLIST := $(BUILD)/compact/final/$(TOP).v
COMPACT_SYNTH_DIR := $(BUILD)/compact/synth

# Private, so that no stage behind the target takes these values
.PHONY: $(COMPACT_EQUIVALENCE_TARGET)
$(COMPACT_EQUIVALENCE_TARGET): private EQUIVALENCE_DIR = $(COMPACT_EQUIVALENCE_DIR)
$(COMPACT_EQUIVALENCE_TARGET): private RTL_FILES = $(COMPACT_RTL)
$(COMPACT_EQUIVALENCE_TARGET): private SYNTH_DIR = $(COMPACT_SYNTH_DIR)
$(COMPACT_EQUIVALENCE_TARGET): $(COMPACT_EQUIVALENCE_NETLIST) $(COMPACT_SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(COMPACT_EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
