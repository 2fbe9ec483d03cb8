# BAD LAYOUTS FOR THE FITNESS COMPARISON
# Copies of the base's final DEF, read by the recipe and never named as a
# prerequisite, so that a case cannot start the flow or the trial.
$(CASES_DIR)/fitness_%.def: tests/cases/fitness_fault.py
	@mkdir -p $(@D)
	python3 $< $* $(DESIGN)/final.def $@

# FITNESS COMPARISON
case-fitness-moved: $(CASES_DIR)/fitness_moved.def ; @$(EXPECT_FAILURE) $@ "FAIL component spare_g08_and5 changed: place" $(CASE_MAKE) fitness-compare FITNESS_DEF=$<
case-fitness-m1-wire: $(CASES_DIR)/fitness_m1-wire.def ; @$(EXPECT_FAILURE) $@ "FAIL 1 shapes changed on M1" $(CASE_MAKE) fitness-compare FITNESS_DEF=$<
case-fitness-truncated: $(CASES_DIR)/fitness_truncated.def ; @$(EXPECT_FAILURE) $@ "FAIL cannot read the input" $(CASE_MAKE) fitness-compare FITNESS_DEF=$<

# FITNESS VERDICT
# The whole trial in a folder and stamp of its own, timed with the core
# period cut to 600 ps.
case-fitness-slack: ; @$(EXPECT_FAILURE) $@ "fitness: FAIL" $(CASE_MAKE) $(CASES_DIR)/fitness_slack/final.def \
	FITNESS_SDC=tests/cases/slack_setup.sdc FITNESS_DIR=$(CASES_DIR)/fitness_slack FITNESS_STAMPS=$(CASES_DIR)/fitness_slack.sum

# The fitness trial is no longer part of the build (see the Makefile's
# spare-cell section), so its cases are in no list; they run at commit
# c1ebd11.

.PHONY: case-fitness-moved case-fitness-m1-wire case-fitness-truncated case-fitness-slack
