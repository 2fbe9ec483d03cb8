# MASK LIST
# A layer-by-layer XOR of the base's GDS and the fix's. Only signal metal
# M2 to M7 and its vias V1 to V6 may differ.
MERGE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASK_BASE_GDS ?= $(BUILD)/sfc_spare/final.gds
MASK_FIX_GDS  ?= $(LAYOUT_DIR)/final.gds
MASK_TECH     ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASK_LIST     ?= $(LAYOUT_DIR)/reports/mask_list.csv
MASK_STAMP    ?= $(BUILD)/stamps/sfc_mo1/mask_list.sum

$(MASK_STAMP): $(MASK_FIX_GDS) FORCE
	$(call content_stamp,$(MASK_BASE_GDS) $(MASK_FIX_GDS) $(MASK_TECH) scripts/mask_list.py metal/masks.mk)

$(MASK_LIST): $(MASK_STAMP)
	@mkdir -p $(@D)
	$(MERGE_PYTHON) scripts/mask_list.py $(MASK_BASE_GDS) $(MASK_FIX_GDS) --tech $(MASK_TECH) \
	    --metal M2 M3 M4 M5 M6 M7 --cut V1 V2 V3 V4 V5 V6 --threads $(THREADS) --target mask-list --csv $@.part \
	    || { rm -f $@.part; exit 1; }
	@mv $@.part $@

mask-list: $(MASK_LIST)

.PHONY: mask-list
