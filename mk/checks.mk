# Checks of the targets that the sign-off command does not measure
# Each runs on the final layout by default. CHECK_NETLIST, CHECK_DEF and CHECK_SPEF point them at
# another stage, such as the placed netlist with CHECK_SPEF left empty. CHECK_POOL names a spare
# pool's list, whose flops the gating and scan checks then count apart.

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_SPEF ?= $(VIEWS_DIR)/$(TOP)_TT.spef
CHECK_SCAN_RECORD ?= $(PLACE_DIR)/log.txt
CHECK_BENCH ?= tb/gironde_smu_tb.sv
CHECK_LEFS := $(foreach vt,SL L R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).sv)
CELL_MODELS := $(CHECK_DIR)/cells/kit_cells.v

# The specification's limits
SLVT_LIMIT_PCT := 25
GATED_LIMIT_PCT := 90
IDLE_POWER_LIMIT_PCT := 15
DEPTH_POWER_LIMIT_PCT := 50
# Further limits of a layout's own, such as a full-load figure
POWER_FLAGS ?=
# Further checks of a layout's own, such as its input isolation and the flops behind named gates
ISOLATION_FLAGS ?=
GATING_FLAGS ?=

# Bench clock period in ns: the sign-off's core period (a speed grade sets its own)
BENCH_PERIOD_NS ?= 1

# The specification's throughput: a quad of four fragments and one lookup a lane, every cycle
FULL_FRAGMENTS := 4

# Chain count as the flow's settings give it
SCAN_CHAINS := $(shell awk '/^set scan_chains_(core|cfg) / { count += $$3 } END { print count }' flow/settings.tcl)

.PHONY: checks check-vt check-gating check-power check-isolation check-scan check-reset-x
checks: check-vt check-gating check-power check-isolation check-scan check-reset-x

check-vt: $(CHECK_DEF) scripts/check_vt.py
	$(PYTHON) scripts/check_vt.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT_PCT)

check-gating: $(CHECK_NETLIST) scripts/check_gating.py
	$(PYTHON) scripts/check_gating.py --netlist $(CHECK_NETLIST) --top $(TOP) --lef $(CHECK_LEFS) --limit $(GATED_LIMIT_PCT)$(if $(CHECK_POOL), --pool $(CHECK_POOL))$(if $(GATING_FLAGS), $(GATING_FLAGS))

# Kit cell models for four-state netlist simulation
$(CELL_MODELS): scripts/check_sim_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/check_sim_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

#
# Power and operand isolation, from the netlist's activity in three bench runs
#

POWER_DIR := $(CHECK_DIR)/power
POWER_RUNS := workload depth_only idle
POWER_SCOPE := power_harness.bench.dut
POWER_DUMPS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.txt)

# The bench runs at the sign-off period, and the harness dumps its power window only
$(POWER_DIR)/%.vcd: $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_BENCH) tests/power/power_harness.sv scripts/check_activity.py
	@mkdir -p $(POWER_DIR)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) $(CHECK_BENCH) tests/power/power_harness.sv > $(POWER_DIR)/$*.f
	$(call SIMULATE_NETLIST,$(POWER_DIR)/$*.f,power_harness,+test=$* +period_ns=$(BENCH_PERIOD_NS) +vcd=$(POWER_DIR)/$*.dump.vcd) \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -n 25 $(POWER_DIR)/$*.log; exit 1; }
	$(PYTHON) scripts/check_activity.py --log $(POWER_DIR)/$*.log --dump $(POWER_DIR)/$*.dump.vcd --output $@
	rm -f $(POWER_DIR)/$*.dump.vcd

$(POWER_DIR)/%.power.txt: $(POWER_DIR)/%.vcd $(CHECK_SPEF) tests/power/report_power.tcl $(FUNC_SDC)
	LIBS="$(TT_LIBS)" NETLIST=$(CHECK_NETLIST) TOP=$(TOP) SDC=$(FUNC_SDC) SPEF="$(CHECK_SPEF)" \
	    SCOPE=$(subst .,/,$(POWER_SCOPE)) VCD=$< sta -no_splash -exit tests/power/report_power.tcl > $@.part 2>&1
	mv $@.part $@

check-power: $(POWER_REPORTS) scripts/check_power.py
	$(PYTHON) scripts/check_power.py $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_DIR)/$(run).power.txt $(POWER_DIR)/$(run).log) \
	    --full workload --limit idle $(IDLE_POWER_LIMIT_PCT) --limit depth_only $(DEPTH_POWER_LIMIT_PCT) \
	    --traffic workload $(FULL_FRAGMENTS) $(LANES) --traffic depth_only $(FULL_FRAGMENTS) 0 --traffic idle 0 0 $(POWER_FLAGS) \
	    | tee $(POWER_DIR)/result.txt

# The full-load figure alone against a limit of the configuration's own (FULL_POWER_LIMIT_MW),
# a check of its own so that a listed miss of that figure covers nothing else
.PHONY: check-power-full-load
check-power-full-load: $(POWER_REPORTS) scripts/check_power.py
	@test -n "$(FULL_POWER_LIMIT_MW)" || { echo "FAIL: FULL_POWER_LIMIT_MW is not set"; exit 1; }
	$(PYTHON) scripts/check_power.py $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_DIR)/$(run).power.txt $(POWER_DIR)/$(run).log) \
	    --full workload --full-limit $(FULL_POWER_LIMIT_MW) $(POWER_FLAGS) | tee $(POWER_DIR)/full-load.txt

# The whole workload run adds its warm-up, its misses and the lanes that never pair, so cycles
# without a valid operand come up between valid ones
$(POWER_DIR)/workload_run.vcd: $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_BENCH) tests/power/power_harness.sv
	@mkdir -p $(POWER_DIR)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) $(CHECK_BENCH) tests/power/power_harness.sv > $(POWER_DIR)/workload_run.f
	$(call SIMULATE_NETLIST,$(POWER_DIR)/workload_run.f,power_harness,+test=workload +period_ns=$(BENCH_PERIOD_NS) +whole_run +vcd=$@.part) \
	    > $(POWER_DIR)/workload_run.log 2>&1 || { tail -n 25 $(POWER_DIR)/workload_run.log; exit 1; }
	grep -x 'BENCH PASS' $(POWER_DIR)/workload_run.log
	mv $@.part $@

check-isolation: $(POWER_DUMPS) $(POWER_DIR)/workload_run.vcd $(CHECK_NETLIST) scripts/check_isolation.py
	$(PYTHON) scripts/check_isolation.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --scope $(POWER_SCOPE) \
	    $(foreach run,$(POWER_RUNS) workload_run,--vcd $(run) $(POWER_DIR)/$(run).vcd)$(if $(ISOLATION_FLAGS), $(ISOLATION_FLAGS)) | tee $(POWER_DIR)/isolation.txt

#
# Scan shift through every chain of the stitched layout
#

SCAN_DIR := $(CHECK_DIR)/scan

check-scan: $(CHECK_DEF) $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/scan/scan_harness.sv scripts/check_scan.py
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/check_scan.py trace --def $(CHECK_DEF) --lef $(CHECK_LEFS) --chains $(SCAN_CHAINS) \
	    --record $(CHECK_SCAN_RECORD) --output $(SCAN_DIR)/scan_chains.svh --names $(SCAN_DIR)/chains.txt$(if $(CHECK_POOL), --pool $(CHECK_POOL))
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tests/scan/scan_harness.sv > $(SCAN_DIR)/files.f
	$(call SIMULATE_NETLIST,$(SCAN_DIR)/files.f,scan_harness,+incdir+$(SCAN_DIR)) > $(SCAN_DIR)/sim.log 2>&1 || true
	$(PYTHON) scripts/check_scan.py judge --log $(SCAN_DIR)/sim.log --names $(SCAN_DIR)/chains.txt

#
# Four-state power-up: no control output unknown once both resets have acted
#

RESET_DIR := $(CHECK_DIR)/reset

check-reset-x: $(RTL_FILES) $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/reset/reset_harness.sv
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/reset/reset_harness.sv > $(RESET_DIR)/rtl.f
	$(call SIMULATE_RTL,$(RESET_DIR)/rtl.f,reset_harness,-G LANES=$(LANES)) > $(RESET_DIR)/rtl.log 2>&1 \
	    || { tail -n 25 $(RESET_DIR)/rtl.log; exit 1; }
	grep -x 'RESET PASS' $(RESET_DIR)/rtl.log
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tests/reset/reset_harness.sv > $(RESET_DIR)/netlist.f
	$(call SIMULATE_NETLIST,$(RESET_DIR)/netlist.f,reset_harness,-G LANES=$(LANES) -D GATE_LEVEL) > $(RESET_DIR)/netlist.log 2>&1 \
	    || { tail -n 25 $(RESET_DIR)/netlist.log; exit 1; }
	grep -x 'RESET PASS' $(RESET_DIR)/netlist.log

#
# The floorplan check on its own cases, with the compact outline's settings
#

FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_TEST_DIR := $(CHECK_DIR)/floorplan-test

.PHONY: check-floorplan-test

# Each case must give its exit status and, in its output, the line that the table expects
check-floorplan-test:
	$(PYTHON) $(FLOORPLAN_CASES)/generate.py --check
	@mkdir -p $(FLOORPLAN_TEST_DIR)
	{ cat flow/settings.tcl; echo; echo "# Compact outline"; cat compact/flow/settings.tcl; } > $(FLOORPLAN_TEST_DIR)/settings.tcl
	grep -v '^#' $(FLOORPLAN_CASES)/cases.tsv | tail -n +2 > $(FLOORPLAN_TEST_DIR)/cases.tsv
	@failed=0; \
	while IFS="$$(printf '\t')" read -r name status floorplan placed reference expected; do \
	    $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_CASES)/$$floorplan --placed $(FLOORPLAN_CASES)/$$placed \
	        --settings $(FLOORPLAN_TEST_DIR)/settings.tcl --lef $(CELL_LEFS) $(FLOORPLAN_CASES)/cells.lef \
	        --order-reference $(FLOORPLAN_CASES)/$$reference --tech-lef $(TECH_LEF) > $(FLOORPLAN_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qF "$$expected" $(FLOORPLAN_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(FLOORPLAN_TEST_DIR)/$$name.txt; \
	        failed=1; \
	    fi; \
	done < $(FLOORPLAN_TEST_DIR)/cases.tsv; \
	test $$failed = 0 && echo "FLOORPLAN CHECK CASES PASS"

#
# The judge of a listed own check, on its own cases
#

LISTED_CASES := tests/cases/listed_miss
LISTED_TEST_DIR := $(CHECK_DIR)/listed-miss-test

.PHONY: listed-miss-test

listed-miss-test:
	@mkdir -p $(LISTED_TEST_DIR)
	@failed=0; \
	while IFS="$$(printf '\t')" read -r name status report check_status pending key expected; do \
	    $(PYTHON) scripts/listed_miss.py --report $(LISTED_CASES)/$$report --status $$check_status \
	        --pending $(LISTED_CASES)/$$pending --key $$key > $(LISTED_TEST_DIR)/$$name.txt 2>&1; \
	    result=$$?; \
	    if [ "$$result" = "$$status" ] && grep -qF "$$expected" $(LISTED_TEST_DIR)/$$name.txt; then \
	        echo "case $$name: exit $$result as expected"; \
	    else \
	        echo "case $$name: exit $$result, expected $$status with \"$$expected\""; \
	        sed 's/^/    /' $(LISTED_TEST_DIR)/$$name.txt; \
	        failed=1; \
	    fi; \
	done < <(grep -v '^#' $(LISTED_CASES)/cases.tsv); \
	test $$failed = 0 && echo "LISTED MISS CASES PASS"
