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

$(LAYOUT_STAMPS)/sources.sum: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(LAYOUT_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_SRC)/$$(basename $$patch).log \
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

# MASK LIST
include $(METAL_DIR)/masks.mk
