# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-counterexamples model-drain

model: $(MODEL_BUILD)/ring_messages.log $(MODEL_BUILD)/stop_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits with 1 on an error, a cover never hit or a liveness failure.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'cover|No error|states, ' $@

# COUNTEREXAMPLES

# Each variant turns one rule of a model off, or moves one margin, and must
# fail with the message given.
MODEL_VARIANTS := outcome_rule claim_until_return win_merged_as_retry \
	own_after_return reserve_release reissue_step \
	launch_bypass late_answer answer_first launch_age merge_age

outcome_rule.model := ring_messages
outcome_rule.edit := s/OUTCOME_RULE: true;/OUTCOME_RULE: false;/
outcome_rule.expect := invariant "newest data is kept" failed
outcome_rule.threads := 1

claim_until_return.model := ring_messages
claim_until_return.edit := s/CLAIM_UNTIL_RETURN: true;/CLAIM_UNTIL_RETURN: false;/
claim_until_return.expect := invariant "single owner" failed
claim_until_return.threads := 1

win_merged_as_retry.model := ring_messages
win_merged_as_retry.edit := s/WIN_MERGED_AS_RETRY: true;/WIN_MERGED_AS_RETRY: false;/
win_merged_as_retry.expect := two snoopers answered owner

own_after_return.model := ring_messages
own_after_return.edit := s/OWN_AFTER_RETURN: true;/OWN_AFTER_RETURN: false;/
own_after_return.expect := invariant "single owner" failed

reserve_release.model := ring_messages
reserve_release.edit := s/RESERVE_RELEASE: true;/RESERVE_RELEASE: false;/
reserve_release.expect := liveness property "ring drains" violated

reissue_step.model := ring_messages
reissue_step.edit := s/REISSUE_STEP: 1;/REISSUE_STEP: 0;/
reissue_step.expect := request keeps losing its conflict set

launch_bypass.model := stop_pipeline
launch_bypass.edit := s/LAUNCH_BYPASS: true;/LAUNCH_BYPASS: false;/
launch_bypass.expect := launch reads a stale answer

late_answer.model := stop_pipeline
late_answer.edit := s/LATE_MAX: 1;/LATE_MAX: 2;/
late_answer.expect := answer taken for a later snoop under the same handle

answer_first.model := stop_pipeline
answer_first.edit := s/ANSWER_FIRST: 2;/ANSWER_FIRST: 1;/
answer_first.expect := answer taken for a later snoop under the same handle

launch_age.model := stop_pipeline
launch_age.edit := s/LAUNCH_AGE: 6;/LAUNCH_AGE: 5;/
launch_age.expect := launch before the answer window closed

merge_age.model := stop_pipeline
merge_age.edit := s/MERGE_AGE: 8;/MERGE_AGE: 5;/
merge_age.expect := merge reads the table before the answer reaches it

model-counterexamples: $(patsubst %,$(MODEL_BUILD)/without_%.log,$(MODEL_VARIANTS))

$(MODEL_BUILD)/without_%.m: model/ring_messages.m model/stop_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e '$($*.edit)' model/$($*.model).m > $@
	! cmp -s model/$($*.model).m $@

# Where a variant breaks several properties, threads race to report the first, so
# those variants run on one thread, which always finds the one expected.
$(MODEL_BUILD)/without_%.c: $(MODEL_BUILD)/without_%.m
	rumur --threads $(or $($*.threads),$(MODEL_THREADS)) --output $@ $<

$(MODEL_BUILD)/without_%.log: $(MODEL_BUILD)/without_%.run
	! timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1
	grep -F '$($*.expect)' $@.part
	mv $@.part $@

# DRAIN CHECK

# The pipeline model proves that its table can always drain in a separate run,
# because the proof takes longer than the time limit of the model target.
model-drain: $(MODEL_BUILD)/stop_pipeline_drain.log

$(MODEL_BUILD)/stop_pipeline_drain.m: model/stop_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/DRAIN_CHECK: false;/DRAIN_CHECK: true; /' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/stop_pipeline_drain.log: MODEL_TIME_LIMIT := 1800
