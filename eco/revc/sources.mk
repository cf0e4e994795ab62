REVC_OUT ?= build/revc
REVC_SOURCE := $(REVC_OUT)/source
REVC_RTL := $(patsubst rtl/%,$(REVC_SOURCE)/rtl/%,$(SYNTH_RTL))

.PHONY: revc-source

revc-source: $(REVC_SOURCE)/rtl.applied $(REVC_SOURCE)/bench.applied

# Revision C's patches go on top of revision B's, and the early reset's on top of those, each without
# fuzz. The RTL and the bench are copied apart, so that a change to the bench never starts synthesis
# again.
revc_apply = rm -rf $(addprefix $(REVC_SOURCE)/,$(1)) && mkdir -p $(REVC_SOURCE) && cp -r $(1) $(REVC_SOURCE)/ && \
  for patch in $(2); do \
    echo "applying $$patch"; \
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVC_SOURCE) < $$patch || exit 1; \
  done

revc_rtl_inputs := $(wildcard rtl/*.sv) eco/revb/rtl.patch eco/revc/rtl.patch eco/reset/rtl.patch
revc_bench_inputs := $(wildcard model/*.sv tb/*.sv) eco/revb/model.patch eco/revb/tb.patch eco/revc/model.patch \
  eco/revc/tb.patch eco/reset/model.patch eco/reset/tb.patch

$(REVC_SOURCE)/rtl.applied: $(call stamped,$(REVC_OUT)/stamps/rtl.sha256,$(revc_rtl_inputs))
	$(call revc_apply,rtl,eco/revb/rtl.patch eco/revc/rtl.patch eco/reset/rtl.patch)
	echo "$(revc_rtl_inputs)" > $@

$(REVC_SOURCE)/bench.applied: $(call stamped,$(REVC_OUT)/stamps/bench.sha256,$(revc_bench_inputs))
	$(call revc_apply,model tb,eco/revb/model.patch eco/revb/tb.patch eco/revc/model.patch eco/revc/tb.patch \
	  eco/reset/model.patch eco/reset/tb.patch)
	echo "$(revc_bench_inputs)" > $@

$(filter $(REVC_SOURCE)/%,$(REVC_RTL)): $(REVC_SOURCE)/rtl.applied
