# BAD SPARE LAYOUTS
# Copies of the routed final.def with one fault each, written by the layout
# tool. The recipe reads the build's file and never names it as a
# prerequisite, so that a case cannot start the flow.
$(CASES_DIR)/spare_%.def: tests/cases/spare_fault.tcl
	@mkdir -p $(@D)
	KIT_TCL=$(abspath $(KIT)/kit.tcl) FAULT=$* DEF_FILE=$(abspath $(DESIGN)/final.def) OUT_DEF=$(abspath $@) \
	    $(LAYOUT) $< > $(CASES_DIR)/spare_$*.log 2>&1 || (tail -20 $(CASES_DIR)/spare_$*.log; exit 1)
	@grep -h "^spare_fault:" $(CASES_DIR)/spare_$*.log

# SPARE CELLS
case-spares-output: $(CASES_DIR)/spare_output.def ; @$(EXPECT_FAILURE) $@ "MISS spare_g05_nand2 output Y drives net" $(CASE_MAKE) check-spares CHECK_SPARES_DEF=$< CHECK_SPARES_LOG=$(CASES_DIR)/check_spares_output.log
case-spares-cluster: $(CASES_DIR)/spare_cluster.def ; @$(EXPECT_FAILURE) $@ "MISS cluster g13 has none of its 17 cells" $(CASE_MAKE) check-spares CHECK_SPARES_DEF=$< CHECK_SPARES_LOG=$(CASES_DIR)/check_spares_cluster.log
case-spares-chain-end: $(CASES_DIR)/spare_chain-end.def ; @$(EXPECT_FAILURE) $@ "ends on spare flop spare_" $(CASE_MAKE) check-spares CHECK_SPARES_DEF=$< CHECK_SPARES_LOG=$(CASES_DIR)/check_spares_chain_end.log

ifeq ($(PRODUCT),sfc_spare)
CASES += case-spares-output case-spares-cluster case-spares-chain-end
endif

.PHONY: case-spares-output case-spares-cluster case-spares-chain-end
