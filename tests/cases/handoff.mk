# BAD STAND-ALONE CONSTRAINTS
# Made from the build's own copies, which the recipes read and never name
# as prerequisites, so that a case cannot start the flow. Only the
# functional copy is edited, and the shift copy is the build's.
$(CASES_DIR)/handoff_sdc_%/$(VIEW_NAME).func.sdc: tests/cases/handoff_sdc_%.sed
	@test -f $(VIEWS_DIR)/$(VIEW_NAME).func.sdc || (echo "$@: make handoff-sdc first"; exit 1)
	@mkdir -p $(@D)
	sed -f $< $(VIEWS_DIR)/$(VIEW_NAME).func.sdc > $@
	@! cmp -s $@ $(VIEWS_DIR)/$(VIEW_NAME).func.sdc || (echo "$@: the edit changed nothing"; exit 1)
	ln -sfn $(abspath $(VIEWS_DIR))/$(VIEW_NAME).shift.sdc $(@D)/$(VIEW_NAME).shift.sdc

# STAND-ALONE CONSTRAINTS
case-handoff-sdc-helper: $(CASES_DIR)/handoff_sdc_helper/$(VIEW_NAME).func.sdc ; @$(EXPECT_FAILURE) $@ "holds 'at_mean_arrival'" $(CASE_MAKE) check-handoff-sdc CHECK_HANDOFF_SDC_DIR=$(<D) CHECK_HANDOFF_SDC_OUT=$(<D)/check
case-handoff-sdc-pin: $(CASES_DIR)/handoff_sdc_pin/$(VIEW_NAME).func.sdc ; @$(EXPECT_FAILURE) $@ "FAIL func slack of" $(CASE_MAKE) check-handoff-sdc CHECK_HANDOFF_SDC_DIR=$(<D) CHECK_HANDOFF_SDC_OUT=$(<D)/check

CASES += case-handoff-sdc-helper case-handoff-sdc-pin

.PHONY: case-handoff-sdc-helper case-handoff-sdc-pin
