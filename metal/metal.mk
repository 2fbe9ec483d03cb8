# METAL-ONLY ECO sfc_mo1
# Included by the Makefile in place of the flow include when PRODUCT is
# sfc_mo1. The RTL, testbench and models stay frozen: the ECO's patches and
# the FLAG_ALL patches are applied to copies in the product's folder. The
# layout is the spare-cell base's routed database, rebuilt by make, with the
# change wired onto its spares in signal metal alone.
ECO_DIR       := eco
METAL_DIR     := metal
FLOW_DIR      := flow
LAYOUT_DIR    := $(BUILD)/sfc_mo1
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
LAYOUT_STAMPS := $(STAMPS)/sfc_mo1
START_DIR     := $(BUILD)/sfc_spare
STAGE_TIME    := /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o

# PATCHED SOURCES
# Copies of rtl/ and tb/ with the patches applied in order. The design
# description design.sfc_mo1.json names these copies.
ECO_SRC     := $(LAYOUT_DIR)/src
ECO_PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch flag_all_rtl.patch tb.patch flag_all_tb.patch)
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
# The reference for equivalence only: the layout is the base's, wired by
# script.
ECO_SYNTH := $(LAYOUT_DIR)/synth

$(LAYOUT_STAMPS)/synth.sum: $(ECO_SRC)/applied FORCE
	$(call content_stamp,design.json $(ECO_RTL) $(SYNTH_SDC) tools/synth.tcl)

$(LAYOUT_DIR)/synth.v: $(LAYOUT_STAMPS)/synth.sum $(KIT)/kit.mk
	@mkdir -p $(LAYOUT_LOGS) $(ECO_SYNTH)
	$(SYNTHESIZE) $(TOP) $(KIT)/kit.tcl $(SYNTH_SDC) $@ $(ECO_SYNTH) "$(THREADS)" "$(RESETS)" $(ECO_RTL) \
	    > $(LAYOUT_LOGS)/synth.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/synth.log; exit 1)
	@cat $(ECO_SYNTH)/flops.rpt

eco-synth: $(LAYOUT_DIR)/synth.v

BENCH_INPUTS := $(ECO_SRC)/applied

$(LAYOUT_DIR)/xcheck.f: $(ECO_SRC)/applied
	@printf '%s\n' $(ECO_RTL) $(XCHECK_FILES) > $@

.PHONY: eco-sources eco-synth

# LAYOUT SETTINGS
# The base's layers and clock wire; the start is its routed database and
# extraction.
LAYOUT_ENV = \
	KIT_TCL=$(abspath $(BUILD)/kit/kit.tcl) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) \
	ECO_DIR=$(abspath $(ECO_DIR)) \
	METAL_DIR=$(abspath $(METAL_DIR)) \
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

# Spares that the mapping may not take. The hold cell of cluster a1 lies
# 4.9 um from the bridge's address capture, on the way of the base's worst
# hold path from scan_in[31], and is kept for a later fix of that path.
RESERVED_SPARES ?= spare_a1_hold

WIRE_ENV = \
	START_DB=$(abspath $(START_DIR)/6_final.odb) \
	START_SPEF=$(abspath $(START_DIR)/6_final.spef) \
	RESERVED_SPARES="$(RESERVED_SPARES)"

# START
# The spare-cell base's routed database, brought up to date by its own
# stamps.
metal-start:
	$(MAKE) --no-print-directory PRODUCT=sfc_spare BUILD=$(BUILD) THREADS=$(THREADS) finish

$(START_DIR)/6_final.odb $(START_DIR)/6_final.spef: metal-start

WIRE_INPUTS = $(START_DIR)/6_final.odb $(START_DIR)/6_final.spef $(FUNC_SDC) $(SHIFT_SDC) $(METAL_DIR)/metal.mk \
	$(addprefix $(METAL_DIR)/,wire.tcl timing.tcl) $(addprefix $(ECO_DIR)/,patch.tcl common.tcl timing.tcl) \
	$(addprefix $(FLOW_DIR)/,common.tcl spare_change.tcl)
FINISH_INPUTS = $(LAYOUT_DIR)/2_wire.odb $(FUNC_SDC) $(SHIFT_SDC) $(METAL_DIR)/metal.mk \
	$(addprefix $(METAL_DIR)/,finish.tcl timing.tcl) $(addprefix $(ECO_DIR)/,common.tcl timing.tcl) $(FLOW_DIR)/common.tcl

# MAPPING ALONE
# The mapping and the base's slack of the changed cones, without wiring.
map: metal-start
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(WIRE_ENV) MAP_ONLY=1 $(LAYOUT) $(METAL_DIR)/wire.tcl > $(LAYOUT_LOGS)/1_map.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/1_map.log; exit 1)
	@grep -h "^metal: " $(LAYOUT_LOGS)/1_map.log

# MAPPING, WIRING AND ROUTING
$(LAYOUT_STAMPS)/wire.sum: metal-start FORCE
	$(call content_stamp,$(WIRE_INPUTS))

$(LAYOUT_DIR)/2_wire.odb $(LAYOUT_DIR)/mapping.csv &: $(LAYOUT_STAMPS)/wire.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(WIRE_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/2_wire.time \
	    $(LAYOUT) $(METAL_DIR)/wire.tcl > $(LAYOUT_LOGS)/2_wire.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/2_wire.log; exit 1)
	@grep -h "^metal: " $(LAYOUT_LOGS)/2_wire.log | grep -v "routed again:\|^metal: map "
	@cat $(LAYOUT_LOGS)/2_wire.time

# FINAL FILES
$(LAYOUT_STAMPS)/finish.sum: $(LAYOUT_DIR)/2_wire.odb FORCE
	$(call content_stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/6_final.spef &: $(LAYOUT_STAMPS)/finish.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) MAPPING=$(abspath $(LAYOUT_DIR)/mapping.csv) $(STAGE_TIME) $(LAYOUT_LOGS)/6_final.time \
	    $(LAYOUT) $(METAL_DIR)/finish.tcl > $(LAYOUT_LOGS)/6_final.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/6_final.log; exit 1)
	@grep -h "^finish: \|^metal: \|^Design area" $(LAYOUT_LOGS)/6_final.log
	@cat $(LAYOUT_LOGS)/6_final.time

wire: $(LAYOUT_DIR)/2_wire.odb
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

.PHONY: metal-start map wire finish gds

# CHECKS ON THE PATCHED DESIGN
# Equivalence, the Vt check and the four-state check read the patched RTL
# and its synthesis.
EQUIVALENCE_STAGES := $(ECO_SYNTH)/stages
EQUIVALENCE_RTL    := $(ECO_RTL)
LAST_NETLIST       := $(LAYOUT_DIR)/final.v
LAST_LAYOUT        := $(LAYOUT_DIR)/final.def
CHECK_SLVT_INPUTS  := $(LAYOUT_DIR)/synth.v $(LAST_NETLIST) $(LAST_LAYOUT)
SIGNOFF_INPUTS      = $(LAYOUT_DIR)/synth.v $(ECO_SRC)/applied $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(VIEW_FILES)

# THE BASE'S OWN CHECKS ON THE FIX
# The spare and floorplan checks run with the base's settings, in a make
# of the base whose stamps and logs are the fix's own.
BASE_MAKE = $(MAKE) --no-print-directory PRODUCT=sfc_spare BUILD=$(BUILD) THREADS=$(THREADS) \
	LAYOUT_STAMPS=$(LAYOUT_STAMPS)/base LAYOUT_LOGS=$(LAYOUT_LOGS)

USED_MAP_FILE    ?= $(LAYOUT_DIR)/mapping.csv
CHECK_SPARES_LOG ?= $(LAYOUT_LOGS)/check_spares.log

check-spares: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/mapping.csv
	@$(BASE_MAKE) check-spares CHECK_SPARES_DEF=$(LAYOUT_DIR)/final.def \
	    CHECK_SPARES_LOG=$(abspath $(CHECK_SPARES_LOG)) USED_SPARES=$(abspath $(USED_MAP_FILE))

check-floorplan: $(LAYOUT_DIR)/final.def
	@$(BASE_MAKE) check-floorplan CHECK_FLOORPLAN_DEFS=$(LAYOUT_DIR)/final.def

# COMPARISON WITH THE BASE
# Cells, pins, supply nets and the die must be the base's, and signal
# metal may change on M2 to M7 and its vias V1 to V6 only.
COMPARE_DEF      ?= $(LAYOUT_DIR)/final.def
COMPARE_BASE_DEF ?= $(START_DIR)/final.def

compare-base: $(COMPARE_DEF)
	python3 scripts/compare_base.py $(COMPARE_BASE_DEF) $(COMPARE_DEF) --lef $(call kit_value,KIT_TECH_LEF) \
	    --metal M2 M3 M4 M5 M6 M7 --cut V1 V2 V3 V4 V5 V6

.PHONY: check-spares check-floorplan compare-base

# HAND-OFF VIEWS
-include $(FLOW_DIR)/views.mk
-include $(FLOW_DIR)/trial.mk

# Write data bits 3 and 4 are read in the fix, so its model times them.
VIEW_UNREAD_INPUTS := apb_paddr[0] apb_paddr[1] $(foreach bit,$(shell seq 5 31),apb_pwdata[$(bit)])

# SPARE MAP
# The base's map on the fix's layout, with a column naming the cell of the
# fix that each used spare now is.
SPARE_MAP := $(VIEWS_DIR)/$(VIEW_NAME).spares.csv

spare-map: $(SPARE_MAP)

$(SPARE_MAP): $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/mapping.csv
	@$(BASE_MAKE) $(abspath $(SPARE_MAP)) SPARE_MAP=$(abspath $(SPARE_MAP)) SPARE_MAP_LAYOUT=$(LAYOUT_DIR)/final.def \
	    SPARE_MAP_PRODUCT=$(PRODUCT) USED_MAP=$(LAYOUT_DIR)/mapping.csv

VIEW_FILES += $(SPARE_MAP)
views handoff: $(SPARE_MAP)

# EQUIVALENCE NAME MAP
# The project's own equivalence run takes a copy of the netlist in which
# each used spare flop carries the name of the patched RTL's register that
# it holds, from the spare map.
SPARE_NAMES := $(LAYOUT_DIR)/equivalence_names.txt

$(LAYOUT_DIR)/equivalence.v: $(LAYOUT_DIR)/final.v $(SPARE_MAP) $(LAYOUT_DIR)/synth.v scripts/spare_names.py
	python3 scripts/spare_names.py --spares $(SPARE_MAP) --reference $(LAYOUT_DIR)/synth.v --netlist $< \
	    --map $(SPARE_NAMES) --out $@.part
	@mv $@.part $@

equivalence: $(LAYOUT_DIR)/equivalence.v
equivalence: LAST_NETLIST := $(LAYOUT_DIR)/equivalence.v

.PHONY: spare-map

# MASK LIST
# The layer-by-layer XOR of the base's GDS and the fix's goes into the
# hand-off with the spare map.
MASK_LIST := $(VIEWS_DIR)/$(VIEW_NAME).masks.csv
include $(METAL_DIR)/masks.mk

VIEW_FILES += $(MASK_LIST)
views handoff: $(MASK_LIST)

# PICTURE
# The used spares (red flops, orange gates) and their new wires (blue) on
# the routed layout, the spares left in grey.
picture: $(LAYOUT_REPORT)/used_spares.png

$(LAYOUT_REPORT)/used_spares.png: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/mapping.csv $(METAL_DIR)/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(MERGE_PYTHON) $(METAL_DIR)/picture.py --def $< \
	    --lef $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEF) --map $(LAYOUT_DIR)/mapping.csv --out $@

.PHONY: picture
