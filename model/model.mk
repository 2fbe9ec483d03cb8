BUILD         ?= build
MODEL_BUILD   ?= $(BUILD)/model
MODEL_THREADS ?= 4

RUMUR_FLAGS   = --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS  = -O2 -mcx16

# MODEL RUNS
# The pipeline model runs once per part. A part is selected by rewriting the
# PART constant in a copy, so the source keeps one default.
MODEL_RUNS = sfc_messages sfc_pipeline_table sfc_pipeline_filter sfc_pipeline_partial

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/sfc_messages.m: model/sfc_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/sfc_pipeline_table.m: model/sfc_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  PART: .*/  PART:        1;/' $< > $@

$(MODEL_BUILD)/sfc_pipeline_filter.m: model/sfc_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  PART: .*/  PART:        2;/' $< > $@

# PARTIAL_OFF change
# The release model stays as it is, and the change is applied to a copy.
# Fuzz is refused so that a moved context line fails the build.
$(MODEL_BUILD)/sfc_pipeline_partial.m: model/sfc_pipeline.m eco/sfc_pipeline.m.patch
	@mkdir -p $(@D)
	cp $< $@.orig
	patch -s -F0 --no-backup-if-mismatch -r - $@.orig < eco/sfc_pipeline.m.patch
	sed 's/^  PART: .*/  PART:        3;/' $@.orig > $@
	rm $@.orig

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, but the status line is checked
# as well so that a truncated run cannot pass.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	@grep -A2 'State Space Explored' $@
