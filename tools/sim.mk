# TESTBENCH RUNS IN THE SIMULATOR
# Included by the Makefile, or run alone as make -f tools/sim.mk sim TEST=forward.
BUILD    ?= build
THREADS  ?= 4
SIM_TOOL ?= poppy

# The design description names the sources and runs, and its defines
# choose the product's sizes. MACRO is the register file it instantiates.
DESIGN_JSON ?= design.json
MACRO       ?= fakeregfile_64x64
SIM_DEFINES  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines') or []))")

SIM_DIR    ?= $(BUILD)/sim
SIM_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --cache $(SIM_DIR)/cache -v $(SIM_CELLS)$(if $(SIM_DEFINES), $(addprefix -D,$(SIM_DEFINES)))

TEST      ?= workload
SEED      ?= 1
PERIOD_NS ?= 0.9375

sim_json = python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join($(1)))"

# FILE LISTS
$(SIM_DIR)/bench.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@$(call sim_json,d['files'] + d['bench']['files']) > $@

XCHECK_FILES = tb/models/$(MACRO).sv tb/sfc_xcheck_tb.sv

$(SIM_DIR)/xcheck.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@$(call sim_json,d['files']) > $@
	@printf '%s\n' $(XCHECK_FILES) >> $@

# ONE RUN
# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS.
sim: $(SIM_DIR)/bench.f
	@$(SIM_TOOL) sim -f $< --top sfc_tb $(SIM_OPTIONS) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	    > $(SIM_DIR)/$(TEST).log 2>&1; status=$$?; \
	    tail -n 3 $(SIM_DIR)/$(TEST).log; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/$(TEST).log)" = "BENCH PASS"

# EVERY RUN OF THE DESIGN DESCRIPTION
sim-all: $(SIM_DIR)/bench.f
	@failed=0; \
	$(call sim_json,d['bench']['plusargs']) > $(SIM_DIR)/runs.txt; \
	while read -r run; do \
	    log=$(SIM_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(SIM_TOOL) sim -f $< --top sfc_tb $(SIM_OPTIONS) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    printf '%-26s %-4s %6.1f s\n' "$$run" $$verdict $$seconds; \
	done < $(SIM_DIR)/runs.txt; \
	test $$failed -eq 0

# FOUR-STATE RESET CHECK
# XCHECK_ARGS=+no_reset leaves both resets high, and the check must then fail.
# XCHECK_MODEL_ARGS are the register-file model's own plusargs.
XCHECK_ARGS       ?=
XCHECK_MODEL_ARGS ?=
XCHECK_LIST ?= $(SIM_DIR)/xcheck.f

xcheck: $(XCHECK_LIST)
	@$(SIM_TOOL) sim -f $< --top sfc_xcheck_tb $(SIM_OPTIONS) $(XCHECK_ARGS)$(if $(XCHECK_MODEL_ARGS), $(XCHECK_MODEL_ARGS)) > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	    tail -n 4 $(SIM_DIR)/xcheck.log; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/xcheck.log)" = "XCHECK PASS"

# SCAN SHIFT CHECK
# Both clocks run at the 10 ns shift period with scan_en high. The chain
# lengths are traced in the netlist first, and the bench measures each chain
# again and checks the pattern that comes out.
SCAN_NETLIST ?= $(BUILD)/$(PRODUCT)/final.v
SCAN_DIR      = $(SIM_DIR)/scan/$(PRODUCT)
KIT_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS    = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
SCAN_FILES    = $(RVT_MODELS) $(KIT_MODELS)/empty.v tb/models/$(MACRO).sv tests/scan/sfc_scan_tb.sv

# The kit models its RVT cells only. The LVT cells of the netlist behave the
# same, so their models are renamed copies made here.
$(SCAN_DIR)/lvt.f: $(RVT_MODELS)
	@mkdir -p $(SCAN_DIR)/cells
	@for model in $^; do \
	    copy=$(abspath $(SCAN_DIR))/cells/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $$copy; \
	    echo $$copy; \
	done > $@

scan-sim: $(SCAN_DIR)/lvt.f
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@start=$$(date +%s.%N); \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.txt; trace=$$?; \
	    tail -n 1 $(SCAN_DIR)/chains.txt; \
	    $(SIM_TOOL) sim $(SCAN_NETLIST) -f $< $(SCAN_FILES) --top sfc_scan_tb -nospecify +incdir+$(SCAN_DIR) \
	        --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --cache $(SCAN_DIR)/cache \
	        > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	    grep -A 1 "^ERROR" $(SCAN_DIR)/scan.log | grep -v "^ *Time:\|^--" | head -n 40; \
	    grep "chains intact\|^SCAN " $(SCAN_DIR)/scan.log; \
	    awk "BEGIN { printf \"scan-sim: %.1f s\\n\", $$(date +%s.%N) - $$start }"; \
	    test $$trace -eq 0 && test $$status -eq 0 && test "$$(tail -n 1 $(SCAN_DIR)/scan.log)" = "SCAN PASS"

.PHONY: sim sim-all xcheck scan-sim
