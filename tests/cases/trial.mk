# BAD ABSTRACT
# Made from the build's own abstract, which the recipe reads and never names
# as a prerequisite, so that a case cannot start the flow.
$(CASES_DIR)/trial_pin_inside.lef: tests/cases/trial_pin_inside.awk
	@mkdir -p $(@D)
	awk -f $< $(VIEWS_DIR)/$(VIEW_NAME).lef > $@
	@! cmp -s $@ $(VIEWS_DIR)/$(VIEW_NAME).lef || (echo "$@: the edit changed nothing"; exit 1)

# TRIAL TOP
case-trial-top-bad-abstract: $(CASES_DIR)/trial_pin_inside.lef ; @$(EXPECT_FAILURE) $@ "router markers on nets sfc_ready" $(CASE_MAKE) trial-top TRIAL_TOP_LEF=$< TRIAL_TOP_DIR=$(CASES_DIR)/trial_top

CASES += case-trial-top-bad-abstract

.PHONY: case-trial-top-bad-abstract
