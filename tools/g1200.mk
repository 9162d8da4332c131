# Speed grade 1200 equivalence: the grade's final netlist against its RTL, with the release's
# command lines, the grade's sources and the hints of their synthesis

G1200_EQUIVALENCE_TARGET := g1200-equivalence
G1200_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/g1200 && cd $(BUILD)/g1200 && pwd -P)/equivalence
G1200_EQUIVALENCE_NETLIST := $(BUILD)/g1200/final/$(TOP).v
G1200_SYNTH_DIR := $(BUILD)/g1200/synth

# Private, so that no stage behind the target takes these values. The layout's repair may
# place SLVT cells, so both flavours' Liberty is read.
.PHONY: $(G1200_EQUIVALENCE_TARGET)
$(G1200_EQUIVALENCE_TARGET): private EQUIVALENCE_DIR = $(G1200_EQUIVALENCE_DIR)
$(G1200_EQUIVALENCE_TARGET): private RTL_FILES = $(G1200_RTL)
$(G1200_EQUIVALENCE_TARGET): private SYNTH_DIR = $(G1200_SYNTH_DIR)
$(G1200_EQUIVALENCE_TARGET): private SS_LIBS = $(call vt_corner_libs,SS,LVT SLVT) $(MACRO_LIBS)
$(G1200_EQUIVALENCE_TARGET): $(G1200_EQUIVALENCE_NETLIST) $(G1200_SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(G1200_EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
