REVC_MURPHI_BUILD ?= build/revc/murphi
REVC_MURPHI_BAD ?= build/revc/murphi_bad
REVC_MURPHI_THREADS ?= 4
REVC_BAD_COPIES := skip last settle blank

.PHONY: model-revc model-revc-bad $(REVC_BAD_COPIES:%=model-revc-bad-%)
.SECONDARY: $(REVC_MURPHI_BUILD)/atc_pipeline.c $(REVC_BAD_COPIES:%=$(REVC_MURPHI_BAD)/%.m) \
  $(REVC_BAD_COPIES:%=$(REVC_MURPHI_BAD)/%.c)

# revision C copy of the pipeline model, made from revision A's with both patches
$(REVC_MURPHI_BUILD)/atc_pipeline.m: $(call stamped,$(REVC_MURPHI_BUILD)/stamps/atc_pipeline.sha256, \
  $(MURPHI_SOURCE)/atc_pipeline.m eco/revb/pipeline_model.patch eco/revc/pipeline_model.patch)
	mkdir -p $(REVC_MURPHI_BUILD)
	cp $(MURPHI_SOURCE)/atc_pipeline.m $@
	patch -p1 --no-backup-if-mismatch $@ eco/revb/pipeline_model.patch
	patch -p1 --no-backup-if-mismatch $@ eco/revc/pipeline_model.patch

$(REVC_MURPHI_BUILD)/%.c: $(REVC_MURPHI_BUILD)/%.m
	$(RUMUR) --threads $(REVC_MURPHI_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(REVC_MURPHI_BUILD)/%.verifier: $(REVC_MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

model-revc: $(REVC_MURPHI_BUILD)/atc_pipeline.verifier
	@status=0; \
	timeout $(MURPHI_TIME_LIMIT) $< > $(REVC_MURPHI_BUILD)/atc_pipeline.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|No error found|not hit' $(REVC_MURPHI_BUILD)/atc_pipeline.log; \
	if [ $$status -eq 124 ]; then \
	  echo "atc_pipeline revision C: stopped after $(MURPHI_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(REVC_MURPHI_BUILD)/atc_pipeline.log \
	   || grep -q 'not hit' $(REVC_MURPHI_BUILD)/atc_pipeline.log; then \
	  echo "atc_pipeline revision C: failed, trace in $(REVC_MURPHI_BUILD)/atc_pipeline.log"; exit 1; \
	fi; \
	echo "atc_pipeline revision C: passed"

# copies that must fail
# skip: a set read that is passed over moves the walk on to the next set
# last: the completion counts from a clear with no clear behind it in L2
# settle: the completion leaves out the two cycles after the last clear
# blank: a clear that writes a way at L3 leaves the read slot open
revc_bad_edit_skip := s/^    if winner.kind = CLEAR_OP then/    if set_read_ready then/
revc_bad_expect_skip := old translation cached at the Invalidate Completion
revc_bad_edit_last := s/^    if walk_left = 0 .* then/    if old2.kind != CLEAR_OP then/
revc_bad_expect_last := Invalidate Completion with no request outstanding
revc_bad_edit_settle := s/^      invalidate_phase := SETTLE;/      invalidate_phase := STALE_WAIT;/
revc_bad_expect_settle := translation older than a completed invalidation
revc_bad_edit_blank := s/^                 | (old3.kind = CLEAR_OP .*/                 | false;/
revc_bad_expect_blank := bank read and written in one cycle

$(REVC_MURPHI_BAD)/%.m: $(call stamped,$(REVC_MURPHI_BAD)/stamps/edits.sha256,$(REVC_MURPHI_BUILD)/atc_pipeline.m \
  eco/revc/model.mk)
	mkdir -p $(REVC_MURPHI_BAD)
	sed '$(revc_bad_edit_$*)' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

$(REVC_MURPHI_BAD)/%.c: $(REVC_MURPHI_BAD)/%.m
	$(RUMUR) --threads $(REVC_MURPHI_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(REVC_MURPHI_BAD)/%.verifier: $(REVC_MURPHI_BAD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

model-revc-bad: $(REVC_BAD_COPIES:%=model-revc-bad-%)

$(REVC_BAD_COPIES:%=model-revc-bad-%): model-revc-bad-%: $(REVC_MURPHI_BAD)/%.verifier
	@status=0; \
	timeout $(MURPHI_TIME_LIMIT) $< > $(REVC_MURPHI_BAD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|Assertion failed' $(REVC_MURPHI_BAD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "atc_pipeline revision C, $* copy: stopped after $(MURPHI_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q 'Assertion failed: .*$(revc_bad_expect_$*)' $(REVC_MURPHI_BAD)/$*.log; then \
	  echo "atc_pipeline revision C, $* copy: did not fail on \"$(revc_bad_expect_$*)\""; exit 1; \
	fi; \
	echo "atc_pipeline revision C, $* copy: failed as it must"
