FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

BUILD   ?= build
THREADS ?= 4
TOP     ?= sfc
STAMPS  ?= $(BUILD)/stamps

LAYOUT_DIR    := $(BUILD)/$(TOP)
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
SYNTH_NETLIST ?= $(LAYOUT_DIR)/synth.v
FUNC_SDC      ?= constraints/$(TOP).func.sdc

# The tool include names the layout command. Plain OpenROAD runs the same
# scripts.
LAYOUT      ?= openroad -threads $(THREADS) -no_splash -exit
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
STAGE_TIME  := /usr/bin/time -f "elapsed %e s, peak memory %M KB" -o

# COMMON SETTINGS
LAYOUT_ENV = \
	KIT_TCL=$(abspath $(BUILD)/kit/kit.tcl) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
	REPORTS_DIR=$(abspath $(LAYOUT_REPORT)) \
	THREADS=$(THREADS) \
	DESIGN=$(TOP) \
	PLACE_SITE=asap7sc7p5t \
	MACRO_MASTER=fakeregfile_64x64 \
	SIGNAL_LAYERS=M2-M7 \
	CLOCK_LAYERS=M4-M7

# FLOORPLAN SETTINGS
FLOORPLAN_ENV = \
	NETLIST=$(abspath $(SYNTH_NETLIST)) \
	CORE_UTILIZATION=66 \
	CORE_ASPECT=2 \
	CORE_MARGIN_ROWS=4 \
	MACRO_CHANNEL=5.0 \
	MACRO_HALO_X=1.08 \
	MACRO_HALO_Y=1.08 \
	FILTER_STRIP=10.0 \
	CHANNEL_DENSITY=50 \
	TAP_DISTANCE=25 \
	PDN_MESH_WIDTH=0.96 \
	PDN_MESH_SPACING=0.6 \
	PDN_MESH_PITCH=5.4 \
	PDN_MESH_OFFSET=1.0 \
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
	PLACE_DENSITY=0.72 \
	PLACE_SEED=1

# The placed netlist and layout are the newest the flow has made.
LAST_NETLIST := $(LAYOUT_DIR)/3_place.v
LAST_LAYOUT  := $(LAYOUT_DIR)/3_place.def

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(BUILD)/kit/kit.tcl $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,floorplan.tcl pdn.tcl scan.tcl)
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(FUNC_SDC) $(FLOW_DIR)/flow.mk \
	$(addprefix $(FLOW_DIR)/,place.tcl scan.tcl)

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
picture: $(LAYOUT_REPORT)/3_place.png

# FLOORPLAN
$(STAMPS)/floorplan.sum: $(BUILD)/kit/kit.mk $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(STAMPS)/floorplan.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(FLOORPLAN_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/2_floorplan.time \
	    $(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(LAYOUT_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/2_floorplan.log; exit 1)
	@grep -h "^floorplan:" $(LAYOUT_LOGS)/2_floorplan.log
	@cat $(LAYOUT_LOGS)/2_floorplan.time

# PLACEMENT
$(STAMPS)/place.sum: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(STAMPS)/place.sum
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORT)
	$(LAYOUT_ENV) $(PLACE_ENV) $(STAGE_TIME) $(LAYOUT_LOGS)/3_place.time \
	    $(LAYOUT) $(FLOW_DIR)/place.tcl > $(LAYOUT_LOGS)/3_place.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/3_place.log; exit 1)
	@grep -h "^worst slack\|^tns\|^Design area" $(LAYOUT_LOGS)/3_place.log
	@cat $(LAYOUT_LOGS)/3_place.time

# PICTURE
$(LAYOUT_REPORT)/3_place.png: $(LAYOUT_DIR)/3_place.def scripts/picture.tcl
	KIT_TCL=$(abspath $(BUILD)/kit/kit.tcl) DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	    $(PICTURE_RUN) scripts/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/picture.log; exit 1)

# FLOORPLAN AND SCAN TARGETS
# The floorplan database is held to the utilization target and the placed
# one to the rest, scan chains included.
check-floorplan: $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/3_place.def
	@status=0; \
	for def in $(abspath $^); do \
	    log=$(LAYOUT_LOGS)/check_$$(basename $$def .def).log; \
	    $(LAYOUT_ENV) $(FLOORPLAN_ENV) $(PLACE_ENV) DEF_FILE=$$def \
	        $(LAYOUT) scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
	    grep "^check_floorplan:" $$log || tail -5 $$log; \
	done; \
	exit $$status

.PHONY: floorplan place picture check-floorplan
