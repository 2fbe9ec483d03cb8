# PATCHED SOURCES OF sfc_eco1 AND sfc_mo1
# Included by the Makefile for the two products that carry changes to
# release 1.0's function: sfc_eco1 adds CONTROL[3] PARTIAL_OFF, sfc_mo1 also
# CONTROL[4] FLAG_ALL. The RTL and testbench stay as they are for the other
# products: the patches in eco/ are applied to copies in the product's
# folder, which its design description names. The product is then
# synthesized from the copies and laid out by the flow like the others.
ECO_DIR     := eco
ECO_SRC     := $(BUILD)/$(PRODUCT)/src
ECO_PATCHES := $(addprefix $(ECO_DIR)/,$(if $(filter sfc_mo1,$(PRODUCT)),\
	rtl.patch flag_all_rtl.patch tb.patch flag_all_tb.patch,rtl.patch tb.patch))

eco-sources: $(ECO_SRC)/applied

# The 128-set derivative's wrapper and bench model are not used here.
$(STAMPS)/$(PRODUCT)/sources.sum: FORCE
	$(call content_stamp,$(filter-out %128x64.sv,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(STAMPS)/$(PRODUCT)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_SRC)/$$(basename $$patch).log \
	        || { cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	touch $@

$(filter $(ECO_SRC)/%,$(RTL)): $(ECO_SRC)/applied
$(SYNTH_STAMP): $(ECO_SRC)/applied

# The bench runs from the patched copies, and the four-state check reads
# the patched RTL.
BENCH_INPUTS := $(ECO_SRC)/applied

$(BUILD)/$(PRODUCT)/xcheck.f: $(ECO_SRC)/applied
	@printf '%s\n' $(RTL) $(XCHECK_FILES) > $@

eco-synth: synth

.PHONY: eco-sources eco-synth
