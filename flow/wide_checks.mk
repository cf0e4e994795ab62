ifndef WIDE_INSIDE

WIDE_CHECK_THREADS ?= 4
WIDE_STEP_TIMEOUT ?= 3600
wide_final = $(wide_results)/6_final

.PHONY: wide-checks wide-floorplan wide-floorplan-bad wide-banned wide-banned-bad wide-scan-trace \
  wide-scan-unchained-bad wide-scan-sim wide-four-state wide-slvt wide-clock-slew wide-spare-report \
  wide-spare-report-bad wide-equivalence wide-equivalence-bad

# the derivative's own checks on its final layout, each failing input included; every part runs
wide-checks:
	status=0; \
	for target in wide-floorplan wide-floorplan-bad wide-banned wide-banned-bad wide-scan-trace \
	  wide-scan-unchained-bad wide-scan-sim wide-four-state wide-slvt wide-clock-slew wide-spare-report \
	  wide-spare-report-bad wide-equivalence wide-equivalence-bad; do \
	  started=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || { echo "wide check $$target failed"; status=1; }; \
	  echo "wide check $$target: $$(( $$(date +%s) - started )) s"; \
	done; \
	exit $$status

# floorplan

# the final layout, so that the spare flops are counted apart
WIDE_FLOORPLAN_DEF ?= $(wide_final).def
# faults of the failing copy: two engine groups traded, a stream pin on the north edge, a spare flop
# renamed out of the spares and another spare clocked from the tree
WIDE_BAD_GROUPS ?= eng1_ eng2_
WIDE_BAD_PORT ?= xlt_valid
WIDE_BAD_UNCHAINED ?= spare_c1_sdfh_0
WIDE_BAD_CLOCKED ?= spare_c2_sdfh_0

wide_floorplan = $(FLOW_ENV) FLOW_CONFIG=$(WIDE_FLOW_CONFIG) SDC_FILE=$(WIDE_SDC_FUNC) REFERENCE_DEF= LAYOUT_DEF=$(1) \
  timeout $(WIDE_STEP_TIMEOUT) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(2) 2>&1

wide-floorplan:
	$(call revc_needs,$(WIDE_FLOORPLAN_DEF))
	mkdir -p $(WIDE_CHECKS)/floorplan
	$(call wide_floorplan,$(WIDE_FLOORPLAN_DEF),$(WIDE_CHECKS)/floorplan/check_floorplan.log); \
	  status=$$?; grep -E "^FAIL|floorplan" $(WIDE_CHECKS)/floorplan/check_floorplan.log | grep -v "^\[INFO"; \
	  test $$status -eq 0

# one copy with every fault, each of which must be refused by name
wide-floorplan-bad:
	$(call revc_needs,$(WIDE_FLOORPLAN_DEF))
	mkdir -p $(WIDE_CHECKS)/floorplan_bad
	timeout 600 tclsh tests/cases/wide_floorplan_disturbed.tcl $(WIDE_FLOORPLAN_DEF) \
	  $(WIDE_CHECKS)/floorplan_bad/disturbed.def swap:$(word 1,$(WIDE_BAD_GROUPS)):$(word 2,$(WIDE_BAD_GROUPS)) \
	  north:$(WIDE_BAD_PORT) unchained:$(WIDE_BAD_UNCHAINED) clocked:$(WIDE_BAD_CLOCKED) \
	  > $(WIDE_CHECKS)/floorplan_bad/faults.txt
	cat $(WIDE_CHECKS)/floorplan_bad/faults.txt
	$(call wide_floorplan,$(WIDE_CHECKS)/floorplan_bad/disturbed.def,$(WIDE_CHECKS)/floorplan_bad/check_floorplan.log); \
	  status=$$?; rm $(WIDE_CHECKS)/floorplan_bad/disturbed.def; \
	  grep "^FAIL" $(WIDE_CHECKS)/floorplan_bad/check_floorplan.log; test $$status -eq 1
	grep -q "^FAIL group $(word 2,$(WIDE_BAD_GROUPS)) does not lie east of group $(word 1,$(WIDE_BAD_GROUPS))$$" \
	  $(WIDE_CHECKS)/floorplan_bad/check_floorplan.log
	grep -qF "FAIL port $(WIDE_BAD_PORT) is on the north edge, not the south" \
	  $(WIDE_CHECKS)/floorplan_bad/check_floorplan.log
	grep -q "^FAIL 1 of [0-9]* scan flops in no chain: unchained_$(WIDE_BAD_UNCHAINED)$$" \
	  $(WIDE_CHECKS)/floorplan_bad/check_floorplan.log
	grep -qF "FAIL spare scan flop $(WIDE_BAD_CLOCKED) is in no chain, and its clock pin is not tied low" \
	  $(WIDE_CHECKS)/floorplan_bad/check_floorplan.log

# banned cells

# one buffer made BUFx3 and one inverter made INVxp67, a cell of each reading of the ban
WIDE_BANNED_CHANGES ?= BUFx4_ASAP7_75t_R:BUFx3_ASAP7_75t_R INVx1_ASAP7_75t_R:INVxp67_ASAP7_75t_R

wide-banned wide-banned-bad: REVC_CHECKS = $(WIDE_CHECKS)

# no cell of either reading of the kit update's ban: the derived list and BUFx3
wide-banned:
	$(call revc_needs,$(wide_final).v)
	$(revc_banned_list)
	mkdir -p $(WIDE_CHECKS)/banned
	timeout 600 tclsh eco/count_banned.tcl $(revc_banned) $(wide_final).v > $(WIDE_CHECKS)/banned/banned.log 2>&1; \
	  status=$$?; cat $(WIDE_CHECKS)/banned/banned.log; test $$status -eq 0

# the final netlist with those changes must be refused with each counted once
wide-banned-bad:
	$(call revc_needs,$(wide_final).v)
	$(revc_banned_list)
	mkdir -p $(WIDE_CHECKS)/banned_bad
	timeout 600 tclsh tests/cases/netlist_masters_changed.tcl $(wide_final).v $(WIDE_CHECKS)/banned_bad/netlist.v \
	  $(WIDE_BANNED_CHANGES) > $(WIDE_CHECKS)/banned_bad/changed.txt
	cat $(WIDE_CHECKS)/banned_bad/changed.txt
	timeout 600 tclsh eco/count_banned.tcl $(revc_banned) $(WIDE_CHECKS)/banned_bad/netlist.v \
	  > $(WIDE_CHECKS)/banned_bad/banned.log 2>&1; \
	  status=$$?; rm $(WIDE_CHECKS)/banned_bad/netlist.v; cat $(WIDE_CHECKS)/banned_bad/banned.log; test $$status -eq 1
	for change in $(WIDE_BANNED_CHANGES); do \
	  grep -q "^$${change#*:} \+1$$" $(WIDE_CHECKS)/banned_bad/banned.log \
	    || { echo "$${change#*:} not counted once"; exit 1; }; \
	done

# scan

WIDE_UNCHAINED_CHAIN ?= 2
WIDE_UNCHAINED_SPARE ?= spare_c1_sdfh_0

# every chain traced to its scan ports and its one clock, and every spare flop of the netlist apart on its
# tied clock
wide-scan-trace:
	$(call revc_needs,$(wide_final).v)
	mkdir -p $(WIDE_CHECKS)/scan_trace
	timeout 600 tclsh scripts/scan_chains.tcl $(wide_final).v $(WIDE_CHECKS)/scan_trace/chains \
	  > $(WIDE_CHECKS)/scan_trace/chains.log 2>&1; \
	  status=$$?; cat $(WIDE_CHECKS)/scan_trace/chains.log; test $$status -eq 0
	spares=$$(grep -cE '^\s*SDFH\w+\s+\\?spare_' $(wide_final).v); \
	  test $$spares -gt 0 && grep -q "^[0-9]* scan flops in 8 chains, $$spares spare scan flops apart" \
	    $(WIDE_CHECKS)/scan_trace/chains.log \
	  || { echo "FAIL the trace does not count the netlist's $$spares spare flops apart"; exit 1; }

# a flop cut out of its chain, and an unused spare flop clocked from a leaf net, must both be refused by name
wide-scan-unchained-bad: wide-scan-trace
	mkdir -p $(WIDE_CHECKS)/scan_unchained_bad
	timeout 600 tclsh tests/cases/scan_unchained.tcl $(wide_final).v $(WIDE_CHECKS)/scan_trace/chains.txt \
	  $(WIDE_UNCHAINED_CHAIN) $(WIDE_UNCHAINED_SPARE) $(WIDE_CHECKS)/scan_unchained_bad/netlist.v \
	  > $(WIDE_CHECKS)/scan_unchained_bad/cut.txt
	cat $(WIDE_CHECKS)/scan_unchained_bad/cut.txt
	timeout 600 tclsh scripts/scan_chains.tcl $(WIDE_CHECKS)/scan_unchained_bad/netlist.v \
	  $(WIDE_CHECKS)/scan_unchained_bad/chains > $(WIDE_CHECKS)/scan_unchained_bad/chains.log 2>&1; \
	  status=$$?; rm $(WIDE_CHECKS)/scan_unchained_bad/netlist.v; test $$status -eq 1
	grep "^FAIL" $(WIDE_CHECKS)/scan_unchained_bad/chains.log
	grep -F "FAIL 1 of " $(WIDE_CHECKS)/scan_unchained_bad/chains.log \
	  | grep -F " scan flops in no chain: $$(cut -d' ' -f1 $(WIDE_CHECKS)/scan_unchained_bad/cut.txt)"
	grep -F "FAIL spare scan flop $(WIDE_UNCHAINED_SPARE) is in no chain, and its clock pin is on clknet_" \
	  $(WIDE_CHECKS)/scan_unchained_bad/chains.log

wide-scan-sim:
	$(call revc_needs,$(wide_final).v)
	timeout $(WIDE_STEP_TIMEOUT) $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(wide_final).v \
	  SCAN_OUT=$(WIDE_CHECKS)/scan NUM_CORES=$(WIDE_CHECK_THREADS)

# revision C's patched testbench and reference model, which expect its ID and the walk turn
wide-four-state:
	$(call revc_needs,$(wide_final).v)
	test -f $(REVC_SOURCE)/bench.applied || { echo "no patched testbench in $(REVC_SOURCE)"; exit 1; }
	$(MAKE) --no-print-directory $(WIDE_CHECKS)/scan/cells.v SCAN_OUT=$(WIDE_CHECKS)/scan
	sed -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(wide_final).v > $(WIDE_CHECKS)/four_state_netlist.v
	timeout $(WIDE_STEP_TIMEOUT) $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(WIDE_CHECKS)/four_state \
	  NUM_CORES=$(WIDE_CHECK_THREADS) bench_files="$(revc_bench_list)" \
	  FOUR_STATE_SOURCES="$(WIDE_CHECKS)/four_state_netlist.v $(WIDE_CHECKS)/scan/cells.v"; \
	  status=$$?; rm -f $(WIDE_CHECKS)/four_state_netlist.v; test $$status -eq 0

# cells and clocks

wide-slvt:
	$(call revc_needs,$(wide_final).def)
	timeout 600 tclsh scripts/slvt_share.tcl $(wide_final).def

# extracted with the kit update's raised capacitance and rules, both modes at every corner
wide-clock-slew: CLOCK_SLEW_OUT = $(WIDE_CHECKS)/clock_slew
wide-clock-slew:
	$(call revc_needs,$(wide_final).def $(CLOCK_SLEW_ECO_RC) $(CLOCK_SLEW_ECO_RULES))
	$(call clock_slew_run,wide,$(wide_final).def,$(CLOCK_SLEW_ECO_RC),$(CLOCK_SLEW_ECO_RULES),$(WIDE_SDC_FUNC),$(WIDE_SDC_SHIFT)); \
	  status=$$?; $(call clock_slew_show,wide); test $$status -eq 0 && $(call clock_slew_passed,wide)

# spares

# A grid cluster in the middle of the core: moved onto cluster c1, it leaves about a thousand logic cells
# farther than the reach from every cluster.
WIDE_SPARE_BAD_CLUSTER ?= c12

wide-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(wide_final).def SPARES_OUT=$(WIDE_CHECKS)/spares

wide-spare-report-bad:
	$(MAKE) --no-print-directory spare-report-bad SPARE_REPORT_DEF=$(wide_final).def SPARES_OUT=$(WIDE_CHECKS)/spares \
	  SPARE_BAD_CLUSTER=$(WIDE_SPARE_BAD_CLUSTER)

# equivalence

# The final netlist keeps its unused spares, whose outputs are open.
WIDE_EQ_NETLIST ?= $(wide_final).v
WIDE_EQ_BAD_PORT ?= xlt_valid

# $(1) netlist against revision C's RTL in folder $(2), with the stages of the synthesis that made the
# netlist as hints; the verdict counts only with every output bit compared
wide_equivalence = started=$$(date +%s); \
  timeout $(WIDE_STEP_TIMEOUT) $(MAKE) --no-print-directory equivalence REVC_INSIDE=1 REVB_INSIDE=1 \
    EQ_NETLIST=$(1) EQ_OUT=$(2) SYNTH_OUT=$(REVC_SYNTH) SYNTH_RTL="$(REVC_RTL)" NUM_CORES=$(WIDE_CHECK_THREADS) \
    > $(2).log 2>&1; \
  status=$$?; tclsh tools/held_equivalence_verdict.tcl $(2) $$status $$(( $$(date +%s) - started )) \
    > $(2)_verdict.log 2>&1

wide-equivalence:
	$(call revc_needs,$(WIDE_EQ_NETLIST) $(REVC_SYNTH)/stages)
	mkdir -p $(WIDE_CHECKS)
	$(call wide_equivalence,$(WIDE_EQ_NETLIST),$(WIDE_CHECKS)/equivalence); \
	  verdict=$$?; grep "^equivalence: " $(WIDE_CHECKS)/equivalence_verdict.log; test $$verdict -eq 0

# the same netlist with one output bit inverted at its port must be refused at that bit
wide-equivalence-bad:
	$(call revc_needs,$(WIDE_EQ_NETLIST) $(REVC_SYNTH)/stages)
	mkdir -p $(WIDE_CHECKS)/equivalence_inputs
	timeout 600 tclsh tests/cases/output_inverted.tcl $(WIDE_EQ_NETLIST) '$(WIDE_EQ_BAD_PORT)' \
	  $(WIDE_CHECKS)/equivalence_inputs/inverted.v
	$(call wide_equivalence,$(WIDE_CHECKS)/equivalence_inputs/inverted.v,$(WIDE_CHECKS)/equivalence_bad); \
	  verdict=$$?; rm $(WIDE_CHECKS)/equivalence_inputs/inverted.v; \
	  grep "^equivalence: " $(WIDE_CHECKS)/equivalence_bad_verdict.log; test $$verdict -ne 0
	grep -qF "equivalence: $(WIDE_EQ_BAD_PORT) differs after" $(WIDE_CHECKS)/equivalence_bad_verdict.log

endif
