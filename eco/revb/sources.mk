# Revision B: the patches in eco/revb/ applied to copies of the frozen RTL, reference model and
# testbench. The frozen files stay as they are, so every revision A database still builds from them.
REVB_OUT ?= build/revb
REVB_SOURCE := $(REVB_OUT)/source
REVB_PATCHES := $(wildcard eco/revb/rtl.patch eco/revb/model.patch eco/revb/tb.patch)
REVB_RTL := $(patsubst rtl/%,$(REVB_SOURCE)/rtl/%,$(SYNTH_RTL))

.PHONY: revb-source

revb-source: $(REVB_SOURCE)/applied

# A patch that does not apply exactly, without fuzz, stops the build.
$(REVB_SOURCE)/applied: $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(REVB_PATCHES) eco/revb/sources.mk
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	cp -r rtl model tb $(REVB_SOURCE)/
	for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_SOURCE) < $$patch || exit 1; \
	done
	echo "$(REVB_PATCHES)" > $@

$(REVB_RTL): $(REVB_SOURCE)/applied
