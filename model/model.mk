MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

model_names := mfs_messages mfs_stall_pipeline

# each break is one model constant set true, and the run must fail with the text given
model_breaks := \
  mfs_messages.SNAPSHOT_EVERY_WRITE \
  mfs_messages.OLDEST_COMMIT_ONLY \
  mfs_messages.RELEASE_WAITS_FOR_ROOM \
  mfs_messages.RELEASE_EARLY \
  mfs_stall_pipeline.NO_COMMIT_BYPASS \
  mfs_stall_pipeline.CLEAR_KEEPS_COMMIT_WRITE \
  mfs_stall_pipeline.CLEAR_SPARES_MESSAGE_REGISTER \
  mfs_stall_pipeline.SHARED_WRITE_COUNT \
  mfs_stall_pipeline.SNAPSHOT_MISSES_BUFFER \
  mfs_stall_pipeline.READY_FROM_QUEUE_ONLY \
  mfs_stall_pipeline.NEW_WRITE_PASSES \
  mfs_stall_pipeline.TWO_WRITE_ENTRIES \
  mfs_messages.RELEASE_HOLDS_CHANNEL \
  mfs_messages.CLEAR_WAITS_FOR_ROOM

# these constants put back what the design and the rules for the cores allow, and each run fails as the models found
model_limits := \
  mfs_messages.WRITES_KEEP_ORDER \
  mfs_messages.READS_KEEP_ORDER \
  mfs_messages.CLEAR_MEETS_HELD_MESSAGE

model_expect.SNAPSHOT_EVERY_WRITE := deadlock
model_expect.OLDEST_COMMIT_ONLY := deadlock
model_expect.RELEASE_WAITS_FOR_ROOM := deadlock
model_expect.RELEASE_EARLY := read returns the data of its row
model_expect.NO_COMMIT_BYPASS := read check sees every commit completed in the cycle before
model_expect.CLEAR_KEEPS_COMMIT_WRITE := invariant "a clear leaves every count at zero" failed
model_expect.CLEAR_SPARES_MESSAGE_REGISTER := invariant "a clear leaves every count at zero" failed
model_expect.SHARED_WRITE_COUNT := a row counts as committed only once written
model_expect.SNAPSHOT_MISSES_BUFFER := a row counts as committed only once written
model_expect.READY_FROM_QUEUE_ONLY := commit accepted only with room in the queue
model_expect.NEW_WRITE_PASSES := a write is sent only while its check still passes
model_expect.TWO_WRITE_ENTRIES := write ready falls only behind a write past its earliest send
model_expect.RELEASE_HOLDS_CHANNEL := deadlock
model_expect.WRITES_KEEP_ORDER := deadlock
model_expect.READS_KEEP_ORDER := deadlock
model_expect.CLEAR_WAITS_FOR_ROOM := deadlock
model_expect.CLEAR_MEETS_HELD_MESSAGE := invariant "a clear leaves every count at zero" failed

model_failing_runs := $(model_breaks) $(model_limits)

.PHONY: model
model: $(model_names:%=$(MODEL_BUILD)/%.pass) $(model_failing_runs:%=$(MODEL_BUILD)/%.fail)

define model_break_source
$(MODEL_BUILD)/$(1).$(2).m: model/$(1).m
	@mkdir -p $$(@D)
	sed 's/^  $(2) : false;/  $(2) : true;/' $$< > $$@
	grep -q '^  $(2) : true;' $$@
endef
$(foreach break,$(model_failing_runs),$(eval $(call model_break_source,$(basename $(break)),$(patsubst .%,%,$(suffix $(break))))))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v '^	 thread' $(MODEL_BUILD)/$*.log | tail -n 40; exit 1; }
	grep -q '^	No error found\.$$' $(MODEL_BUILD)/$*.log
	grep -A 3 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | tee $@

# the verifier exits with 1 on a property failure, and a time-out or crash gives another status
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%
	@rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -qF '$(model_expect$(suffix $*))' $(MODEL_BUILD)/$*.log
	{ echo 'expected failure: $(model_expect$(suffix $*))'; grep -A 3 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; } > $@
