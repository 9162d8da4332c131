# Power patch against release 1.1 at the ports: the patched RTL's own synthesis against release
# 1.1's sources (release 1.0's RTL with ECO 1's patches), with the hints of that synthesis

LP_RELEASE_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD)/lp/equivalence-release/synth && cd $(BUILD)/lp/equivalence-release && pwd -P)

# Private, so that no stage behind the target takes these values. The synthesis lies inside the
# run's own folder, so the layout's synthesis of the power patch is never touched. Input
# registers that load every cycle hold other values while their link is idle, so the checker
# leaves those points open or finds them unequal, and the run's record lists them with the
# bench runs that stand in.
.PHONY: lp-equivalence-release
lp-equivalence-release: private EQUIVALENCE_DIR = $(LP_RELEASE_EQUIVALENCE_DIR)
lp-equivalence-release: private RTL_FILES = $(ECO1_RTL)
lp-equivalence-release: private SYNTH_DIR = $(LP_RELEASE_EQUIVALENCE_DIR)/synth
lp-equivalence-release: private EQCHECK_JOB_TEMPLATE = tools/eqcheck_job_lp.yaml
lp-equivalence-release: lp-source $(ECO1_SRC)/applied.txt
	rm -rf $(EQUIVALENCE_DIR)/inputs $(SYNTH_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs $(SYNTH_DIR)
	rm -f $(EQUIVALENCE_DIR)/*.log $(EQUIVALENCE_DIR)/*.txt $(EQUIVALENCE_DIR)/*.json $(EQUIVALENCE_DIR)/job.yaml
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	    RTL_FILES="$(LP_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(call MEASURE,$(SYNTH_DIR)) $(RUN_SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/log.txt
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(SYNTH_DIR)/$(TOP).v $(EQUIVALENCE_DIR)/inputs/netlist.v
	$(WRITE_REFERENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/reference.log
	$(RUN_EQUIVALENCE) 2>&1 | tee $(EQUIVALENCE_DIR)/log.txt
