# Speed grade 1200: bench and sign-off record of the grade's configuration, and the own checks
# on its layout

.PHONY: g1200-bench g1200-function g1200-mutant-proofs g1200-record

# Bench on the grade's sources, by the sign-off command
g1200-bench: g1200-source
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench --out $(BUILD)/signoff-g1200-bench -j $(THREADS)

g1200-function: g1200-source
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-g1200-function -j $(THREADS)

# The surviving mutants' proofs on the grade's RTL
g1200-mutant-proofs: g1200-source
	$(PYTHON) scripts/prove_mutants.py --rtl $(G1200_SRC)/rtl --cases tests/cases/mutant_proofs.json \
	    --out $(G1200_DIR)/mutant-proofs --jobs $(PROOF_JOBS)

# The grade's figures for runs/signoff.csv, in a run of its own
g1200-record: g1200 g1200-synth
	signoff run signoff/$(TOP)_1200.toml -j $(THREADS) -D build=$(BUILD) --record 2>&1 | tee build/signoff-1200-record.log

# Equivalence of the grade's final netlist with its RTL
include tools/g1200.mk

# Views, clock report, checks and read-back of the grade's layout. Each is the release's own
# target in the grade's make call, which takes the layout as signed off (SIGNED_OFF), so it can
# never rebuild it. The grade replaces release 1.1 in the chip, which is balanced to that
# layout's clock, so the report fails when the mean core_clk insertion moves more than 10 ps
# from release 1.1's at any corner.
G1200_INSERTION_LIMIT_PS := 10
G1200_RELEASE_CLOCK_REPORT := $(ECO1_DIR)/clocks/report.txt
# The read-back allows the model 35 ps of pessimism on an output, where the release allows
# 25: the last flop of scan chain 0 sits beside the budget's reference register and shares
# its clock path down to the leaf, a reconvergence credit of 28.8 ps at SS that a timing
# model cannot take.
G1200_READBACK_PESSIMISM := 35
G1200_LAYOUT = SIGNED_OFF=1 CLOCK_REPORT_FLAGS="--reference $(G1200_RELEASE_CLOCK_REPORT) \
    --reference-clock core_clk --reference-limit-ps $(G1200_INSERTION_LIMIT_PS)" \
    READBACK_PESSIMISM=$(G1200_READBACK_PESSIMISM)

.PHONY: g1200-views g1200-clock-report g1200-checks g1200-readback g1200-check-floorplan

g1200-views: g1200
	$(G1200_MAKE) $(G1200_LAYOUT) views

g1200-clock-report: g1200 eco1-clock-report
	$(G1200_MAKE) $(G1200_LAYOUT) clock-report

g1200-checks: g1200
	$(G1200_MAKE) $(G1200_LAYOUT) checks

g1200-readback: g1200-views
	$(G1200_MAKE) $(G1200_LAYOUT) readback

# Outline, pins, macros, routing layers and chains of the grade's final layout, with the
# outline, every pin's shape, the pin order, the macros and the chain count held to release
# 1.1's final DEF. The utilization is only reported, since the grade's own netlist fills the
# fixed outline. It reads the layout as it stands and builds nothing.
G1200_FLOORPLAN_DEF := $(G1200_DIR)/floorplan/floorplan.def
G1200_FINAL_DEF := $(G1200_DIR)/final/$(TOP).def

g1200-check-floorplan:
	test -s $(G1200_FINAL_DEF)
	test -s $(G1200_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --floorplan $(G1200_FLOORPLAN_DEF) --placed $(G1200_FINAL_DEF) \
	    --settings $(G1200_FLOW)/settings.tcl --lef $(CHECK_LEFS) --reference $(G1200_RELEASE_DEF)
