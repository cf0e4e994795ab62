# Equivalence of a revision B netlist, with its new register already held, against the revision A RTL,
# in two steps: the revision A placed netlist against the RTL by the project's own job, then the
# revision B netlist against that placed netlist. The routed netlist against the RTL alone ended
# undecided (exit 2) after 22 minutes, because the synthesis hints leave the read data registers that
# the change patched undecided, while the two netlists, which share their register names, are proved
# in about two minutes. The bits in REVB_EQ_DROPPED are held low in both netlists of the second step,
# so they are not compared.
REVB_EQ_NETLIST ?=
REVB_EQ_OUT ?= build/revb/checks/equivalence
REVB_EQ_THROUGH ?= $(flow_results)/3_3_place_gp.v
REVB_EQ_DROPPED ?= apb_prdata[1] apb_prdata[0]
REVB_EQ_BUDGET_S ?= 1800
REVB_EQ_THREADS ?= 8

.PHONY: revb-equivalence-run

# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with its inputs
# in in/; the wall budget is its own, and timeout stops it should it overrun that by five minutes
revb-equivalence-run:
	test -s "$(REVB_EQ_NETLIST)" || { echo "equivalence: no netlist '$(REVB_EQ_NETLIST)'"; exit 1; }
	test -s "$(REVB_EQ_THROUGH)" || { echo "equivalence: no netlist '$(REVB_EQ_THROUGH)'"; exit 1; }
	rm -rf $(REVB_EQ_OUT)
	mkdir -p $(REVB_EQ_OUT)/netlists/in
	timeout $$(($(REVB_EQ_BUDGET_S) + 300)) $(MAKE) --no-print-directory -f Makefile equivalence \
	  EQ_NETLIST=$(REVB_EQ_THROUGH) EQ_OUT=$(REVB_EQ_OUT)/rtl NUM_CORES=$(REVB_EQ_THREADS) \
	  > $(REVB_EQ_OUT)/rtl.log 2>&1; \
	  status=$$?; grep "Verdict:" $(REVB_EQ_OUT)/rtl.log; \
	  test $$status -eq 0 || { echo "equivalence: $(REVB_EQ_THROUGH) against the RTL: exit $$status"; exit 1; }
	tclsh tools/revb_equivalence_job.tcl $(REVB_EQ_OUT)/netlists $(REVB_EQ_THROUGH) $(REVB_EQ_NETLIST) "$(EQ_CLOCKS)" \
	  "$(REVB_EQ_DROPPED)" $(REVB_EQ_BUDGET_S) $(REVB_EQ_THREADS) $(vt_libs) $(macro_libs)
	( cd $$(realpath $(REVB_EQ_OUT)/netlists) && timeout $$(($(REVB_EQ_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml \
	    > eqcheck.out 2>&1 ); \
	  status=$$?; tclsh tools/revb_equivalence_verdict.tcl $(REVB_EQ_OUT)/netlists $$status
