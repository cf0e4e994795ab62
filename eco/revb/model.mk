REVB_MURPHI_BUILD ?= build/revb/murphi
REVB_MURPHI_BAD ?= build/revb/murphi_bad

.PHONY: model-revb model-revb-bad model-revb-bad-merge model-revb-bad-replay
.SECONDARY: $(REVB_MURPHI_BUILD)/atc_pipeline.c $(REVB_MURPHI_BAD)/merge.m $(REVB_MURPHI_BAD)/merge.c \
  $(REVB_MURPHI_BAD)/replay.m $(REVB_MURPHI_BAD)/replay.c

# revision B copy of the pipeline model
$(REVB_MURPHI_BUILD)/atc_pipeline.m: $(call stamped,$(REVB_MURPHI_BUILD)/stamps/atc_pipeline.sha256, \
  $(MURPHI_SOURCE)/atc_pipeline.m eco/revb/pipeline_model.patch)
	mkdir -p $(REVB_MURPHI_BUILD)
	cp $(MURPHI_SOURCE)/atc_pipeline.m $@
	patch -p1 --no-backup-if-mismatch $@ eco/revb/pipeline_model.patch

$(REVB_MURPHI_BUILD)/%.c: $(REVB_MURPHI_BUILD)/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(REVB_MURPHI_BUILD)/%.verifier: $(REVB_MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

model-revb: $(REVB_MURPHI_BUILD)/atc_pipeline.verifier
	@status=0; \
	timeout $(MURPHI_TIME_LIMIT) $< > $(REVB_MURPHI_BUILD)/atc_pipeline.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|No error found|not hit' $(REVB_MURPHI_BUILD)/atc_pipeline.log; \
	if [ $$status -eq 124 ]; then \
	  echo "atc_pipeline revision B: stopped after $(MURPHI_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(REVB_MURPHI_BUILD)/atc_pipeline.log \
	   || grep -q 'not hit' $(REVB_MURPHI_BUILD)/atc_pipeline.log; then \
	  echo "atc_pipeline revision B: failed, trace in $(REVB_MURPHI_BUILD)/atc_pipeline.log"; exit 1; \
	fi; \
	echo "atc_pipeline revision B: passed"

# copies that must fail
# merge: L3 puts a live entry ahead of the noncanonical flag
# replay: a replay faults with cause 1 while CTRL[5] is set
revb_bad_edit_merge := s/^      if old3.noncanonical then/      if old3.noncanonical \& (r.kind = NONCANONICAL | !exists index: EntryIndex do Live(index) \& entry[index].page = r.page end) then/
revb_bad_expect_merge := noncanonical request waits behind an entry
revb_bad_edit_replay := s/^      if e.success \& Covers(e.result_write, r.kind) then/      if check_48 \& above_48[r.page] then if fault_valid[id.engine] then stall := true; else fault_valid[id.engine] := true; end; elsif e.success \& Covers(e.result_write, r.kind) then/
revb_bad_expect_replay := replay outcome differs from its completion

$(REVB_MURPHI_BAD)/%.m: $(call stamped,$(REVB_MURPHI_BAD)/stamps/edits.sha256,$(REVB_MURPHI_BUILD)/atc_pipeline.m \
  eco/revb/model.mk)
	mkdir -p $(REVB_MURPHI_BAD)
	sed '$(revb_bad_edit_$*)' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

$(REVB_MURPHI_BAD)/%.c: $(REVB_MURPHI_BAD)/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(REVB_MURPHI_BAD)/%.verifier: $(REVB_MURPHI_BAD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

model-revb-bad: model-revb-bad-merge model-revb-bad-replay

model-revb-bad-merge model-revb-bad-replay: model-revb-bad-%: $(REVB_MURPHI_BAD)/%.verifier
	@status=0; \
	timeout $(MURPHI_TIME_LIMIT) $< > $(REVB_MURPHI_BAD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|Assertion failed' $(REVB_MURPHI_BAD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "atc_pipeline revision B, $* copy: stopped after $(MURPHI_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q 'Assertion failed: .*$(revb_bad_expect_$*)' $(REVB_MURPHI_BAD)/$*.log; then \
	  echo "atc_pipeline revision B, $* copy: did not fail on \"$(revb_bad_expect_$*)\""; exit 1; \
	fi; \
	echo "atc_pipeline revision B, $* copy: failed as it must"
