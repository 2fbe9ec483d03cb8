# BAD VIEWS
# Made from the build's own views, which the recipes read and never name as
# prerequisites, so that a case cannot start the flow.
$(CASES_DIR)/lef_moved_pin.lef: tests/cases/lef_moved_pin.sed
	@mkdir -p $(@D)
	sed -f $< $(VIEWS_DIR)/$(VIEW_NAME).lef > $@
	@! cmp -s $@ $(VIEWS_DIR)/$(VIEW_NAME).lef || (echo "$@: the edit changed nothing"; exit 1)

$(CASES_DIR)/views_slow_arc/$(VIEW_NAME)_%.lib: tests/cases/views_slow_arc.awk
	@mkdir -p $(@D)
	awk -f $< $(VIEWS_DIR)/$(VIEW_NAME)_$*.lib > $@
	@! cmp -s $@ $(VIEWS_DIR)/$(VIEW_NAME)_$*.lib || (echo "$@: the edit changed nothing"; exit 1)
	ln -sfn $(abspath $(VIEWS_DIR))/$(VIEW_NAME).lef $(@D)/$(VIEW_NAME).lef

# ABSTRACT AND TIMING MODELS
case-lef-moved-pin: $(CASES_DIR)/lef_moved_pin.lef $(CASES_DIR)/routed/final.def ; @$(EXPECT_FAILURE) $@ "FAIL pin sfc_ready" $(MAKE) --no-print-directory check-lef CHECK_LEF_FILE=$< CHECK_LEF_DEF=$(CASES_DIR)/routed/final.def
case-views-slow-arc: $(CASES_DIR)/views_slow_arc/$(VIEW_NAME)_SS.lib $(CASES_DIR)/routed/final.v $(CASES_DIR)/routed/6_final.spef ; @$(EXPECT_FAILURE) $@ "FAIL SS rsp0_valid max" $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(CASES_DIR)/views_slow_arc CHECK_VIEWS_CORNERS=SS CHECK_VIEWS_ROUTED=$(CASES_DIR)/routed CHECK_VIEWS_OUT=$(CASES_DIR)/views_slow_arc/check

case-views-slow-arc-tt: $(CASES_DIR)/views_slow_arc/$(VIEW_NAME)_TT.lib $(CASES_DIR)/routed/final.v $(CASES_DIR)/routed/6_final.spef ; @$(EXPECT_FAILURE) $@ "FAIL TT rsp0_valid max" $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(CASES_DIR)/views_slow_arc CHECK_VIEWS_CORNERS=TT CHECK_VIEWS_ROUTED=$(CASES_DIR)/routed CHECK_VIEWS_OUT=$(CASES_DIR)/views_slow_arc/check_TT

CASES += case-lef-moved-pin case-views-slow-arc case-views-slow-arc-tt

# PINS OF THE SPEED GRADE AND THE SPARE-CELL BASE
# The same moved pin, in the product's own abstract, against 1.0's.
case-pins-moved: $(CASES_DIR)/lef_moved_pin.lef ; @$(EXPECT_FAILURE) $@ "FAIL pin sfc_ready: shapes" $(MAKE) --no-print-directory check-pins CHECK_PINS_FILE=$<

ifneq ($(filter sfc_1133 sfc_spare,$(PRODUCT)),)
CASES += case-pins-moved
endif

.PHONY: case-lef-moved-pin case-views-slow-arc case-views-slow-arc-tt case-pins-moved
