# Power recovery on the compact outline: release 1.3's function (release 1.0's RTL with ECO 1's
# patches) and a power patch on top (lp/rtl.patch), laid out again in the compact outline for
# less standard-cell power, signed off as gironde_smu_lp
#
# The sources are patched in a copy in the build folder. The layout is the release's flow run
# again in a make call of its own, with the release's constraints, the compact outline's scripts
# laid over the release's, and the power recovery's own scripts (lp/flow) laid over both. The
# release's and the outline's files are only read.

LP_DIR ?= $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_PATCHES := lp/rtl.patch
# The patched sources: the release's files, and any file that the patch adds
LP_RTL := $(sort $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL)) \
    $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|$(LP_SRC)/\1|p' $(LP_PATCHES) 2>/dev/null))

.PHONY: lp-source
lp-source: $(ECO1_SRC)/applied.txt
	$(MAKE) g1200-source G1200_DIR=$(LP_DIR) G1200_FLOW=$(LP_DIR)/unused G1200_OWN_PATCHES="$(LP_PATCHES)"

# The layout's scripts: the release's, the compact outline's laid over them (a release script
# that the outline replaces stays beside it as release_NAME), and the power recovery's own laid
# over both (an outline script that it replaces stays beside it as compact_NAME). Settings are
# the release's, then the outline's, then the power recovery's.
LP_OWN_DIR ?= lp/flow
LP_OWN_SCRIPTS := $(sort $(wildcard $(LP_OWN_DIR)/*.tcl))
LP_OWN_NAMES := $(notdir $(filter-out %/settings.tcl,$(LP_OWN_SCRIPTS)))
LP_COMPACT_TWINS := $(filter $(LP_OWN_NAMES),$(notdir $(COMPACT_OWN_SCRIPTS)))
LP_RELEASE_TWINS := $(filter $(LP_OWN_NAMES),$(notdir $(wildcard flow/*.tcl)))

$(LP_FLOW)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(wildcard flow/*.tcl) $(COMPACT_OWN_SCRIPTS) $(COMPACT_BORROWED_SCRIPTS) $(LP_OWN_SCRIPTS) $(SDC_FILES)

$(LP_FLOW)/copied.txt: $(LP_FLOW)/inputs.stamp
	rm -f $(LP_FLOW)/*.tcl
	cp flow/*.tcl $(COMPACT_BORROWED_SCRIPTS) $(LP_FLOW)/
	for name in $(COMPACT_TWINS) $(filter-out $(COMPACT_TWINS),$(LP_RELEASE_TWINS)); do \
	    cp flow/$$name $(LP_FLOW)/release_$$name || exit 1; \
	done
	cp $(filter-out %/settings.tcl,$(COMPACT_OWN_SCRIPTS)) $(LP_FLOW)/
	for name in $(LP_COMPACT_TWINS); do cp compact/flow/$$name $(LP_FLOW)/compact_$$name || exit 1; done
	cp $(filter-out %/settings.tcl,$(LP_OWN_SCRIPTS)) $(LP_FLOW)/
	{ cat flow/settings.tcl; echo; echo "# Compact outline"; cat compact/flow/settings.tcl; \
	  echo; echo "# Power recovery"; cat $(LP_OWN_DIR)/settings.tcl; } > $(LP_FLOW)/settings.tcl
	rm -rf $(LP_DIR)/constraints && mkdir -p $(LP_DIR)/constraints
	cp constraints/*.sdc $(LP_DIR)/constraints/
	ls $(LP_FLOW) $(LP_DIR)/constraints > $@

.PHONY: lp-flow
lp-flow: $(LP_FLOW)/copied.txt

# The layout's results depend on the thread count, which is pinned. The stages' stamps take
# the power recovery's own scripts and the outline scripts they run first.
LP_THREADS := 8
LP_VARIABLES = BUILD=$(LP_DIR) FLOW=$(LP_FLOW) RTL="$(LP_RTL)" THREADS=$(LP_THREADS) \
    CHECK_BENCH=$(LP_SRC)/tb/gironde_smu_tb.sv \
    COMPACT_RELEASE_DEF=$(abspath $(COMPACT_RELEASE_DEF)) FLOORPLAN_INPUTS=$(abspath $(COMPACT_RELEASE_DEF)) \
    FLOW_SCRIPTS_SHARED="$(addprefix $(LP_FLOW)/,$(LP_OWN_NAMES) $(addprefix compact_,$(LP_COMPACT_TWINS)))"
LP_MAKE = $(MAKE) $(LP_VARIABLES)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-route lp lp-early
lp-synth: lp-source lp-flow
	$(LP_MAKE) synth

lp-floorplan: lp-source lp-flow $(COMPACT_RELEASE_DEF)
	$(LP_MAKE) floorplan

lp-place: lp-floorplan
	$(LP_MAKE) place

lp-cts: lp-place
	$(LP_MAKE) cts

lp-global-route: lp-cts
	$(LP_MAKE) global-route

lp-route: lp-global-route
	$(LP_MAKE) route

lp: lp-route
	$(LP_MAKE) gds

lp-early: lp-place
	signoff run signoff/$(TOP)_lp.toml --early $(LP_DIR)/place/place.def --out $(LP_DIR)/signoff-early

# Bench, record and own checks of the power recovery
include mk/lp_checks.mk

# The patched RTL against release 1.1's sources at the ports
include tools/lp.mk
