# SPARE-CELL CHECK
# The check reads the mix, grid, sites, clock and scan settings of the
# placement stage, so that it holds the layout to what the flow placed.
# SPARE_REACH bounds the distance from a standard cell outside the macro
# channels to the nearest spare of each kind, in um.
SPARE_REACH      ?= 25
CHECK_SPARES_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_SPARES_LOG ?= $(LAYOUT_LOGS)/check_spares.log

check-spares: $(CHECK_SPARES_DEF)
	@mkdir -p $(dir $(CHECK_SPARES_LOG))
	@$(LAYOUT_ENV) $(FLOORPLAN_ENV) $(PLACE_ENV) DEF_FILE=$(abspath $<) SPARE_REACH=$(SPARE_REACH) \
	    $(LAYOUT) scripts/check_spares.tcl > $(CHECK_SPARES_LOG) 2>&1; status=$$?; \
	    grep -h "^check_spares:" $(CHECK_SPARES_LOG); \
	    if [ $$status -ne 0 ] && ! grep -q "^check_spares: FAIL" $(CHECK_SPARES_LOG); then \
	        tail -20 $(CHECK_SPARES_LOG); echo "check_spares: FAIL stopped with exit $$status"; \
	    fi; \
	    exit $$status

.PHONY: check-spares
