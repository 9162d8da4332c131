# Power recovery: bench and sign-off record of its configuration, and the own checks on its
# layout

.PHONY: lp-bench lp-record

# Bench on the patched sources, by the sign-off command
lp-bench: lp-source
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench --out $(BUILD)/signoff-lp-bench -j $(THREADS)

# The layout's figures for runs/signoff.csv, in a run of its own
lp-record: lp lp-synth
	signoff run signoff/$(TOP)_lp.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-lp-record.log

# Views, clock report, checks and read-back of the layout, each the release's own target in
# the layout's make call on the layout as signed off. The chip balances its clock to release
# 1.3's insertion delay, so the report fails when the mean core_clk insertion moves more than
# 10 ps from it at any corner. The power check holds the idle run to 13.0% of full load, and the
# full-load check, one of its own, holds full load to 12.72 mW, release 1.3's 13.829 mW less 8%.
LP_INSERTION_LIMIT_PS := 10
LP_IDLE_LIMIT_PCT := 13.0
LP_FULL_LIMIT_MW := 12.72
LP_LAYOUT = SIGNED_OFF=1 CLOCK_REPORT_FLAGS="--reference $(COMPACT_DIR)/clocks/report.txt \
    --reference-clock core_clk --reference-limit-ps $(LP_INSERTION_LIMIT_PS)" \
    NOTCH_CORNER="$(shell awk '/^set notch_[xy] / { print $$3 }' compact/flow/settings.tcl)" \
    IDLE_POWER_LIMIT_PCT=$(LP_IDLE_LIMIT_PCT) \
    FULL_POWER_LIMIT_MW=$(LP_FULL_LIMIT_MW) POWER_FLAGS="--limit-source \"the target of\"" \
    ISOLATION_FLAGS="$(LP_ISOLATION_FLAGS)" GATING_FLAGS="$(LP_GATING_FLAGS)"
# Every data input behind an AND with its link's valid, and the strobe gates with their flops
LP_ISOLATION_FLAGS := --input-isolation rast_valid=rast_qx,rast_qy,rast_mask,rast_depth,rast_last,rast_tile \
    --input-isolation tex_req_valid=tex_req_u,tex_req_v,tex_req_ref,tex_req_tag \
    --input-isolation fill_rsp_valid=fill_rsp_data --input-isolation reg_req=reg_write,reg_addr,reg_wdata
LP_GATING_FLAGS := --gate-kinds --expect-gate u_regs.u_write_gate.u_icg=97 --expect-gate u_regs.u_read_gate.u_icg=32

# The release's own checks, each a target of its own so that every one runs
LP_OWN_CHECKS := check-vt check-gating check-power check-power-full-load check-isolation check-scan check-reset-x

.PHONY: lp-views lp-clock-report lp-checks lp-power lp-readback lp-check-floorplan

lp-views: lp
	$(LP_MAKE) $(LP_LAYOUT) views

lp-clock-report: lp compact-clock-report
	$(LP_MAKE) $(LP_LAYOUT) clock-report

lp-checks: lp
	$(LP_MAKE) $(LP_LAYOUT) checks check-power-full-load

lp-power: lp
	$(LP_MAKE) $(LP_LAYOUT) check-power check-power-full-load

# The power check on the layout as it stands, for trials that build it themselves
.PHONY: lp-power-as-is
lp-power-as-is:
	$(LP_MAKE) $(LP_LAYOUT) check-power check-power-full-load

lp-readback: lp-views
	$(LP_MAKE) $(LP_LAYOUT) readback

# Outline, utilization band, halos, pins, routing layers and chains of the layout, with each
# pin's edge, order, layer and shape held to release 1.3's final DEF
LP_FLOORPLAN_DEF := $(LP_DIR)/floorplan/floorplan.def
LP_FINAL_DEF := $(LP_DIR)/final/$(TOP).def

lp-check-floorplan:
	test -s $(LP_FINAL_DEF)
	test -s $(LP_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LP_FLOORPLAN_DEF) --placed $(LP_FINAL_DEF) \
	    --settings $(LP_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(COMPACT_FINAL_DEF) --tech-lef $(TECH_LEF)

# The layout's routed block, small enough for the README
runs/layout-lp.png: $(LP_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(LP_DIR)/picture.log 2>&1

# The flow through placement for CI, with the placed netlist's equivalence, the sign-off's
# early checks and the floorplan check at placement. CI builds no release 1.3 layout, so the
# placed pins are held to release 1.1's final DEF, whose edges and order release 1.3 keeps.
.PHONY: lp-ci-flow lp-check-floorplan-placed
lp-ci-flow:
	$(MAKE) lp-place
	$(LP_MAKE) $(EQUIVALENCE_TARGET)
	$(MAKE) lp-early
	$(MAKE) lp-check-floorplan-placed

lp-check-floorplan-placed:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LP_FLOORPLAN_DEF) --placed $(LP_DIR)/place/place.def \
	    --settings $(LP_FLOW)/settings.tcl --lef $(CHECK_LEFS) --order-reference $(COMPACT_RELEASE_DEF) --tech-lef $(TECH_LEF)

# Port paths of the valid inputs and the data inputs behind them, on the final layouts of the
# power recovery and of release 1.3, at SS for setup and FF for hold
LP_PORT_GROUPS := rast_valid {tex_req_valid[0]} {tex_req_valid[1]} {tex_req_valid[2]} fill_rsp_valid reg_req \
    {rast_depth[*]} {rast_tile[*]} {tex_req_u[*]} {tex_req_v[*]} {tex_req_ref[*]} {tex_req_tag[*]} {fill_rsp_data[*]} \
    {reg_wdata[*]} {reg_addr[*]}
LP_PATH_PORTS := rast_valid {tex_req_valid[0]} fill_rsp_valid reg_req

.PHONY: lp-port-paths
lp-port-paths: lp compact
	@mkdir -p $(LP_DIR)/port-paths
	for layout in compact lp; do \
	    FLOW=$(BUILD)/$$layout/flow DB=$(BUILD)/$$layout/final/$(TOP).odb SPEF=$(BUILD)/$$layout/final/extracted.spef \
	    SDC=$(FUNC_SDC) LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    PORT_GROUPS='$(LP_PORT_GROUPS)' PATH_PORTS='$(LP_PATH_PORTS)' \
	    $(call RUN_LAYOUT,scripts/port_paths.tcl) > $(LP_DIR)/port-paths/$$layout.txt 2>&1 || exit 1; \
	done
	for layout in compact lp; do echo "== $$layout"; sed -n '/^group /,/^$$/p' $(LP_DIR)/port-paths/$$layout.txt; done \
	    | tee $(LP_DIR)/port-paths/report.txt
