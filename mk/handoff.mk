# Read-back of the hand-off views
# It reads the views that `make views` left in VIEWS_DIR and builds none of them, so that a
# missing view fails the run.

.PHONY: readback

READBACK_DIR ?= $(BUILD)/readback
READBACK_PARENT := tests/cases/readback_parent.v
READBACK_PARENT_TOP := smu_parent

# The parent is timed through the model at the corners that sign-off judges
READBACK_CORNERS := SS FF

# Differences allowed between a port path through the model and the same path in the block,
# in ps. The model cannot credit the clock path that a launching register shares with the
# budget's reference register inside the block, so its output paths read up to that much
# worse. Beyond these a view was written from other libraries, parasitics or constraints than
# the block's own.
READBACK_OPTIMISM := 2
READBACK_PESSIMISM := 25

# Inner corner of the notch, from the frozen outline
NOTCH_CORNER := $(shell awk '/^set notch_x / { x = $$3 } /^set notch_y / { y = $$3 } END { print x, y }' flow/settings.tcl)

define READBACK_BLOCK
	SIDE=block CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) LIBS="$($(1)_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    OUT_DIR=$(READBACK_DIR)/block_$(1) $(call RUN_LAYOUT,$(FLOW)/readback.tcl) > $(READBACK_DIR)/block_$(1).log 2>&1 \
	    || { tail -n 5 $(READBACK_DIR)/block_$(1).log; exit 1; }

endef

define READBACK_MODEL
	SIDE=model CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) PARENT=$(READBACK_PARENT) PARENT_TOP=$(READBACK_PARENT_TOP) \
	    LATENCY=$(READBACK_DIR)/block_$(1)/latency.txt OUT_DIR=$(READBACK_DIR)/model_$(1) \
	    $(call RUN_LAYOUT,$(FLOW)/readback.tcl) > $(READBACK_DIR)/model_$(1).log 2>&1 \
	    || { tail -n 5 $(READBACK_DIR)/model_$(1).log; exit 1; }

endef

define READBACK_MODE
	SIDE=mode MODE=$(1) CORNER=SS VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) LIBS="$(SS_LIBS)" CELL_LEFS="$(CELL_LEFS)" \
	    OUT_DIR=$(READBACK_DIR)/mode_$(1) $(call RUN_LAYOUT,$(FLOW)/readback.tcl) > $(READBACK_DIR)/mode_$(1).log 2>&1 \
	    || { tail -n 5 $(READBACK_DIR)/mode_$(1).log; exit 1; }

endef

readback: $(FLOW)/readback.tcl scripts/readback_report.py $(READBACK_PARENT)
	@missing=0; \
	for view in $(VIEW_FILES); do test -s $$view || { echo "readback: no view $$view"; missing=1; }; done; \
	test $$missing -eq 0
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	$(foreach corner,$(CORNERS),$(call READBACK_BLOCK,$(corner)))
	$(foreach corner,$(READBACK_CORNERS),$(call READBACK_MODEL,$(corner)))
	$(foreach mode,func shift,$(call READBACK_MODE,$(mode)))
	$(PYTHON) scripts/readback_report.py --folder $(READBACK_DIR) --compare $(READBACK_CORNERS) --annotate $(CORNERS) --modes func shift \
	    --lef $(VIEWS_DIR)/$(TOP).lef --notch $(NOTCH_CORNER) --optimism $(READBACK_OPTIMISM) --pessimism $(READBACK_PESSIMISM) | tee $(READBACK_DIR)/report.txt
