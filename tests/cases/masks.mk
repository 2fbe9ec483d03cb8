# BAD GDS FOR THE MASK LIST
# Copies of the fix's GDS, read by the recipe and never named as a
# prerequisite, so that a case cannot start the flow.
$(CASES_DIR)/masks_%.gds: tests/cases/mask_fault.py
	@mkdir -p $(@D)
	$(MERGE_PYTHON) $< $* $(MASK_FIX_GDS) $@

# Each case writes its list and stamp in the cases folder, to leave the
# fix's own list alone.
MASK_CASE_MAKE = $(CASE_MAKE) mask-list MASK_LIST=$(CASES_DIR)/$@.csv MASK_STAMP=$(CASES_DIR)/$@.sum

# MASK LIST
case-masks-moved: $(CASES_DIR)/masks_moved.gds ; @$(EXPECT_FAILURE) $@ "mask_list: FAIL M1 19/0 changed (5 shapes, 0 texts differ)" $(MASK_CASE_MAKE) MASK_FIX_GDS=$<
case-masks-m1-shape: $(CASES_DIR)/masks_m1-shape.gds ; @$(EXPECT_FAILURE) $@ "mask_list: FAIL M1 19/0 changed (1 shapes, 0 texts differ)" $(MASK_CASE_MAKE) MASK_FIX_GDS=$<
case-masks-truncated: $(CASES_DIR)/masks_truncated.gds ; @$(EXPECT_FAILURE) $@ "mask_list: FAIL cannot read the input: Unexpected end-of-file" $(MASK_CASE_MAKE) MASK_FIX_GDS=$<

# The mask list belongs to the wiring stage, which is no longer part of
# the build, so these cases are in no list; they run at commit c1ebd11.

.PHONY: case-masks-moved case-masks-m1-shape case-masks-truncated
