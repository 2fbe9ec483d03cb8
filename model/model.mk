BUILD         ?= build
MODEL_BUILD   ?= $(BUILD)/model
MODEL_THREADS ?= 4

RUMUR_FLAGS   = --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS  = -O2 -mcx16

# MODEL RUNS
# The pipeline model runs once per part. A part is selected by rewriting the
# PART constant in a copy, so the source keeps one default.
MODEL_RUNS = sfc_messages sfc_pipeline_table sfc_pipeline_filter sfc_pipeline_partial \
             sfc_messages_flag_all sfc_pipeline_flag_all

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

# FLAG_ALL CHANGE
# The message model takes the patch alone. The pipeline model takes it after
# the PARTIAL_OFF patch and runs its filter part.
$(MODEL_BUILD)/sfc_messages_flag_all.m: model/sfc_messages.m eco/flag_all_messages.m.patch
	@mkdir -p $(@D)
	cp $< $@.orig
	patch -s -F0 --no-backup-if-mismatch -r - $@.orig < eco/flag_all_messages.m.patch
	mv $@.orig $@

$(MODEL_BUILD)/sfc_pipeline_flag_all.m: model/sfc_pipeline.m eco/sfc_pipeline.m.patch eco/flag_all_pipeline.m.patch
	@mkdir -p $(@D)
	cp $< $@.orig
	patch -s -F0 --no-backup-if-mismatch -r - $@.orig < eco/sfc_pipeline.m.patch
	patch -s -F0 --no-backup-if-mismatch -r - $@.orig < eco/flag_all_pipeline.m.patch
	sed 's/^  PART: .*/  PART:        2;/' $@.orig > $@
	rm $@.orig

# WRONG COPIES
# Each copy changes one line of a checked model and must fail the check
# named in its case. A sed that matches nothing fails the copy.
MODEL_WRONG = $(MODEL_BUILD)/wrong

$(MODEL_WRONG)/messages_oldest.m: $(MODEL_BUILD)/sfc_messages_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  FLAG_ALL_SOURCE_CHECK: true;/  FLAG_ALL_SOURCE_CHECK: false;/' $< > $@
	@! cmp -s $< $@

# The assertion on S = L is taken out as well, so that the run goes on to
# the liveness pass and shows the core stop.
$(MODEL_WRONG)/messages_oldest_live.m: $(MODEL_WRONG)/messages_oldest.m
	sed '/"load with S = L flagged"/d' $< > $@
	@! cmp -s $< $@

$(MODEL_WRONG)/pipeline_oldest.m: $(MODEL_BUILD)/sfc_pipeline_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  FLAG_ALL_SOURCE_CHECK: true;/  FLAG_ALL_SOURCE_CHECK: false;/' $< > $@
	@! cmp -s $< $@

$(MODEL_WRONG)/pipeline_no_term.m: $(MODEL_BUILD)/sfc_pipeline_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  FLAG_ALL_TERM:    true;/  FLAG_ALL_TERM:    false;/' $< > $@
	@! cmp -s $< $@

$(MODEL_WRONG)/pipeline_early.m: $(MODEL_BUILD)/sfc_pipeline_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  FLAG_ALL_STAGE:   2;/  FLAG_ALL_STAGE:   1;/' $< > $@
	@! cmp -s $< $@

$(MODEL_WRONG)/pipeline_late.m: $(MODEL_BUILD)/sfc_pipeline_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  FLAG_ALL_STAGE:   2;/  FLAG_ALL_STAGE:   3;/' $< > $@
	@! cmp -s $< $@

$(MODEL_WRONG)/pipeline_extra_stage.m: $(MODEL_BUILD)/sfc_pipeline_flag_all.m
	@mkdir -p $(@D)
	sed 's/^  EXTRA_FLAG_STAGE: false;/  EXTRA_FLAG_STAGE: true;/' $< > $@
	@! cmp -s $< $@

# Each case passes only when its verifier stops on the named check. The
# copies run on one thread, which finds the shortest trace and the same
# failing check on every run.
$(MODEL_WRONG)/%.c: RUMUR_FLAGS = --deadlock-detection stuck --threads 1

MODEL_EXPECT = bash scripts/expect_failure.sh

model-case-messages-oldest: $(MODEL_WRONG)/messages_oldest.verifier
	@$(MODEL_EXPECT) $@ 'load with S = L flagged' $<
model-case-messages-oldest-live: $(MODEL_WRONG)/messages_oldest_live.verifier
	@$(MODEL_EXPECT) $@ 'liveness property "core drains" violated' $<
model-case-pipeline-oldest: $(MODEL_WRONG)/pipeline_oldest.verifier
	@$(MODEL_EXPECT) $@ 'check with S = L flagged by FLAG_ALL' $<
model-case-pipeline-no-term: $(MODEL_WRONG)/pipeline_no_term.verifier
	@$(MODEL_EXPECT) $@ 'check with L != S not flagged under FLAG_ALL' $<
model-case-pipeline-early: $(MODEL_WRONG)/pipeline_early.verifier
	@$(MODEL_EXPECT) $@ 'check with L != S not flagged under FLAG_ALL' $<
model-case-pipeline-late: $(MODEL_WRONG)/pipeline_late.verifier
	@$(MODEL_EXPECT) $@ 'flag differs from rules (a), (b) and (e)' $<
model-case-pipeline-extra-stage: $(MODEL_WRONG)/pipeline_extra_stage.verifier
	@$(MODEL_EXPECT) $@ 'rexK_valid not in r+3' $<

MODEL_CASES = model-case-messages-oldest model-case-messages-oldest-live \
              model-case-pipeline-oldest model-case-pipeline-no-term model-case-pipeline-early \
              model-case-pipeline-late model-case-pipeline-extra-stage

.PHONY: model-cases $(MODEL_CASES)
model-cases: $(MODEL_CASES)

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
