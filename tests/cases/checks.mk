CASES_DIR      := $(BUILD)/cases/$(PRODUCT)
EXPECT_FAILURE := bash scripts/expect_failure.sh
CASE_MAKE      := $(MAKE) --no-print-directory

# GENERATED INPUTS
# Each is made from the build's own files, which are read by the recipe and
# never named as prerequisites, so that a case cannot start the flow. Delete
# $(CASES_DIR) to make them again from a newer build.
$(CASES_DIR)/floorplan_%.def: tests/cases/def_fault.py
	@mkdir -p $(@D)
	python3 $< $* $(DESIGN)/2_floorplan.def $@

$(CASES_DIR)/place_%.def: tests/cases/def_fault.py
	@mkdir -p $(@D)
	python3 $< $* $(DESIGN)/3_place.def $@

$(CASES_DIR)/route_%.odb: tests/cases/route_fault.tcl
	@mkdir -p $(@D)
	FAULT=$* DB_FILE=$(abspath $(DESIGN)/6_final.odb) OUT_DB=$(abspath $@) \
	    MARKERS=$(abspath $(CASES_DIR)/route_markers.rpt) THREADS=$(THREADS) \
	    $(LAYOUT) $< > $(CASES_DIR)/route_$*.log 2>&1 || (tail -20 $(CASES_DIR)/route_$*.log; exit 1)
	@grep -h "^route_fault:" $(CASES_DIR)/route_$*.log

$(CASES_DIR)/netlist_%.v: tests/cases/netlist_fault.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 $< $* $(DESIGN)/final.v $@

$(CASES_DIR)/routed/%:
	@mkdir -p $(@D)
	ln -sfn $(abspath $(DESIGN))/$* $@

$(CASES_DIR)/xcheck/sfc.sv: rtl/sfc.sv tests/cases/xcheck_core_reset.patch
	@mkdir -p $(@D)
	patch -s -o $@ rtl/sfc.sv tests/cases/xcheck_core_reset.patch

$(CASES_DIR)/xcheck/xcheck.f: $(SIM_DIR)/xcheck.f $(CASES_DIR)/xcheck/sfc.sv
	sed 's#^rtl/sfc.sv$$#$(abspath $(CASES_DIR))/xcheck/sfc.sv#' $< > $@
	@grep -q "^$(abspath $(CASES_DIR))/xcheck/sfc.sv$$" $@

# The platform is the kit's own, linked file by file, except that the SS
# library of the RVT AO cells is replaced by one that also holds an SLVT cell.
KIT_CASE     := $(CASES_DIR)/kit_platform
KIT_CASE_LIB := $(KIT_CASE)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib

$(KIT_CASE_LIB): tests/cases/kit_slvt.lib
	rm -rf $(KIT_CASE)
	mkdir -p $(@D)
	for entry in $(PLATFORM)/*; do [ $$(basename $$entry) = lib ] || ln -s $$entry $(KIT_CASE)/platforms/asap7/; done
	for file in $(PLATFORM)/lib/NLDM/*; do ln -s $$file $(@D)/; done
	rm $(@D)/asap7sc7p5t_AO_RVT_SS_nldm_*
	cp $< $@

# SLVT CELLS
case-slvt-netlist: ; @$(EXPECT_FAILURE) $@ "has 1 SLVT instances" $(CASE_MAKE) check-slvt CHECK_SLVT_INPUTS=tests/cases/slvt_netlist.v
case-slvt-def: ; @$(EXPECT_FAILURE) $@ "has 1 SLVT instances" $(CASE_MAKE) check-slvt CHECK_SLVT_INPUTS=tests/cases/slvt_layout.def
case-slvt-empty: ; @$(EXPECT_FAILURE) $@ "holds no instances" $(CASE_MAKE) check-slvt CHECK_SLVT_INPUTS=tests/cases/slvt_empty.v

# FLOORPLAN AND SCAN TARGETS
case-floorplan-macro: $(CASES_DIR)/floorplan_macro.def ; @$(EXPECT_FAILURE) $@ "MISS channel of" $(CASE_MAKE) check-floorplan CHECK_FLOORPLAN_DEFS=$<
case-floorplan-pin: $(CASES_DIR)/floorplan_pin.def ; @$(EXPECT_FAILURE) $@ "MISS port ld0_valid on the top edge" $(CASE_MAKE) check-floorplan CHECK_FLOORPLAN_DEFS=$<
case-floorplan-scan-chain: $(CASES_DIR)/place_scan-cut.def ; @$(EXPECT_FAILURE) $@ "scan flops on no chain" $(CASE_MAKE) check-floorplan CHECK_FLOORPLAN_DEFS=$<
case-floorplan-scan-enable: $(CASES_DIR)/place_scan-enable.def ; @$(EXPECT_FAILURE) $@ "MISS scan_en reaches" $(CASE_MAKE) check-floorplan CHECK_FLOORPLAN_DEFS=$<
# The derivative's targets on release 1.0's floorplan, which starts at 66%.
case-floorplan-dense-targets: ; @$(EXPECT_FAILURE) $@ ", target 75%" $(CASE_MAKE) check-floorplan PRODUCT=sfc_dense CHECK_FLOORPLAN_DEFS=$(BUILD)/sfc/2_floorplan.def

# SLACK
case-slack-setup: $(CASES_DIR)/routed/final.def $(CASES_DIR)/routed/6_final.spef ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):slack:setup/func/SS" $(CASE_MAKE) check-slack CHECK_SLACK_DEF=$< CHECK_SLACK_SPEF=$(CASES_DIR)/routed/6_final.spef CHECK_SLACK_SDC=tests/cases/slack_setup.sdc
case-slack-hold: $(CASES_DIR)/routed/final.def $(CASES_DIR)/routed/6_final.spef ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):slack:hold/func/FF" $(CASE_MAKE) check-slack CHECK_SLACK_DEF=$< CHECK_SLACK_SPEF=$(CASES_DIR)/routed/6_final.spef CHECK_SLACK_SDC=tests/cases/slack_hold.sdc

# ROUTED LAYOUT
case-route-markers: $(CASES_DIR)/route_markers.odb ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):routing:rules/*" $(CASE_MAKE) check-route CHECK_ROUTE_DB=$< CHECK_ROUTE_MARKERS=$(CASES_DIR)/route_markers.rpt
case-route-open: $(CASES_DIR)/route_open.odb ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):routing:opens 1" $(CASE_MAKE) check-route CHECK_ROUTE_DB=$<
case-route-supply: $(CASES_DIR)/route_supply.odb ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):grid:* 1" $(CASE_MAKE) check-route CHECK_ROUTE_DB=$<
case-route-macro: $(CASES_DIR)/route_macro.odb ; @$(EXPECT_FAILURE) $@ "FAIL $(PRODUCT):macros:*" $(CASE_MAKE) check-route CHECK_ROUTE_DB=$<

# SCAN SHIFT
case-scan-sim-chain: $(CASES_DIR)/netlist_scan-cut.v ; @$(EXPECT_FAILURE) $@ "traces back to undriven net" $(CASE_MAKE) scan-sim SCAN_NETLIST=$<
case-scan-sim-enable: $(CASES_DIR)/netlist_scan-enable.v ; @$(EXPECT_FAILURE) $@ "31 of 32 chains intact" $(CASE_MAKE) scan-sim SCAN_NETLIST=$<

# FOUR-STATE RESET
case-xcheck-core-reset: $(CASES_DIR)/xcheck/xcheck.f ; @$(EXPECT_FAILURE) $@ "XCHECK FAIL" $(CASE_MAKE) xcheck XCHECK_LIST=$<

# APB ANSWER ACROSS A CORE RESET
# A copy of rtl/ whose core reset clears the registers' APB answer at its
# first edge, with a design description that names the copy. It runs
# under the product's defines and PERIOD_NS.
REGS_RESET_CASE := $(CASES_DIR)/regs_reset

# The product's own description is named here, because the run below gets
# the copy's as DESIGN_JSON.
REGS_RESET_JSON := $(if $(SETS128),design.sfc_sets128.json,design.json)

$(REGS_RESET_CASE)/design.json: $(REGS_RESET_JSON) $(wildcard rtl/*.sv) tests/cases/regs_reset_answer.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -d $(@D) -p0 -s --fuzz=0 --batch --no-backup-if-mismatch < tests/cases/regs_reset_answer.patch
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    d['files'] = [f.replace('rtl/', sys.argv[2] + '/rtl/', 1) if f.startswith('rtl/') else f for f in d['files']]; \
	    json.dump(d, open(sys.argv[2] + '/design.json', 'w'), indent=2)" $(REGS_RESET_JSON) $(@D)

# The run prints only its last lines, so its error lines are shown from the log.
case-apb-core-reset-answer: $(REGS_RESET_CASE)/design.json
	@$(EXPECT_FAILURE) $@ "PSLVERR 0, PRDATA 00000000" bash -c '$(CASE_MAKE) sim TEST=apb_core_reset \
	    DESIGN_JSON=$< SIM_DIR=$(REGS_RESET_CASE)/sim; status=$$?; grep "^ERROR cycle" $(REGS_RESET_CASE)/sim/apb_core_reset.log; exit $$status'

# EQUIVALENCE
# The proof writes its results into the build's equivalence folder, which
# this case leaves holding the failed proof.
case-equivalence-gate: $(CASES_DIR)/netlist_gate.v ; @$(EXPECT_FAILURE) $@ "exit 1 (not proved)" $(CASE_MAKE) equivalence LAST_NETLIST=$<

# KIT
case-kit-slvt: $(KIT_CASE_LIB) ; @$(EXPECT_FAILURE) $@ "which is not RVT" $(CASE_MAKE) kit FLOW_HOME=$(abspath $(KIT_CASE)) KIT=$(CASES_DIR)/kit STAMPS=$(CASES_DIR)/kit_stamps

# EVERY CASE
# Cases run one after the other, because several share a check's log. The
# cases that read no layout run with release 1.0 only, so that the
# products' lists can run side by side.
CASES += case-floorplan-macro case-floorplan-pin case-floorplan-scan-chain case-floorplan-scan-enable \
	case-slack-setup case-slack-hold \
	case-route-markers case-route-open case-route-supply case-route-macro \
	case-scan-sim-chain case-scan-sim-enable
ifeq ($(PRODUCT),sfc)
CASES += case-slvt-netlist case-slvt-def case-slvt-empty case-xcheck-core-reset case-apb-core-reset-answer case-kit-slvt
endif
ifeq ($(PRODUCT),sfc_dense)
CASES += case-floorplan-dense-targets
endif
CASES_SLOW += case-equivalence-gate

cases: CASE_LIST = $(CASES) $(CASES_SLOW)
cases-quick: CASE_LIST = $(CASES)

cases cases-quick:
	@passed=0; failed=0; summary=""; \
	for case in $(CASE_LIST); do \
	    echo "=== $$case"; \
	    start=$$(date +%s.%N); \
	    if $(MAKE) --no-print-directory $$case; then verdict=pass; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(awk "BEGIN { printf \"%-28s %-4s %6.1f s\", \"$$case\", \"$$verdict\", $$(date +%s.%N) - $$start }")\n"; \
	done; \
	printf "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: cases cases-quick $(CASES) $(CASES_SLOW)
