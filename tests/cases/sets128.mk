# WRONG COPIES OF THE 128-SET RTL
# Each case applies one patch of tests/cases/sets128/ to a copy of rtl/ and
# runs sign-off's bench of sfc_sets128 on the copy, with the product's own
# configuration and a design description that names the copy. The case
# passes only when the named run fails. sets128-unpatched runs the same
# bench on rtl/ itself and must pass.
SETS128_CASES_DIR := $(BUILD)/cases/sets128
SETS128_PATCHES   := $(wildcard tests/cases/sets128/*.patch)
SETS128_CASES     := $(patsubst tests/cases/sets128/%.patch,case-sets128-%,$(SETS128_PATCHES))
SETS128_JOBS      ?= 4

# run that each wrong copy must fail
SETS128_RUN_set_bit9            := forward
SETS128_RUN_remainder_19        := forward
SETS128_RUN_hash_8bit           := filter
SETS128_RUN_pointer_low_sets    := forward
SETS128_RUN_unused_tag_bits     := forward
SETS128_RUN_live_upper_sets     := forward
SETS128_RUN_reset_filter_upper  := core_reset
SETS128_RUN_reset_pointer_upper := core_reset
SETS128_RUN_apb_reset_core      := apb
SETS128_RUN_live_448            := forward
SETS128_RUN_same_cycle_upper    := forward
SETS128_RUN_pointer1_upper_sets := forward
SETS128_RUN_live_seq_bit2       := forward
SETS128_RUN_live_allocated_bit3 := forward

# COPIES AND THEIR CONFIGURATIONS
# The configuration takes the product's limits and common settings, so only
# the design description differs from signoff/sfc_sets128.toml.
define sets128_config
	python3 -c "import json, sys; d = json.load(open('design.sfc_sets128.json')); \
	    d['files'] = [f.replace('rtl/', sys.argv[1] + '/rtl/', 1) if f.startswith('rtl/') else f for f in d['files']]; \
	    json.dump(d, open(sys.argv[1] + '/design.json', 'w'), indent=2)" $(1)
	printf '%s\n' 'include = ["signoff/sfc_sets128.limits.toml", "signoff/sfc_sets128.common.toml"]' \
	    'name = "sfc_sets128"' 'design = "$(1)/design.json"' > $(1)/bench.toml
endef

$(SETS128_CASES_DIR)/%/bench.toml: tests/cases/sets128/%.patch design.sfc_sets128.json $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -d $(@D) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $<
	$(call sets128_config,$(@D))

$(SETS128_CASES_DIR)/unpatched/bench.toml: design.sfc_sets128.json $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	$(call sets128_config,$(@D))

# CASES
# Sign-off prints each failed run as a line 'fail run/test=NAME'.
case-sets128-%: $(SETS128_CASES_DIR)/%/bench.toml
	@test -n "$(SETS128_RUN_$*)" || { echo "$@: no run named for this copy"; exit 1; }
	@$(EXPECT_FAILURE) $@ "fail run/test=$(SETS128_RUN_$*):" \
	    signoff run $< --only bench -j $(SETS128_JOBS) --out $(SETS128_CASES_DIR)/$*/signoff

sets128-unpatched: $(SETS128_CASES_DIR)/unpatched/bench.toml
	signoff run $< --only bench -j $(SETS128_JOBS) --out $(SETS128_CASES_DIR)/unpatched/signoff

sets128-cases: sets128-unpatched
	@status=0; for case in $(SETS128_CASES); do \
	    $(CASE_MAKE) $$case > $(SETS128_CASES_DIR)/$$case.log 2>&1 || status=1; \
	    tail -n 2 $(SETS128_CASES_DIR)/$$case.log; \
	done; exit $$status

.PRECIOUS: $(SETS128_CASES_DIR)/%/bench.toml
.PHONY: sets128-unpatched sets128-cases
