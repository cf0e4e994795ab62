MURPHI_SOURCE := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := atc_messages atc_pipeline
MURPHI_THREADS ?= 2
MURPHI_TIME_LIMIT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc

.PHONY: model $(MURPHI_MODELS:%=model-%)
.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)

model: $(MURPHI_MODELS:%=model-%)

$(foreach model,$(MURPHI_MODELS),$(eval \
  $(MURPHI_BUILD)/$(model).c: $(call stamped,$(MURPHI_BUILD)/stamps/$(model).sha256,$(MURPHI_SOURCE)/$(model).m)))

$(MURPHI_BUILD)/%.c:
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $(MURPHI_SOURCE)/$*.m

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that stops on the time limit fails, as does one that finds an error or misses a cover
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%.verifier
	@status=0; \
	timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states,|error\(s\) found|No error found|not hit' $(MURPHI_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: stopped after $(MURPHI_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log \
	   || grep -q 'not hit' $(MURPHI_BUILD)/$*.log; then \
	  echo "$*: failed, trace in $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed"
