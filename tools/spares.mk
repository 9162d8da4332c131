# Equivalence of the spare-cell base's final netlist with release 1.1's sources, and of ECO 2's
# final netlist with the patched sources, with the release's command lines and the hints of
# each layout's own synthesis

SPARES_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/spares && cd $(BUILD)/spares && pwd -P)/equivalence-final
ECO2_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/eco2 && cd $(BUILD)/eco2 && pwd -P)/equivalence
ECO2_EQUIVALENCE_NETLIST := $(BUILD)/eco2/final/$(TOP).v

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
eco2-equivalence: private EQCHECK_JOB_TEMPLATE = tools/eqcheck_job_eco2.yaml
# Control bit 2 is a spare flop of the base under its own name, which the checker does not
# pair with the RTL's register by itself. The run's own hints lead through the patched RTL's
# synthesis, with that synthesis's stages as guides, and map the spare flop named in the
# ECO's list of used spares to the synthesis's register.
eco2-equivalence: $(ECO2_EQUIVALENCE_NETLIST) $(BUILD)/eco2/synth/$(TOP).v $(BUILD)/eco2/final/spares_used.tsv
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/hints
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $< $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(SYNTH_DIR)/$(TOP).v $(EQUIVALENCE_DIR)/hints/synth.v
	grep '^middle ' $(SYNTH_DIR)/hints/hints.lec > $(EQUIVALENCE_DIR)/hints/hints.lec
	for file in $$(awk '/^middle / { print $$3 }' $(SYNTH_DIR)/hints/hints.lec); do \
	    cp $(SYNTH_DIR)/hints/$$file $(EQUIVALENCE_DIR)/hints/ || exit 1; \
	done
	guide="$$(grep '^guide ' $(SYNTH_DIR)/hints/hints.lec)"; \
	spare="$$(awk -F'\t' '$$2 == "register" && $$4 ~ /^SDFH/ { print $$3 }' $(BUILD)/eco2/final/spares_used.tsv)"; \
	test -n "$$guide" && test "$$(echo "$$spare" | wc -w)" = 1 && \
	sed -e "s|@GUIDE@|$$guide|" -e "s|@SPARE_FLOP@|$$spare|" tools/eqcheck_hints_eco2.lec >> $(EQUIVALENCE_DIR)/hints/hints.lec
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
