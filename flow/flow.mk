FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

BUILD   ?= build
THREADS ?= 4
TOP     ?= sfc
PRODUCT ?= $(TOP)
STAMPS  ?= $(BUILD)/stamps
KIT     ?= $(BUILD)/kit
MACRO   ?= fakeregfile_64x64

# Each product lays out the one synthesized netlist in a folder of its own.
LAYOUT_DIR    := $(BUILD)/$(PRODUCT)
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
LAYOUT_STAMPS := $(STAMPS)/$(PRODUCT)
SYNTH_NETLIST ?= $(BUILD)/$(TOP)/synth.v
FUNC_SDC      ?= constraints/$(TOP).func.sdc
SHIFT_SDC     ?= constraints/$(TOP).shift.sdc

# The tool include names the layout command. Plain OpenROAD runs the same
# scripts.
LAYOUT      ?= openroad -threads $(THREADS) -no_splash -exit
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
STAGE_TIME  := /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o

# COMMON SETTINGS
LAYOUT_ENV = \
	KIT_TCL=$(abspath $(KIT)/kit.tcl) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
	REPORTS_DIR=$(abspath $(LAYOUT_REPORT)) \
	THREADS=$(THREADS) \
	DESIGN=$(TOP) \
	PLACE_SITE=asap7sc7p5t \
	MACRO_MASTER=$(MACRO) \
	SIGNAL_LAYERS=M2-M7 \
	CLOCK_LAYERS=M4-M7

# PRODUCT SETTINGS
# Release 1.0 starts at 66% utilization. The dense derivative starts at
# 75% in the same 2:1 outline with the same die margins; its settings and
# their reasons are in the plan's section on the derivative's floorplan.
# The speed grade keeps 1.0's settings, so that it gets 1.0's outline and
# pins; its own constraint files give placement and every repair the
# grade's period. Each outline is held at the row count that its
# utilization first gave (354 rows for 1.0, 332 for the dense derivative,
# 442 for the 128-set derivative), so that a change of cell area does not
# move the outline that the integration notes give. For the same reason
# each product's pins are placed where its committed abstract had them
# (flow/pins, written by scripts/pin_places.py); the products on 1.0's
# outline take 1.0's.
ifeq ($(PRODUCT),sfc_dense)
CORE_UTILIZATION := 75
CORE_ROWS        := 332
PIN_PLACES       := $(FLOW_DIR)/pins/sfc_dense.pins
FILTER_STRIP     := 5.0
PLACE_DENSITY    := 0.80
MACRO_CLOCK_ROOM := 0.70 1.08
PDN_MESH_PITCH   := 4.98
PDN_MESH_OFFSET  := 1.23
else
CORE_UTILIZATION := 66
CORE_ROWS        := $(if $(filter sfc_sets128,$(PRODUCT)),442,354)
PIN_PLACES       := $(FLOW_DIR)/pins/$(if $(filter sfc_sets128,$(PRODUCT)),sfc_sets128,sfc).pins
FILTER_STRIP     := 10.0
PLACE_DENSITY    := 0.72
MACRO_CLOCK_ROOM :=
PDN_MESH_PITCH   := 5.4
PDN_MESH_OFFSET  := 1.0
endif

# FLOORPLAN SETTINGS
FLOORPLAN_ENV = \
	NETLIST=$(abspath $(SYNTH_NETLIST)) \
	CORE_UTILIZATION=$(CORE_UTILIZATION) \
	CORE_ROWS=$(CORE_ROWS) \
	PIN_PLACES=$(abspath $(PIN_PLACES)) \
	CORE_ASPECT=2 \
	CORE_MARGIN_ROWS=4 \
	MACRO_CHANNEL=5.0 \
	MACRO_HALO_X=1.08 \
	MACRO_HALO_Y=1.08 \
	FILTER_STRIP=$(FILTER_STRIP) \
	CHANNEL_DENSITY=50 \
	MACRO_CLOCK_PINS="rclk wclk" \
	MACRO_CLOCK_ROOM="$(MACRO_CLOCK_ROOM)" \
	TAP_DISTANCE=25 \
	PDN_MESH_WIDTH=0.96 \
	PDN_MESH_SPACING=0.6 \
	PDN_MESH_PITCH=$(PDN_MESH_PITCH) \
	PDN_MESH_OFFSET=$(PDN_MESH_OFFSET) \
	PDN_MACRO_WIDTH=0.12 \
	PDN_MACRO_SPACING=0.24 \
	PDN_MACRO_PITCH=2.4 \
	PDN_MACRO_OFFSET=1.2 \
	PDN_CUT_PITCH=0.114

# PLACEMENT SETTINGS
PLACE_ENV = \
	SDC_FILE=$(abspath $(FUNC_SDC)) \
	SFC_SCAN_EN_FREE=1 \
	SCAN_CHAINS=32 \
	PLACE_DENSITY=$(PLACE_DENSITY) \
	PLACE_SEED=1

# SPARE CELLS
# The spare-cell base adds its clusters after global placement, in a stage
# sourced by the placement script; everything else is release 1.0's flow
# and settings. The plan's section "Spare cells" gives the mix, the grid,
# the extra sites beside the APB bridge and the filter group, and why.
ifeq ($(PRODUCT),sfc_spare)
SPARE_MIX := \
	flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R \
	inv1 INVx1_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R \
	buf2 BUFx2_ASAP7_75t_R buf12 BUFx12f_ASAP7_75t_R hold HB2xp67_ASAP7_75t_R \
	nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R \
	and4 AND4x1_ASAP7_75t_R and5 AND5x1_ASAP7_75t_R \
	ao21 AO21x2_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R ao33 AO33x2_ASAP7_75t_R
SPARE_SITES := a0 clk_apb 5.0 22.0 a1 clk_apb 5.0 31.0 f0 clk_core 178.5 43.3 f1 clk_core 186.5 63.0
PLACE_ENV += \
	SPARE_SCRIPT=$(abspath $(FLOW_DIR)/spare.tcl) \
	SPARE_MIX="$(SPARE_MIX)" \
	SPARE_TIE="TIELOx1_ASAP7_75t_R L" \
	SPARE_GRID="8 4" \
	SPARE_SITES="$(SPARE_SITES)" \
	SPARE_ROWS=3 \
	SPARE_CLOCK=clk_core \
	SPARE_SCAN_EN=scan_en
endif

# The final netlist and layout are the newest the flow makes.
LAST_NETLIST := $(LAYOUT_DIR)/final.v
LAST_LAYOUT  := $(LAYOUT_DIR)/final.def

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(KIT)/kit.tcl $(FLOW_DIR)/flow.mk $(PIN_PLACES) \
	$(addprefix $(FLOW_DIR)/,floorplan.tcl pdn.tcl scan.tcl)
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(FUNC_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,place.tcl scan.tcl)
ifeq ($(PRODUCT),sfc_spare)
PLACE_INPUTS += $(FLOW_DIR)/spare.tcl
endif

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
picture: $(LAYOUT_REPORT)/3_place.png

# FLOORPLAN
$(LAYOUT_STAMPS)/floorplan.sum: $(KIT)/kit.mk $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(LAYOUT_STAMPS)/floorplan.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(FLOORPLAN_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/2_floorplan.time \
	    $(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(LAYOUT_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/2_floorplan.log; exit 1)
	@grep -h "^floorplan:" $(LAYOUT_LOGS)/2_floorplan.log
	@cat $(LAYOUT_LOGS)/2_floorplan.time

# PLACEMENT
$(LAYOUT_STAMPS)/place.sum: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_STAMPS)/place.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(PLACE_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/3_place.time \
	    $(LAYOUT) $(FLOW_DIR)/place.tcl > $(LAYOUT_LOGS)/3_place.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/3_place.log; exit 1)
	@grep -h "^worst slack\|^tns\|^Design area" $(LAYOUT_LOGS)/3_place.log
	@cat $(LAYOUT_LOGS)/3_place.time

# PICTURE
$(LAYOUT_REPORT)/3_place.png: $(LAYOUT_DIR)/3_place.def scripts/picture.tcl
	KIT_TCL=$(abspath $(KIT)/kit.tcl) DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	    $(PICTURE_RUN) scripts/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/picture.log; exit 1)

# FLOORPLAN AND SCAN TARGETS
# The floorplan database is held to the utilization target and the placed
# one to the rest, scan chains included.
CHECK_FLOORPLAN_DEFS ?= $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/3_place.def

check-floorplan: $(CHECK_FLOORPLAN_DEFS)
	@status=0; \
	for def in $(abspath $^); do \
	    log=$(LAYOUT_LOGS)/check_$$(basename $$def .def).log; \
	    $(LAYOUT_ENV) $(FLOORPLAN_ENV) $(PLACE_ENV) DEF_FILE=$$def \
	        $(LAYOUT) scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
	    grep "^check_floorplan:" $$log || tail -5 $$log; \
	done; \
	exit $$status

.PHONY: floorplan place picture check-floorplan

# SETTINGS AFTER PLACEMENT
# The delay cells (HB*xp67) are barred like every other *xp* cell and
# freed for hold repair alone.
DONT_USE_CELLS := *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*
HOLD_CELLS     := HB*xp67_ASAP7_75t_*
ROUTE_THREADS  ?= $(THREADS)

REPAIR_ENV = \
	SDC_FILE=$(abspath $(FUNC_SDC)) \
	SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) \
	SFC_SCAN_EN_FREE=1 \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	HOLD_CELLS="$(HOLD_CELLS)" \
	MACRO_CLOCK_PINS="rclk wclk" \
	CLOCK_WIRE_LAYER=M5 \
	SETUP_MARGIN=0 \
	HOLD_MARGIN=5

# CLOCK TREE SETTINGS
# In shift both clocks come from the tester in one phase, so the APB tree is
# delayed to the core tree's insertion (CLOCK_BALANCE: delayed, reference).
CTS_ENV = \
	PORT_BUFFER=BUFx2_ASAP7_75t_R \
	CLOCK_BALANCE="clk_apb clk_core" \
	CLOCK_BALANCE_STEP=15 \
	CLOCK_DELAY_BUFFER=BUFx2_ASAP7_75t_L \
	CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
	CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L \
	CTS_MAX_SKEW=30 \
	CTS_MAX_SLEW=30 \
	CTS_NDR=root_only \
	MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L \
	MACRO_FEED_BUFFER=BUFx6f_ASAP7_75t_L \
	MACRO_STAGE_MIN=20 \
	MACRO_STAGE_MAX=120 \
	MACRO_TAP_TRIES=16 \
	MACRO_TAP_SLEW=45

# PIN ACCESS SETTINGS
# The 128-set derivative's register files start their M4 supply bars 24 nm
# from the signal pins. Vias on V3 and V4 are kept off a strip from 96 nm
# outside the pin edge to the macro's M4 blockage, 100 nm inside, so every
# pin is entered on its own M4 track from outside. The plan's section on
# the register files' pins gives the reason and the widths.
ifeq ($(PRODUCT),sfc_sets128)
PIN_ACCESS_ENV = \
	PIN_ACCESS=pin_access.tcl \
	PIN_KEEPOUT_OUT=0.096 \
	PIN_KEEPOUT_IN=0.100 \
	PIN_KEEPOUT_LAYERS="V3 V4"
endif

# ROUTING SETTINGS
# The horizontal layers carry the congestion, in the tag array and at the
# mouths of the band's channels, and keep their full capacity at global
# routing. On M6 the supply via stacks already take a third of the tracks.
# Any adjustment of M2, M4 or M6 left a few edges over capacity.
ROUTE_ENV = \
	THREADS=$(ROUTE_THREADS) \
	ROUTE_ADJUSTMENTS="M2 0 M3 0.2 M4 0 M5 0.2 M6 0 M7 0.2"$(if $(PIN_ACCESS_ENV), $(PIN_ACCESS_ENV))

# ECO SETTINGS
# ECO_SPEF may name another extraction, such as sign-off's. The hold margin
# covers the few ps by which a fresh session reads hold apart from the
# route stage's.
ECO_ENV = \
	THREADS=$(ROUTE_THREADS) \
	ECO_SETUP_MARGIN=0 \
	ECO_HOLD_MARGIN=3 \
	ECO_SPEF=$(ECO_SPEF)

# GDS SETTINGS
# The register files have no layout in the kit and stay empty cells, which
# sign-off reads as black boxes.
GDS_ALLOW_EMPTY := ^$(MACRO)$$
MERGE_PYTHON    ?= $(or $(PYTHON_EXE),python3)
kit_value        = $(shell sed -n 's/^$(1) := //p' $(KIT)/kit.mk)

CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,cts.tcl common.tcl)
ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,route.tcl common.tcl)$(if $(PIN_ACCESS_ENV), $(FLOW_DIR)/pin_access.tcl)
ECO_INPUTS = $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.spef $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,eco.tcl common.tcl) $(ECO_SPEF)
FINISH_INPUTS = $(LAYOUT_DIR)/6_eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,finish.tcl common.tcl)

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/final.gds

.DEFAULT_GOAL := gds

# CLOCK TREE
$(LAYOUT_STAMPS)/cts.sum: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_STAMPS)/cts.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(REPAIR_ENV) $(CTS_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/4_cts.time \
	    $(LAYOUT) $(FLOW_DIR)/cts.tcl > $(LAYOUT_LOGS)/4_cts.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/4_cts.log; exit 1)
	@grep -h "^cts: " $(LAYOUT_LOGS)/4_cts.log | grep -v " fed from "
	@cat $(LAYOUT_LOGS)/4_cts.time

# ROUTING
$(LAYOUT_STAMPS)/route.sum: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route.spef &: $(LAYOUT_STAMPS)/route.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(REPAIR_ENV) $(ROUTE_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/5_route.time \
	    $(LAYOUT) $(FLOW_DIR)/route.tcl > $(LAYOUT_LOGS)/5_route.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/5_route.log; exit 1)
	@grep -h -A10 "Final congestion report" $(LAYOUT_LOGS)/5_route.log | tail -9
	@grep -h "^route: \|^global_route\|^Total wire length = " $(LAYOUT_LOGS)/5_route.log
	@cat $(LAYOUT_LOGS)/5_route.time

# Access the router chose at each register-file pin, and its markers by
# rule and pin class, read from the routed DEF.
PIN_ACCESS_RUN ?= openroad -python -no_splash -exit

pin-access: $(LAYOUT_DIR)/5_route.def scripts/pin_access.py
	$(PIN_ACCESS_RUN) scripts/pin_access.py \
	    $(foreach lef,$(call kit_value,KIT_TECH_LEF) $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEF),--lef $(lef)) \
	    --def $< --markers $(LAYOUT_REPORT)/5_route_drc.rpt --master $(MACRO) \
	    --pins $(LAYOUT_REPORT)/pin_access.csv > $(LAYOUT_REPORT)/pin_access.txt 2> $(LAYOUT_LOGS)/pin_access.log \
	    || (tail -20 $(LAYOUT_LOGS)/pin_access.log; exit 1)
	@cat $(LAYOUT_REPORT)/pin_access.txt

# ECO
# Repairs only what still fails on the extracted routes. With nothing to
# repair the routed database goes on as it is.
$(LAYOUT_STAMPS)/eco.sum: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_STAMPS)/eco.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(REPAIR_ENV) $(ECO_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/6_eco.time \
	    $(LAYOUT) $(FLOW_DIR)/eco.tcl > $(LAYOUT_LOGS)/6_eco.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/6_eco.log; exit 1)
	@grep -h "^eco" $(LAYOUT_LOGS)/6_eco.log
	@cat $(LAYOUT_LOGS)/6_eco.time

# FILL AND FINAL FILES
$(LAYOUT_STAMPS)/finish.sum: $(LAYOUT_DIR)/6_eco.odb FORCE
	$(call content_stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_STAMPS)/finish.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(REPAIR_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/6_final.time \
	    $(LAYOUT) $(FLOW_DIR)/finish.tcl > $(LAYOUT_LOGS)/6_final.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/6_final.log; exit 1)
	@grep -h "^finish: \|^Total wire length = \|^Design area" $(LAYOUT_LOGS)/6_final.log
	@cat $(LAYOUT_LOGS)/6_final.time

# GDS
$(LAYOUT_STAMPS)/gds.sum: $(LAYOUT_DIR)/final.def FORCE
	$(call content_stamp,$(LAYOUT_DIR)/final.def scripts/merge_gds.py $(KIT)/kit.mk)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_STAMPS)/gds.sum
	$(STAGE_TIME) $(LAYOUT_LOGS)/final_gds.time \
	    $(MERGE_PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --tech $(call kit_value,KIT_LYT) \
	    --lef $(call kit_value,KIT_TECH_LEF) $(call kit_value,KIT_CELL_LEFS) $(call kit_value,KIT_MACRO_LEF) \
	    --gds $(call kit_value,KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.part \
	    > $(LAYOUT_LOGS)/final_gds.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/final_gds.log; exit 1)
	@mv $@.part $@
	@grep -h "^merge_gds" $(LAYOUT_LOGS)/final_gds.log
	@cat $(LAYOUT_LOGS)/final_gds.time

.PHONY: cts route pin-access eco finish gds

# HAND-OFF VIEWS
-include $(FLOW_DIR)/views.mk
-include $(FLOW_DIR)/trial.mk
