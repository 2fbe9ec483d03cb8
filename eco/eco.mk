# ECO sfc_eco1
# Included by the Makefile in place of the flow include when PRODUCT is
# sfc_eco1. Release 1.0's RTL, testbench and scripts stay as released: the
# patches in eco/ are applied to copies in the product's folder, and the
# layout is release 1.0's routed database, rebuilt by make, with the netlist
# patch applied by script.
ECO_DIR       := eco
FLOW_DIR      := flow
LAYOUT_DIR    := $(BUILD)/sfc_eco1
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
LAYOUT_STAMPS := $(STAMPS)/sfc_eco1
START_DIR     := $(BUILD)/sfc
STAGE_TIME    := /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o

# PATCHED SOURCES
# Copies of rtl/ and tb/ with the patches applied. The design description
# design.sfc_eco1.json names these copies.
ECO_SRC     := $(LAYOUT_DIR)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

eco-sources: $(ECO_SRC)/applied

# The 128-set derivative's wrapper and bench model are not used here.
$(LAYOUT_STAMPS)/sources.sum: FORCE
	$(call content_stamp,$(filter-out %128x64.sv,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(LAYOUT_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_SRC)/$$(basename $$patch).log \
	        || { cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# Only for the equivalence proofs: the layout is patched by script.
ECO_SYNTH := $(LAYOUT_DIR)/synth

$(LAYOUT_STAMPS)/synth.sum: $(ECO_SRC)/applied FORCE
	$(call content_stamp,design.json $(ECO_RTL) $(SYNTH_SDC) tools/synth.tcl)

$(LAYOUT_DIR)/synth.v: $(LAYOUT_STAMPS)/synth.sum $(KIT)/kit.mk
	@mkdir -p $(LAYOUT_LOGS) $(ECO_SYNTH)
	$(SYNTHESIZE) $(TOP) $(KIT)/kit.tcl $(SYNTH_SDC) $@ $(ECO_SYNTH) "$(THREADS)" "$(RESETS)" $(ECO_RTL) \
	    > $(LAYOUT_LOGS)/synth.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/synth.log; exit 1)
	@cat $(ECO_SYNTH)/flops.rpt

eco-synth: $(LAYOUT_DIR)/synth.v

# CHECKS ON THE PATCHED DESIGN
# Equivalence, the Vt check and the four-state check read the patched RTL
# and its synthesis; the bench runs from the patched copies.
EQUIVALENCE_STAGES := $(ECO_SYNTH)/stages
EQUIVALENCE_RTL    := $(ECO_RTL)
BENCH_INPUTS       := $(ECO_SRC)/applied
LAST_NETLIST       := $(LAYOUT_DIR)/final.v
LAST_LAYOUT        := $(LAYOUT_DIR)/final.def
CHECK_SLVT_INPUTS  := $(LAYOUT_DIR)/synth.v $(LAST_NETLIST) $(LAST_LAYOUT)
SIGNOFF_INPUTS      = $(LAYOUT_DIR)/synth.v $(ECO_SRC)/applied $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(VIEW_FILES)

$(LAYOUT_DIR)/xcheck.f: $(ECO_SRC)/applied
	@printf '%s\n' $(ECO_RTL) $(XCHECK_FILES) > $@

# LAYOUT SETTINGS
# Release 1.0's layers and clock wire; the start is its routed database and
# extraction.
LAYOUT_ENV = \
	KIT_TCL=$(abspath $(BUILD)/kit/kit.tcl) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) \
	ECO_DIR=$(abspath $(ECO_DIR)) \
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
	REPORTS_DIR=$(abspath $(LAYOUT_REPORT)) \
	THREADS=$(THREADS) \
	DESIGN=$(TOP) \
	SIGNAL_LAYERS=M2-M7 \
	CLOCK_LAYERS=M4-M7 \
	CLOCK_WIRE_LAYER=M5 \
	MACRO_CLOCK_PINS="rclk wclk" \
	SFC_SCAN_EN_FREE=1 \
	SDC_FILE=$(abspath $(FUNC_SDC)) \
	SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC))

PATCH_ENV = \
	START_DB=$(abspath $(START_DIR)/6_final.odb) \
	START_SPEF=$(abspath $(START_DIR)/6_final.spef)

# START
# Release 1.0's routed database, brought up to date by its own stamps.
eco-start:
	$(MAKE) --no-print-directory PRODUCT=sfc BUILD=$(BUILD) THREADS=$(THREADS) finish

$(START_DIR)/6_final.odb $(START_DIR)/6_final.spef: eco-start

PATCH_INPUTS = $(START_DIR)/6_final.odb $(START_DIR)/6_final.spef $(FUNC_SDC) $(SHIFT_SDC) $(ECO_DIR)/eco.mk \
	$(addprefix $(ECO_DIR)/,patch.tcl common.tcl timing.tcl) $(FLOW_DIR)/common.tcl
FINISH_INPUTS = $(LAYOUT_DIR)/2_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_DIR)/eco.mk \
	$(addprefix $(ECO_DIR)/,finish.tcl common.tcl timing.tcl) $(FLOW_DIR)/common.tcl

# NETLIST PATCH, PLACEMENT AND ROUTING
$(LAYOUT_STAMPS)/patch.sum: eco-start FORCE
	$(call content_stamp,$(PATCH_INPUTS))

$(LAYOUT_DIR)/2_route.odb $(LAYOUT_DIR)/2_route.spef &: $(LAYOUT_STAMPS)/patch.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(PATCH_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/2_patch.time \
	    $(LAYOUT) $(ECO_DIR)/patch.tcl > $(LAYOUT_LOGS)/2_patch.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/2_patch.log; exit 1)
	@grep -h "^eco: " $(LAYOUT_LOGS)/2_patch.log | grep -v "fillers removed:\|nets routed again:"
	@cat $(LAYOUT_LOGS)/2_patch.time

# FINAL FILES
$(LAYOUT_STAMPS)/finish.sum: $(LAYOUT_DIR)/2_route.odb FORCE
	$(call content_stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/6_final.spef &: $(LAYOUT_STAMPS)/finish.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/6_final.time \
	    $(LAYOUT) $(ECO_DIR)/finish.tcl > $(LAYOUT_LOGS)/6_final.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/6_final.log; exit 1)
	@grep -h "^finish: \|^eco: final\|^Design area" $(LAYOUT_LOGS)/6_final.log
	@cat $(LAYOUT_LOGS)/6_final.time

patch: $(LAYOUT_DIR)/2_route.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/final.gds

.DEFAULT_GOAL := gds

# GDS
GDS_ALLOW_EMPTY := ^fakeregfile_64x64$$
MERGE_PYTHON    ?= $(or $(PYTHON_EXE),python3)
kit_value        = $(shell sed -n 's/^$(1) := //p' $(BUILD)/kit/kit.mk)

$(LAYOUT_STAMPS)/gds.sum: $(LAYOUT_DIR)/final.def FORCE
	$(call content_stamp,$(LAYOUT_DIR)/final.def scripts/merge_gds.py $(BUILD)/kit/kit.mk)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_STAMPS)/gds.sum
	$(STAGE_TIME) $(LAYOUT_LOGS)/final_gds.time \
	    $(MERGE_PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --tech $(call kit_value,KIT_LYT) \
	    --lef $(call kit_value,KIT_TECH_LEF) $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEF) \
	    --gds $(call kit_value,KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.part \
	    > $(LAYOUT_LOGS)/final_gds.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/final_gds.log; exit 1)
	@mv $@.part $@
	@grep -h "^merge_gds" $(LAYOUT_LOGS)/final_gds.log
	@cat $(LAYOUT_LOGS)/final_gds.time

# PICTURE
# The ECO's cells marked on the placed layout.
ECO_CELLS := 'eco_*' 'u_regs.partial_off*' 'u_regs.held_write_data[[]3[]]*' 'u_apb_bridge.write_data[[]3[]]*' \
	'u_apb_bridge.write_data_pin[[]3[]]*'

picture: $(LAYOUT_REPORT)/eco_cells.png

$(LAYOUT_REPORT)/eco_cells.png: $(LAYOUT_DIR)/final.def $(ECO_DIR)/picture.py
	$(MERGE_PYTHON) $(ECO_DIR)/picture.py --def $< --lef $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEF) \
	    --mark $(ECO_CELLS) --out $@

# FLOORPLAN AND SCAN TARGETS
# Release 1.0's outline, keep-outs, pin sides and layers, held on the
# patched layout with 1.0's settings. Chains are traced as placed.
check-floorplan: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) DEF_FILE=$(abspath $<) \
	    CORE_UTILIZATION=66 CORE_ASPECT=2 MACRO_HALO_X=1.08 MACRO_HALO_Y=1.08 FILTER_STRIP=10.0 SCAN_CHAINS=32 \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/check_final.log 2>&1 || status=1; \
	    grep "^check_floorplan:" $(LAYOUT_LOGS)/check_final.log || tail -5 $(LAYOUT_LOGS)/check_final.log; \
	    exit $${status:-0}

.PHONY: eco-sources eco-synth eco-start patch finish gds picture check-floorplan

# HAND-OFF VIEWS
-include $(FLOW_DIR)/views.mk
-include $(FLOW_DIR)/trial.mk

# Write data bit 3 is read in the ECO, so its model times it.
VIEW_UNREAD_INPUTS := apb_paddr[0] apb_paddr[1] $(foreach bit,$(shell seq 4 31),apb_pwdata[$(bit)])
