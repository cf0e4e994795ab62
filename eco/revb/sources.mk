# Revision B: the patches in eco/revb/ applied to copies of the frozen RTL, reference model and
# testbench. The frozen files stay as they are, so every revision A database still builds from them.
# The RTL and the bench are copied apart, so that a change to the bench never starts synthesis again.
REVB_OUT ?= build/revb
REVB_SOURCE := $(REVB_OUT)/source
REVB_RTL := $(patsubst rtl/%,$(REVB_SOURCE)/rtl/%,$(SYNTH_RTL))

.PHONY: revb-source

revb-source: $(REVB_SOURCE)/rtl.applied $(REVB_SOURCE)/bench.applied

# A patch that does not apply exactly, without fuzz, stops the build.
revb_apply = rm -rf $(addprefix $(REVB_SOURCE)/,$(1)) && mkdir -p $(REVB_SOURCE) && cp -r $(1) $(REVB_SOURCE)/ && \
  for patch in $(2); do \
    echo "applying $$patch"; \
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_SOURCE) < $$patch || exit 1; \
  done

revb_rtl_inputs := $(wildcard rtl/*.sv) eco/revb/rtl.patch
revb_bench_inputs := $(wildcard model/*.sv tb/*.sv) eco/revb/model.patch eco/revb/tb.patch

$(REVB_SOURCE)/rtl.applied: $(call stamped,$(REVB_OUT)/stamps/rtl.sha256,$(revb_rtl_inputs))
	$(call revb_apply,rtl,eco/revb/rtl.patch)
	echo "$(revb_rtl_inputs)" > $@

$(REVB_SOURCE)/bench.applied: $(call stamped,$(REVB_OUT)/stamps/bench.sha256,$(revb_bench_inputs))
	$(call revb_apply,model tb,eco/revb/model.patch eco/revb/tb.patch)
	echo "$(revb_bench_inputs)" > $@

$(filter $(REVB_SOURCE)/%,$(REVB_RTL)): $(REVB_SOURCE)/rtl.applied
