# TRIAL TOP SETTINGS
# The block's abstract is placed as a macro in a top of its own, whose pins
# face the block's pins across the margin, and the top is routed. The
# target fails unless the router reaches every pin through the abstract's
# obstructions. The top's supply straps run on Pad, the one layer above
# the abstract's obstructions, and drop onto the block's M9 straps.
TRIAL_TOP_LEF    ?= $(VIEWS_DIR)/$(VIEW_NAME).lef
TRIAL_TOP_DIR    ?= $(LAYOUT_DIR)/trial_top
TRIAL_TOP_DESIGN := $(TOP)_trial_top
TRIAL_TOP_BLOCK  := block
TRIAL_TOP_LOG    ?= $(LAYOUT_LOGS)/trial_top.log
TRIAL_TOP_TIME    = $(TRIAL_TOP_LOG:.log=.time)

TRIAL_TOP_ENV = \
	KIT_TCL=$(abspath $(KIT)/kit.tcl) \
	THREADS=$(THREADS) \
	OUT_DIR=$(abspath $(TRIAL_TOP_DIR)) \
	BLOCK_LEF=$(abspath $(TRIAL_TOP_LEF)) \
	TOP_NETLIST=$(abspath $(TRIAL_TOP_DIR))/$(TRIAL_TOP_DESIGN).v \
	TOP_DESIGN=$(TRIAL_TOP_DESIGN) \
	BLOCK_INSTANCE=$(TRIAL_TOP_BLOCK) \
	TRIAL_MARGIN=30 \
	PLACE_SITE=asap7sc7p5t \
	SIGNAL_LAYERS=M2-M7 \
	BLOCK_SUPPLY_LAYER=M9 \
	SUPPLY_LAYER=Pad \
	SUPPLY_WIDTH=2.0 \
	SUPPLY_SPACING=2.0 \
	SUPPLY_PITCH=10.0 \
	SUPPLY_OFFSET=5.0

# TRIAL TOP
trial-top: $(TRIAL_TOP_LEF) $(KIT)/kit.tcl
	@mkdir -p $(TRIAL_TOP_DIR) $(dir $(TRIAL_TOP_LOG))
	python3 scripts/trial_top.py --lef $(TRIAL_TOP_LEF) --top $(TRIAL_TOP_DESIGN) --instance $(TRIAL_TOP_BLOCK) \
	    --out $(TRIAL_TOP_DIR)/$(TRIAL_TOP_DESIGN).v
	@$(TRIAL_TOP_ENV) $(STAGE_TIME) $(TRIAL_TOP_TIME) \
	    $(LAYOUT) $(FLOW_DIR)/trial_top.tcl > $(TRIAL_TOP_LOG) 2>&1; status=$$?; \
	    grep -h "^\[ERROR" $(TRIAL_TOP_LOG); \
	    grep -h "^trial_top:" $(TRIAL_TOP_LOG); \
	    cat $(TRIAL_TOP_TIME); \
	    if [ $$status -eq 0 ] && grep -q "^trial_top: PASS" $(TRIAL_TOP_LOG); then exit 0; fi; \
	    grep -q "^trial_top: FAIL" $(TRIAL_TOP_LOG) || \
	        { tail -20 $(TRIAL_TOP_LOG); echo "trial_top: FAIL the layout run stopped with exit $$status, see $(TRIAL_TOP_LOG)"; }; \
	    exit 1

.PHONY: trial-top
