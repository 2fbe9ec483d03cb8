# FITNESS TRIAL
# The ECO's PARTIAL_OFF change made on the routed spare-cell base with its
# spares and signal metal alone, in a scratch folder. The trial is never a
# product: the base is only read, and nothing signs the trial off.
FITNESS_DIR    := $(LAYOUT_DIR)/fitness
FITNESS_LOG    := $(FITNESS_DIR)/fitness.log
FITNESS_STAMPS := $(LAYOUT_STAMPS)/fitness.sum

FITNESS_SDC    ?= $(FUNC_SDC)

FITNESS_ENV = \
	$(LAYOUT_ENV) \
	ECO_DIR=$(abspath eco) \
	START_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	START_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) \
	OUT_DIR=$(abspath $(FITNESS_DIR)) \
	SDC_FILE=$(abspath $(FITNESS_SDC)) \
	SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) \
	SFC_SCAN_EN_FREE=1 \
	MACRO_CLOCK_PINS="rclk wclk" \
	CLOCK_WIRE_LAYER=M5

FITNESS_INPUTS = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef $(FITNESS_SDC) $(SHIFT_SDC) \
	$(addprefix $(FLOW_DIR)/,fitness.mk fitness.tcl spare_change.tcl common.tcl) $(addprefix eco/,patch.tcl common.tcl timing.tcl)

$(FITNESS_STAMPS): $(LAYOUT_DIR)/6_final.odb FORCE
	$(call content_stamp,$(FITNESS_INPUTS))

$(FITNESS_DIR)/final.def $(FITNESS_DIR)/trial.odb $(FITNESS_DIR)/trial.v $(FITNESS_DIR)/trial.spef &: $(FITNESS_STAMPS)
	@mkdir -p $(FITNESS_DIR)
	$(FITNESS_ENV) $(STAGE_TIME) $(FITNESS_DIR)/fitness.time \
	    $(LAYOUT) $(FLOW_DIR)/fitness.tcl > $(FITNESS_LOG) 2>&1 \
	    || (tail -20 $(FITNESS_LOG); exit 1)
	@grep -h "^eco: port\|^fitness: \|^fitness_[a-z]*: " $(FITNESS_LOG) | grep -v "routed again:"
	@cat $(FITNESS_DIR)/fitness.time

# COMPARISON WITH THE BASE
# Cells, pins, supply nets and the die must be the base's, and signal
# metal may change on M2 to M7 and its vias V1 to V6 only.
FITNESS_DEF      ?= $(FITNESS_DIR)/final.def
FITNESS_BASE_DEF ?= $(LAYOUT_DIR)/final.def

fitness-compare: $(FITNESS_DEF) $(FITNESS_BASE_DEF)
	python3 scripts/compare_base.py $(FITNESS_BASE_DEF) $(FITNESS_DEF) --lef $(call kit_value,KIT_TECH_LEF) \
	    --metal M2 M3 M4 M5 M6 M7 --cut V1 V2 V3 V4 V5 V6

fitness: fitness-compare

.PHONY: fitness fitness-compare
