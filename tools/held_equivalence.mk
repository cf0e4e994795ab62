# Equivalence of a netlist whose new register is held at a value against the RTL of the revision before,
# with only the ID constant changed in a copy of it. The hints are the stages of a synthesis of that same
# copy: revision C's held netlist against the ID-changed RTL with revision B's own stages as hints ended
# undecided (exit 2) after 859 s. The synthesis is a file target, so a second run reuses it.
HELD_EQ_NETLIST ?=
HELD_EQ_RTL ?=
HELD_EQ_SYNTH ?=
HELD_EQ_OUT ?=
HELD_EQ_SET_RC ?= $(SYNTH_SET_RC)
HELD_EQ_DONT_USE ?= $(SYNTH_DONT_USE)
HELD_EQ_BUDGET_S ?= 1800
HELD_EQ_THREADS ?= 8

.PHONY: held-equivalence-run

# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with its inputs
# in in/; the wall budget is its own, and timeout stops it should it overrun that by five minutes
held-equivalence-run:
	test -s "$(HELD_EQ_NETLIST)" || { echo "equivalence: no netlist '$(HELD_EQ_NETLIST)'"; exit 1; }
	test -n "$(HELD_EQ_RTL)" -a -n "$(HELD_EQ_SYNTH)" -a -n "$(HELD_EQ_OUT)" \
	  || { echo "equivalence: HELD_EQ_RTL, HELD_EQ_SYNTH and HELD_EQ_OUT must be given"; exit 1; }
	for file in $(HELD_EQ_RTL) $(HELD_EQ_SET_RC); do \
	  test -s $$file || { echo "equivalence: no file $$file"; exit 1; }; done
	started=$$(date +%s); \
	$(MAKE) --no-print-directory -f Makefile $(HELD_EQ_SYNTH)/$(DESIGN_NAME).v SYNTH_OUT=$(HELD_EQ_SYNTH) \
	  SYNTH_RTL="$(HELD_EQ_RTL)" SYNTH_SET_RC=$(HELD_EQ_SET_RC) SYNTH_DONT_USE="$(HELD_EQ_DONT_USE)" \
	  NUM_CORES=$(HELD_EQ_THREADS) || exit 1; \
	echo "equivalence: hints of $(HELD_EQ_SYNTH) ready after $$(( $$(date +%s) - started )) s"
	rm -rf $(HELD_EQ_OUT)
	mkdir -p $(HELD_EQ_OUT)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(vt_libs) $(macro_libs),--lib $(lib)) --remove-port scan_out \
	  --threads $(HELD_EQ_THREADS) --findings $(HELD_EQ_OUT)/in/reference.findings -o $(HELD_EQ_OUT)/in/reference.v \
	  $(HELD_EQ_RTL) > $(HELD_EQ_OUT)/reference.log 2>&1 || { tail -20 $(HELD_EQ_OUT)/reference.log; exit 1; }
	cp -r $(HELD_EQ_SYNTH)/stages $(HELD_EQ_OUT)/in/stages
	tclsh tools/held_equivalence_job.tcl $(HELD_EQ_OUT) $(HELD_EQ_NETLIST) "$(EQ_CLOCKS)" $(HELD_EQ_BUDGET_S) \
	  $(HELD_EQ_THREADS) $(vt_libs) $(macro_libs)
	started=$$(date +%s); \
	( cd $$(realpath $(HELD_EQ_OUT)) && timeout $$(($(HELD_EQ_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml \
	    > eqcheck.out 2>&1 ); \
	  status=$$?; tclsh tools/held_equivalence_verdict.tcl $(HELD_EQ_OUT) $$status $$(( $$(date +%s) - started ))
