BUILD   ?= build
THREADS ?= 4
TOP     := sfc

# PRODUCT
# sfc is release 1.0. sfc_dense is the dense derivative: the same netlist,
# ports, clocks and limits in a smaller outline. sfc_1133 is the speed
# grade: the same netlist, ports, pins and outline as 1.0, closed at a core
# period of 882.35 ps with constraint files of its own. All share the kit
# and the synthesis, and each has its own layout folder, stamps, views,
# sign-off configuration and hand-off set. sfc_eco1 adds CONTROL[3]
# PARTIAL_OFF and sfc_mo1 also CONTROL[4] FLAG_ALL, each by patches to
# copies of the RTL (eco/sources.mk), synthesized and laid out on 1.0's
# outline and pins. sfc_spare is release 1.0 laid out again with spare
# cells for metal-only fixes. sfc_sets128 has 128 sets and a
# 512-entry filter, chosen by a define in its design description, with
# 128-row macros, so it has a kit, netlist and constraint files of its own.
PRODUCTS := sfc sfc_dense sfc_1133 sfc_eco1 sfc_spare sfc_mo1 sfc_sets128
PRODUCT  ?= sfc
ifneq ($(words $(filter $(PRODUCT),$(PRODUCTS))),1)
$(error PRODUCT is one of $(PRODUCTS), not '$(PRODUCT)')
endif

# The 128-set derivative's own kit, design description, macro and netlist.
SETS128     := $(filter sfc_sets128,$(PRODUCT))
PATCHED     := $(filter sfc_eco1 sfc_mo1,$(PRODUCT))
DESIGN_JSON := $(if $(SETS128)$(PATCHED),design.$(PRODUCT).json,design.json)
MACRO       := $(if $(SETS128),fakeregfile_128x64,fakeregfile_64x64)

KIT           := $(BUILD)/kit$(if $(SETS128),_sets128)
SYNTH_DIR     := $(BUILD)/$(if $(SETS128)$(PATCHED),$(PRODUCT),$(TOP))
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
DESIGN        := $(BUILD)/$(PRODUCT)
STAMPS        := $(BUILD)/stamps
SYNTH_STAMP   := $(STAMPS)/$(if $(SETS128)$(PATCHED),$(PRODUCT)/)synth.sum
LOGS          := $(DESIGN)/logs

# The derivative's simulator runs keep to a folder of their own, since
# their file lists name other sources.
ifneq ($(SETS128),)
SIM_DIR := $(BUILD)/sim/sfc_sets128
endif

# The 128-row model fills its rows with ones unless told otherwise, which
# would hide unknown macro content from the four-state check.
XCHECK_MODEL_ARGS := $(if $(SETS128),+macro_unknown)

# The patched products' four-state check reads their patched RTL.
ifneq ($(PATCHED),)
XCHECK_LIST := $(DESIGN)/xcheck.f
endif

include tools/tools.mk
include tools/sim.mk

# DESIGN DESCRIPTION
design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join($(1)))")
RTL     := $(call design_field,d['files'])
RESETS  := $(call design_field,[d['reset']['port']] + [r['port'] for r in d.get('more_resets') or []])
CLOCKS  := $(call design_field,[c['port'] for c in d['clocks']])
DEFINES := $(call design_field,d.get('defines') or [])

# Synthesis reads release 1.0's functional constraints for every product
# but the 128-set derivative, whose macro derate names its own register
# file. The layout and the checks read the product's own: the speed grade
# has its own period, budgets and bounds in both modes.
SDC_NAME  := $(if $(filter sfc_1133 sfc_sets128,$(PRODUCT)),$(PRODUCT),sfc)
SYNTH_SDC := constraints/$(if $(SETS128),sfc_sets128,sfc).func.sdc
FUNC_SDC  := constraints/$(SDC_NAME).func.sdc
SHIFT_SDC := constraints/$(SDC_NAME).shift.sdc

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage is redone on new content, never on a new date.
# Stage rules depend on the stamp and list their inputs in its recipe. The
# new sum is written under a name of its own, since the products' runs
# remake the shared stamps side by side.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Later stages move these on: the flow include names its last netlist and
# placed layout.
LAST_NETLIST ?= $(SYNTH_DIR)/synth.v
LAST_LAYOUT  ?=

# KIT
PLATFORM    := $(FLOW_HOME)/platforms/asap7
KIT_SOURCES  = $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_*)) \
                      $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_[RL]_1x_*.lef $(PLATFORM)/lef/asap7_tech_*.lef) \
                      $(wildcard $(PLATFORM)/lib/NLDM/$(MACRO).lib $(PLATFORM)/lef/$(MACRO).lef))
KIT_STAMP    = $(STAMPS)/kit$(if $(SETS128),_sets128).sum

kit: $(KIT)/kit.mk

$(KIT_STAMP): FORCE
	$(call content_stamp,scripts/kit_setup.tcl $(KIT_SOURCES))

$(KIT)/kit.mk: $(KIT_STAMP)
	tclsh scripts/kit_setup.tcl $(KIT)$(if $(SETS128), $(MACRO))

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

# Defines of the design description reach synthesis through SYNTH_DEFINES.
$(SYNTH_STAMP): FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL) $(SYNTH_SDC) tools/synth.tcl)

$(SYNTH_DIR)/synth.v: $(SYNTH_STAMP) $(KIT)/kit.mk
	@mkdir -p $(SYNTH_DIR)/logs
	$(if $(DEFINES),SYNTH_DEFINES="$(DEFINES)" )$(SYNTHESIZE) $(TOP) $(KIT)/kit.tcl $(SYNTH_SDC) $@ $(SYNTH_DIR)/synth "$(THREADS)" "$(RESETS)" $(RTL) \
	    > $(SYNTH_DIR)/logs/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/logs/synth.log
	@cat $(SYNTH_DIR)/synth/flops.rpt

# FLOORPLAN, POWER GRID, SCAN AND PLACEMENT
# The patched products first make their copies of the sources. The ECO
# stages that patched 1.0's routed layout (eco/eco.mk) and wired a fix onto
# the spare-cell base's spares (metal/metal.mk) are no longer part of the
# build; they run at commit c1ebd11.
ifneq ($(PATCHED),)
include eco/sources.mk
endif
-include flow/flow.mk

# SPARE CELLS
# The spare-cell base's own check and map. The trial of the metal-only fix
# on its routed layout (flow/fitness.mk) followed 1.0's netlist gate by
# gate and is no longer part of the build; it runs at commit c1ebd11.
ifeq ($(PRODUCT),sfc_spare)
-include flow/spare.mk
endif

# BEHAVIOURAL MODEL
-include model/model.mk

# SIGN-OFF
# Sign-off's own parallel jobs; the flow's thread count stays pinned.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF       := signoff run signoff/$(PRODUCT).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)
BENCH_CHECKS  ?= lock,design,bench,coverage
BENCH_OUT     ?= bench
EARLY_INPUT   ?= $(or $(LAST_LAYOUT),$(SYNTH_DIR)/synth.v)

bench: $(BENCH_INPUTS)
	$(SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$(BENCH_OUT)

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early_$(PRODUCT)

CHECK_SLVT_INPUTS ?= $(sort $(SYNTH_DIR)/synth.v $(LAST_NETLIST) $(LAST_LAYOUT))

check-slvt: $(CHECK_SLVT_INPUTS)
	tclsh scripts/check_slvt.tcl $(CHECK_SLVT_INPUTS)

# Setup at SS and hold at FF on the last layout, against signoff/pending.
CHECK_SLACK_DEF  ?= $(LAST_LAYOUT)
CHECK_SLACK_SDC  ?= $(FUNC_SDC)
CHECK_SLACK_SPEF ?= $(if $(filter %/final.def,$(CHECK_SLACK_DEF)),$(DESIGN)/6_final.spef)

check-slack: $(CHECK_SLACK_DEF) $(CHECK_SLACK_SPEF)
	@test -n "$(CHECK_SLACK_DEF)" || (echo "check-slack: the flow has no placed layout yet"; exit 1)
	@mkdir -p $(LOGS)
	KIT_TCL=$(abspath $(KIT)/kit.tcl) DEF_FILE=$(abspath $(CHECK_SLACK_DEF)) SDC_FILE=$(abspath $(CHECK_SLACK_SDC)) \
	    SPEF_FILE=$(abspath $(CHECK_SLACK_SPEF)) \
	    SIGNOFF_NAME=$(PRODUCT) THREADS=$(THREADS) $(LAYOUT) scripts/check_slack.tcl > $(LOGS)/check_slack.log 2>&1 \
	    || (tail -30 $(LOGS)/check_slack.log; exit 1)
	@grep -h "^check_slack:" $(LOGS)/check_slack.log

# Router markers, unrouted nets, supply pins and macros of the routed
# layout, against signoff/pending.
CHECK_ROUTE_DB      ?= $(DESIGN)/6_final.odb
CHECK_ROUTE_MARKERS ?= $(DESIGN)/reports/6_final_drc.rpt

check-route: $(CHECK_ROUTE_DB)
	@mkdir -p $(LOGS)
	KIT_TCL=$(abspath $(KIT)/kit.tcl) DB_FILE=$(abspath $(CHECK_ROUTE_DB)) \
	    DRC_REPORT=$(abspath $(CHECK_ROUTE_MARKERS)) SIGNOFF_NAME=$(PRODUCT) THREADS=$(THREADS) \
	    $(LAYOUT) scripts/check_route.tcl > $(LOGS)/check_route.log 2>&1 \
	    || (tail -30 $(LOGS)/check_route.log; exit 1)
	@grep -h "^check_route:" $(LOGS)/check_route.log

# CLOSURE REPORTS
# Setup endpoints under CLASSES_SLACK ps by class, on a routed layout in the
# flow's own timing (SS, its extraction) and in the last sign-off run's;
# hold at FF into the partial-tag array's registers in each mode; and the
# make-up of the last sign-off run's power figure.
CLASSES_DB    ?= $(DESIGN)/6_final.odb
CLASSES_SPEF  ?= $(DESIGN)/6_final.spef
CLASSES_SLACK ?= 0
CLASSES_OUT   ?= $(LOGS)/setup_classes
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(PRODUCT)
ARRAY_MARGIN  ?= 15

setup-classes: $(CLASSES_DB) $(CLASSES_SPEF)
	@mkdir -p $(dir $(CLASSES_OUT))
	KIT_TCL=$(abspath $(KIT)/kit.tcl) THREADS=$(THREADS) DB_FILE=$(abspath $(CLASSES_DB)) \
	    SPEF_FILE=$(abspath $(CLASSES_SPEF)) SDC_FILE=$(abspath $(FUNC_SDC)) SLACK_MAX=$(CLASSES_SLACK) \
	    OUT_FILE=$(abspath $(CLASSES_OUT)).rpt $(LAYOUT) scripts/setup_classes.tcl > $(CLASSES_OUT).log 2>&1 \
	    || (tail -20 $(CLASSES_OUT).log; exit 1)
	@grep -h "^setup_classes:" $(CLASSES_OUT).log
	@python3 scripts/setup_classes.py --limit $(CLASSES_SLACK) $(CLASSES_OUT).rpt

# The same classes on the placed layout, with ideal clocks and estimated
# parasitics, and the worst paths of the load's array read and the store's
# victim choice.
PLACED_CLASSES_OUT ?= $(LOGS)/setup_classes_placed

setup-classes-placed: $(DESIGN)/3_place.odb
	@mkdir -p $(LOGS)
	KIT_TCL=$(abspath $(KIT)/kit.tcl) THREADS=$(THREADS) DB_FILE=$(abspath $<) SDC_FILE=$(abspath $(FUNC_SDC)) \
	    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SLACK_MAX=$(CLASSES_SLACK) OUT_FILE=$(abspath $(PLACED_CLASSES_OUT)).rpt \
	    $(LAYOUT) scripts/setup_classes_placed.tcl > $(PLACED_CLASSES_OUT).log 2>&1 \
	    || (tail -20 $(PLACED_CLASSES_OUT).log; exit 1)
	@grep -h "^setup_classes:" $(PLACED_CLASSES_OUT).log
	@python3 scripts/setup_classes.py --limit $(CLASSES_SLACK) $(PLACED_CLASSES_OUT).rpt

setup-classes-signoff:
	python3 scripts/setup_classes.py --signoff --limit $(CLASSES_SLACK) $(SIGNOFF_OUT)/timing/func/SS/sta.tsv

array-hold: $(CLASSES_DB) $(CLASSES_SPEF)
	@mkdir -p $(LOGS)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    log=$(LOGS)/array_hold_$$(basename $$sdc .sdc).log; \
	    KIT_TCL=$(abspath $(KIT)/kit.tcl) THREADS=$(THREADS) DB_FILE=$(abspath $(CLASSES_DB)) \
	        SPEF_FILE=$(abspath $(CLASSES_SPEF)) SDC_FILE=$(abspath $$sdc) MARGIN=$(ARRAY_MARGIN) \
	        $(LAYOUT) scripts/array_hold.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h "^array_hold: worst" $$log; \
	done

power-makeup:
	python3 scripts/power_makeup.py --signoff $(SIGNOFF_OUT) --limits signoff/$(PRODUCT).limits.toml$(if $(SETS128), --macro $(MACRO))

cell-mix: $(LAST_LAYOUT)
	python3 scripts/cell_mix.py $(LAST_LAYOUT) --lef $(call kit_value,KIT_CELL_LEFS)

EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/synth/stages
EQUIVALENCE_RTL    ?= $(RTL)

equivalence: $(LAST_NETLIST)
	$(EQUIVALENCE) -top $(TOP) -netlist $(LAST_NETLIST) -stages $(EQUIVALENCE_STAGES) \
	    -kit $(KIT)/kit.tcl -out $(DESIGN)/equivalence -clocks "$(CLOCKS)" -hold "scan_en 0" \
	    -remove scan_out -budget 3600 $(if $(DEFINES),-defines "$(DEFINES)" )-- $(EQUIVALENCE_RTL)

SIGNOFF_INPUTS ?= $(SYNTH_DIR)/synth.v $(DESIGN)/final.def $(DESIGN)/final.gds $(VIEW_FILES)

# SIGNOFF_OPTIONS passes --record or --release to the sign-off run.
SIGNOFF_OPTIONS ?=

# The project's own checks cover what sign-off does not measure. They run
# after sign-off whatever its verdict, and either failure fails the target.
OWN_CHECKS := check-slvt check-floorplan check-slack check-route scan-sim xcheck check-lef check-views check-handoff-sdc \
	trial-top

# The speed grade, the patched products and the spare-cell base also keep
# release 1.0's pins.
ifneq ($(filter sfc_1133 sfc_eco1 sfc_spare sfc_mo1,$(PRODUCT)),)
OWN_CHECKS += check-pins
endif

# The spare-cell base's clusters, ties, clocks and chains.
ifeq ($(PRODUCT),sfc_spare)
OWN_CHECKS += check-spares
endif

own-checks: $(OWN_CHECKS)

# One product: its layout, sign-off and own checks.
signoff-inputs: $(SIGNOFF_INPUTS)

signoff-product: $(SIGNOFF_INPUTS)
	$(SIGNOFF) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(PRODUCT); verdict=$$?; \
	    $(MAKE) --no-print-directory -k own-checks && exit $$verdict

# Every released product: synthesis once, the layouts side by side, then
# one sign-off at a time, since each takes most of the machine's memory.
# All are run whatever the first verdict, and any failure fails the
# target.
SIGNOFF_PRODUCTS ?= $(PRODUCTS)
PRODUCT_MAKE      = $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

signoff:
	$(PRODUCT_MAKE) synth
	status=0; pids=; \
	for product in $(SIGNOFF_PRODUCTS); do \
	    $(PRODUCT_MAKE) PRODUCT=$$product signoff-inputs > $(BUILD)/flow_$$product.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for product in $(SIGNOFF_PRODUCTS); do tail -n 3 $(BUILD)/flow_$$product.log; done; \
	test $$status -eq 0 || exit 1; \
	for product in $(SIGNOFF_PRODUCTS); do \
	    $(PRODUCT_MAKE) PRODUCT=$$product signoff-product SIGNOFF_OPTIONS="$(SIGNOFF_OPTIONS)" || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

-include tests/cases/*.mk

FORCE:

.PHONY: kit synth bench early check-slvt check-slack check-route own-checks equivalence signoff-inputs \
	setup-classes setup-classes-placed setup-classes-signoff array-hold power-makeup cell-mix \
	signoff-product signoff ci FORCE
