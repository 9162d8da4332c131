# ECO 3 equivalence: the ECO layout's netlist against the patched RTL, in the configuration's
# own make call, with the release's command lines and the hints of the patched RTL's synthesis

.PHONY: eco3-equivalence
eco3-equivalence: private EQUIVALENCE_DIR = $(shell mkdir -p $(ECO3_DIR) && cd $(ECO3_DIR) && pwd -P)/equivalence
eco3-equivalence: private RTL_FILES = $(ECO3_RTL)
eco3-equivalence: private SYNTH_DIR = $(ECO3_DIR)/synth
eco3-equivalence:
	test -s $(ECO3_FINAL_NETLIST)
	test -s $(ECO3_SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(ECO3_FINAL_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt

.PHONY: $(foreach config,$(ECO3_CONFIGS),eco3-$(config)-equivalence)
$(foreach config,$(filter-out eco2,$(ECO3_CONFIGS)),eco3-$(config)-equivalence): eco3-%-equivalence:
	$(ECO3_CALL_$*) eco3-equivalence

# On ECO 2's layout control bit 2 is a spare flop under its own name, which the checker does not
# pair by itself, so the run is guided through the patched RTL's synthesis and maps that flop
# as eco2-equivalence does
ECO3_ECO2_DIR = $(ECO2_DIR)/eco3
.PHONY: eco3-eco2-equivalence-guided
eco3-eco2-equivalence-guided: private EQUIVALENCE_DIR = $(shell mkdir -p $(ECO3_ECO2_DIR) && cd $(ECO3_ECO2_DIR) && pwd -P)/equivalence
eco3-eco2-equivalence-guided: private RTL_FILES = $(foreach file,$(ECO2_RTL),$(ECO3_ECO2_DIR)/src/rtl/$(notdir $(file)))
eco3-eco2-equivalence-guided: private SYNTH_DIR = $(ECO3_ECO2_DIR)/synth
eco3-eco2-equivalence-guided: private EQCHECK_JOB_TEMPLATE = tools/eqcheck_job_eco2.yaml
eco3-eco2-equivalence-guided: $(ECO3_ECO2_DIR)/final/$(TOP).v $(ECO3_ECO2_DIR)/synth/$(TOP).v $(ECO2_DIR)/final/spares_used.tsv
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/hints
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $< $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(SYNTH_DIR)/$(TOP).v $(EQUIVALENCE_DIR)/hints/synth.v
	grep '^middle ' $(SYNTH_DIR)/hints/hints.lec > $(EQUIVALENCE_DIR)/hints/hints.lec
	for file in $$(awk '/^middle / { print $$3 }' $(SYNTH_DIR)/hints/hints.lec); do \
	    cp $(SYNTH_DIR)/hints/$$file $(EQUIVALENCE_DIR)/hints/ || exit 1; \
	done
	guide="$$(grep '^guide ' $(SYNTH_DIR)/hints/hints.lec)"; \
	spare="$$(awk -F'\t' '$$2 == "register" && $$4 ~ /^SDFH/ { print $$3 }' $(ECO2_DIR)/final/spares_used.tsv)"; \
	test -n "$$guide" && test "$$(echo "$$spare" | wc -w)" = 1 && \
	sed -e "s|@GUIDE@|$$guide|" -e "s|@SPARE_FLOP@|$$spare|" tools/eqcheck_hints_eco2.lec >> $(EQUIVALENCE_DIR)/hints/hints.lec
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt

eco3-eco2-equivalence:
	$(MAKE) eco3-eco2-equivalence-guided
