# BAD MAPS OF THE METAL-ONLY FIX
# Copies of the fix's own wiring map and spare map with one fault each. The
# recipes read the build's files and never name them as prerequisites, so
# that a case cannot start the flow.
$(CASES_DIR)/map_free.csv:
	@mkdir -p $(@D)
	cp $(DESIGN)/mapping.csv $@
	echo "spare_g01_nand2,NAND2x1_ASAP7_75t_R,g01,,NAND2,eco_case_gate" >> $@

$(CASES_DIR)/map_short.csv:
	@mkdir -p $(@D)
	grep -v "^spare_g08_or2," $(DESIGN)/mapping.csv > $@

$(CASES_DIR)/spares_unknown.csv:
	@mkdir -p $(@D)
	sed 's/,u_regs\.flag_all$$/,u_regs.flag_none/' $(VIEWS_DIR)/$(VIEW_NAME).spares.csv > $@
	@grep -q ",u_regs.flag_none$$" $@

# USED SPARES
# A spare named in the map but left tied, and a wired spare left out of it.
case-spares-used-free: $(CASES_DIR)/map_free.csv ; @$(EXPECT_FAILURE) $@ "MISS spare_g01_nand2 is in the map, but its input A is still on spare_g01_tie_lo" $(CASE_MAKE) check-spares USED_MAP_FILE=$< CHECK_SPARES_LOG=$(CASES_DIR)/check_spares_free.log
case-spares-used-short: $(CASES_DIR)/map_short.csv ; @$(EXPECT_FAILURE) $@ "MISS spare_g08_or2 input A is not on spare_g08_tie_lo" $(CASE_MAKE) check-spares USED_MAP_FILE=$< CHECK_SPARES_LOG=$(CASES_DIR)/check_spares_short.log

# EQUIVALENCE NAME MAP
case-spare-names-unknown: $(CASES_DIR)/spares_unknown.csv ; @$(EXPECT_FAILURE) $@ "spare_names: FAIL u_regs.flag_none is 0 registers" python3 scripts/spare_names.py --spares $< --reference $(DESIGN)/synth.v --netlist $(DESIGN)/final.v --map $(CASES_DIR)/names_unknown.txt --out $(CASES_DIR)/names_unknown.v

# The wiring stage is no longer part of the build (see the Makefile's
# floorplan section), so these cases are in no list; they run at commit
# c1ebd11.

.PHONY: case-spares-used-free case-spares-used-short case-spare-names-unknown
