# The checks are read once, whether the project's Makefile includes them or they come as a second -f,
# and every recursive call reads them too.
ifndef revb_checks_read
revb_checks_read := 1
revb_make = $(MAKE) --no-print-directory -f Makefile -f eco/revb/checks.mk

include tools/revb_equivalence.mk

# the tape-out database, revision B with its spare cells
REVB_FINAL ?= build/spares/results/revb_spares
REVB_CHECKS ?= build/revb/checks
REVB_SOURCE_DIR ?= build/revb/source
REVB_BASE ?= $(ECO_RESULTS)/eco_final
REVB_CHECK_THREADS ?= 2
REVB_KEPT_SHARE ?= 0.99
REVB_DISTURB_STEP ?= 64
REVB_STEP_TIMEOUT ?= 3600

# the new CTRL bit, the register it selects a check for, and where the mixed chain case puts a clk flop
REVB_SELECT_REGISTER ?= *u_registers.ctrl\[5\]*
REVB_FLAG_REGISTER ?= *u_lookup.l3_noncanonical*
REVB_MIXED_FROM_CHAIN ?= 0
REVB_MIXED_AFTER ?= \u_apb_slave.request_wdata[5]$$_DFFE_PP_
# the chain that loses a flop, and the spare flop clocked from that flop's leaf net, in the unchained case
REVB_UNCHAINED_CHAIN ?= 2
REVB_UNCHAINED_SPARE ?= spare_c1_sdfh_0

revb_netlist = $(REVB_FINAL).v
revb_def = $(REVB_FINAL).def
revb_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/revb/design.json'))['bench']['files']))")

# A check never starts a rebuild of what it reads: a missing file fails it.
revb_needs = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: revb-checks revb-banned revb-banned-bad revb-placement revb-placement-bad revb-equivalence \
  revb-equivalence-bad revb-scan-trace revb-scan-mixed-bad revb-scan-unchained-bad revb-own-checks revb-views

# every check of revision B, each with its failing input; every part runs
revb-checks:
	status=0; \
	for target in revb-banned revb-banned-bad revb-placement revb-placement-bad revb-equivalence \
	  revb-equivalence-bad revb-equivalence-full revb-equivalence-full-bad revb-scan-trace revb-scan-mixed-bad \
	  revb-scan-unchained-bad spare-report spare-report-bad revb-own-checks revb-views; do \
	  $(revb_make) $$target || { echo "revision B check $$target failed"; status=1; }; \
	done; \
	exit $$status

# no cell of either reading of the kit update's ban: the derived list and BUFx3
$(REVB_CHECKS)/banned_cells.txt: $(KIT_UPDATE)/banned_cells.txt
	mkdir -p $(REVB_CHECKS)
	{ cat $<; for vt in R L SL; do echo BUFx3_ASAP7_75t_$$vt; done; } > $@

revb-banned: $(REVB_CHECKS)/banned_cells.txt
	$(call revb_needs,$(revb_netlist))
	mkdir -p $(REVB_CHECKS)/banned
	timeout 600 tclsh eco/count_banned.tcl $< $(revb_netlist) > $(REVB_CHECKS)/banned/banned.log 2>&1; \
	  status=$$?; cat $(REVB_CHECKS)/banned/banned.log; test $$status -eq 0

# run 32 has no cell of the derived list but keeps the frozen layout's BUFx3
revb-banned-bad: $(REVB_CHECKS)/banned_cells.txt
	$(call revb_needs,$(REVB_BASE).v)
	mkdir -p $(REVB_CHECKS)/banned_bad
	timeout 600 tclsh eco/count_banned.tcl $< $(REVB_BASE).v > $(REVB_CHECKS)/banned_bad/run32.log 2>&1; \
	  test $$? -eq 1
	cat $(REVB_CHECKS)/banned_bad/run32.log
	grep -E "^BUFx3_ASAP7_75t_(R|L|SL) +[1-9]" $(REVB_CHECKS)/banned_bad/run32.log

# Placement against run 32, with the cells of the ban left out as for the kit-update ECO, and the nets
# whose routes differ from run 32's.
revb-placement: $(REVB_CHECKS)/banned_cells.txt
	$(call revb_needs,$(REVB_BASE).def $(revb_def))
	mkdir -p $(REVB_CHECKS)/placement
	timeout 900 tclsh scripts/placement_kept.tcl $< $(REVB_BASE).def $(revb_def) $(REVB_KEPT_SHARE) \
	  "kit-update ECO (run 32)" "revision B's tape-out database (run 36 with spares)" \
	  > $(REVB_CHECKS)/placement/placement.log 2>&1; \
	  status=$$?; cat $(REVB_CHECKS)/placement/placement.log; test $$status -eq 0
	timeout 900 tclsh scripts/routes_changed.tcl $(REVB_BASE).def $(revb_def) $(REVB_CHECKS)/placement/rerouted.txt \
	  > $(REVB_CHECKS)/placement/routes.log 2>&1; \
	  status=$$?; cat $(REVB_CHECKS)/placement/routes.log; test $$status -eq 0

# a copy of run 32 with one logic cell in 64 moved or renamed keeps 98.4%
revb-placement-bad: $(REVB_CHECKS)/banned_cells.txt
	$(call revb_needs,$(REVB_BASE).def)
	mkdir -p $(REVB_CHECKS)/placement_bad
	timeout 600 tclsh tests/cases/placement_disturbed.tcl $< $(REVB_BASE).def $(REVB_DISTURB_STEP) \
	  $(REVB_CHECKS)/placement_bad/disturbed.def
	timeout 900 tclsh scripts/placement_kept.tcl $< $(REVB_BASE).def $(REVB_CHECKS)/placement_bad/disturbed.def \
	  $(REVB_KEPT_SHARE) > $(REVB_CHECKS)/placement_bad/placement.log 2>&1; \
	  test $$? -eq 1
	rm $(REVB_CHECKS)/placement_bad/disturbed.def
	cat $(REVB_CHECKS)/placement_bad/placement.log
	grep "^FAIL placement kept for 98\.[0-9]*% of the logic cells, below 99%" $(REVB_CHECKS)/placement_bad/placement.log

# The final netlist with CTRL[5] held at 0, its reset value, must equal the revision A RTL at every
# output but the two read data bits that the new ID changes.
revb-equivalence:
	$(call revb_needs,$(revb_netlist))
	mkdir -p $(REVB_CHECKS)/equivalence_inputs
	timeout 600 tclsh scripts/tie_register.tcl $(revb_netlist) '$(REVB_SELECT_REGISTER)' 0 $(REVB_CHECKS)/equivalence_inputs/held.v
	$(revb_make) revb-equivalence-run REVB_EQ_NETLIST=$(REVB_CHECKS)/equivalence_inputs/held.v \
	  REVB_EQ_OUT=$(REVB_CHECKS)/equivalence

# the same with the selection inverted on its way into the noncanonical flag must be refused, with
# the output that differs named
revb-equivalence-bad:
	$(call revb_needs,$(revb_netlist))
	mkdir -p $(REVB_CHECKS)/equivalence_inputs
	timeout 600 tclsh tests/cases/selection_inverted.tcl $(revb_netlist) '$(REVB_SELECT_REGISTER)' '$(REVB_FLAG_REGISTER)' \
	  $(REVB_CHECKS)/equivalence_inputs/inverted.v
	timeout 600 tclsh scripts/tie_register.tcl $(REVB_CHECKS)/equivalence_inputs/inverted.v '$(REVB_SELECT_REGISTER)' 0 \
	  $(REVB_CHECKS)/equivalence_inputs/inverted_held.v
	rm $(REVB_CHECKS)/equivalence_inputs/inverted.v
	$(revb_make) revb-equivalence-run REVB_EQ_NETLIST=$(REVB_CHECKS)/equivalence_inputs/inverted_held.v \
	  REVB_EQ_OUT=$(REVB_CHECKS)/equivalence_bad > $(REVB_CHECKS)/equivalence_inputs/bad.log 2>&1; \
	  test $$? -ne 0
	grep "^equivalence: " $(REVB_CHECKS)/equivalence_inputs/bad.log
	grep -q "^equivalence: exit 1, " $(REVB_CHECKS)/equivalence_inputs/bad.log
	grep -q "^equivalence: .* differs after" $(REVB_CHECKS)/equivalence_inputs/bad.log
	rm $(REVB_CHECKS)/equivalence_inputs/inverted_held.v

# every chain traced to its scan ports and its one clock
revb-scan-trace:
	$(call revb_needs,$(revb_netlist))
	mkdir -p $(REVB_CHECKS)/scan_trace
	timeout 600 tclsh scripts/scan_chains.tcl $(revb_netlist) $(REVB_CHECKS)/scan_trace/chains \
	  > $(REVB_CHECKS)/scan_trace/chains.log 2>&1; \
	  status=$$?; cat $(REVB_CHECKS)/scan_trace/chains.log; test $$status -eq 0

# A clk flop moved onto the apb_pclk chain, after the flop that ends it, must be refused by name. The case
# script expects a QN net on every scan flop, so it reads a copy without the spare flops, whose QN is open.
revb-scan-mixed-bad: revb-scan-trace
	mkdir -p $(REVB_CHECKS)/scan_mixed_bad
	sed '/^ *SDFH[^ ]* spare_/,/;/d' $(revb_netlist) > $(REVB_CHECKS)/scan_mixed_bad/used.v
	timeout 600 tclsh tests/cases/scan_mixed_clock.tcl $(REVB_CHECKS)/scan_mixed_bad/used.v \
	  $(REVB_CHECKS)/scan_trace/chains.txt $(REVB_MIXED_FROM_CHAIN) '$(REVB_MIXED_AFTER)' \
	  $(REVB_CHECKS)/scan_mixed_bad/netlist.v > $(REVB_CHECKS)/scan_mixed_bad/moved.txt
	rm $(REVB_CHECKS)/scan_mixed_bad/used.v
	cat $(REVB_CHECKS)/scan_mixed_bad/moved.txt
	timeout 600 tclsh scripts/scan_chains.tcl $(REVB_CHECKS)/scan_mixed_bad/netlist.v $(REVB_CHECKS)/scan_mixed_bad/chains \
	  > $(REVB_CHECKS)/scan_mixed_bad/chains.log 2>&1; \
	  test $$? -eq 1
	rm $(REVB_CHECKS)/scan_mixed_bad/netlist.v
	cat $(REVB_CHECKS)/scan_mixed_bad/chains.log
	grep -F "FAIL chain 7 mixes clocks (" $(REVB_CHECKS)/scan_mixed_bad/chains.log \
	  | grep -F ": on clk $$(cut -d' ' -f1 $(REVB_CHECKS)/scan_mixed_bad/moved.txt)"

# a flop cut out of its chain, and a spare flop clocked from a leaf net, must both be refused by name
revb-scan-unchained-bad: revb-scan-trace
	mkdir -p $(REVB_CHECKS)/scan_unchained_bad
	timeout 600 tclsh tests/cases/scan_unchained.tcl $(revb_netlist) $(REVB_CHECKS)/scan_trace/chains.txt \
	  $(REVB_UNCHAINED_CHAIN) $(REVB_UNCHAINED_SPARE) $(REVB_CHECKS)/scan_unchained_bad/netlist.v \
	  > $(REVB_CHECKS)/scan_unchained_bad/cut.txt
	cat $(REVB_CHECKS)/scan_unchained_bad/cut.txt
	timeout 600 tclsh scripts/scan_chains.tcl $(REVB_CHECKS)/scan_unchained_bad/netlist.v \
	  $(REVB_CHECKS)/scan_unchained_bad/chains > $(REVB_CHECKS)/scan_unchained_bad/chains.log 2>&1; \
	  test $$? -eq 1
	rm $(REVB_CHECKS)/scan_unchained_bad/netlist.v
	grep "^FAIL" $(REVB_CHECKS)/scan_unchained_bad/chains.log
	grep -F "FAIL 1 of " $(REVB_CHECKS)/scan_unchained_bad/chains.log \
	  | grep -F " scan flops in no chain: $$(cut -d' ' -f1 $(REVB_CHECKS)/scan_unchained_bad/cut.txt)"
	grep -F "FAIL spare scan flop $(REVB_UNCHAINED_SPARE) is in no chain, and its clock pin is on clknet_" \
	  $(REVB_CHECKS)/scan_unchained_bad/chains.log

# The frozen design's own checks on the revision B layout, each in its own folder. The four-state runs
# take revision B's patched testbench and reference model, because the frozen ones expect the old ID
# (reset_apb reads it) and the old bench knows no CTRL[5]. The floorplan check reads a copy without
# fill, decaps and the unused spare cells with their tie nets, and holds outline, core, macros and pins to
# run 32. Its scan part counts every flop into a chain, so the spare flops, which the scan trace holds to
# their tied clocks, are left out of it.
revb-own-checks:
	$(call revb_needs,$(revb_netlist) $(revb_def) $(REVB_BASE).def)
	mkdir -p $(REVB_CHECKS)/floorplan $(REVB_CHECKS)/slvt
	status=0; \
	timeout $(REVB_STEP_TIMEOUT) $(revb_make) scan-sim SCAN_NETLIST=$(revb_netlist) \
	  SCAN_OUT=$(REVB_CHECKS)/scan NUM_CORES=$(REVB_CHECK_THREADS) \
	  || { echo "revision B own check scan-sim failed"; status=1; }; \
	{ test -f $(REVB_SOURCE_DIR)/bench.applied || { echo "no patched testbench in $(REVB_SOURCE_DIR)"; false; }; } \
	  && $(revb_make) $(REVB_CHECKS)/scan/cells.v SCAN_OUT=$(REVB_CHECKS)/scan \
	  && sed -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(revb_netlist) \
	       > $(REVB_CHECKS)/four_state_netlist.v \
	  && timeout $(REVB_STEP_TIMEOUT) $(revb_make) four-state FOUR_STATE_OUT=$(REVB_CHECKS)/four_state \
	       NUM_CORES=$(REVB_CHECK_THREADS) bench_files="$(revb_bench_files)" \
	       FOUR_STATE_SOURCES="$(REVB_CHECKS)/four_state_netlist.v $(REVB_CHECKS)/scan/cells.v" \
	  || { echo "revision B own check four-state failed"; status=1; }; \
	awk 'NR == FNR { if (/^(COMPONENTS|NETS) /) inside = $$1; else if (/^END (COMPONENTS|NETS)/) inside = ""; \
	                 else if (inside != "" && $$1 == "-" && ($$3 ~ /^(FILLER|DECAP)/ || $$2 ~ /^spare_/)) left[inside]++; \
	                 next } \
	     /^(COMPONENTS|NETS) / { inside = $$1; print $$1 " " $$2 - left[$$1] " ;"; next } \
	     /^END (COMPONENTS|NETS)/ { inside = "" } \
	     inside != "" && $$1 == "-" { skip = ($$3 ~ /^(FILLER|DECAP)/ || $$2 ~ /^spare_/) } \
	     skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	     { print }' $(revb_def) $(revb_def) > $(REVB_CHECKS)/floorplan/unfilled.def \
	  && $(FLOW_ENV) REFERENCE_DEF=$(REVB_BASE).def LAYOUT_DEF=$(REVB_CHECKS)/floorplan/unfilled.def \
	       timeout $(REVB_STEP_TIMEOUT) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	       > $(REVB_CHECKS)/floorplan/check_floorplan.log 2>&1; \
	  floorplan=$$?; grep -E "^FAIL|floorplan" $(REVB_CHECKS)/floorplan/check_floorplan.log | grep -v "^\[INFO"; \
	  test $$floorplan -eq 0 || { echo "revision B own check check-floorplan failed"; status=1; }; \
	rm -f $(REVB_CHECKS)/floorplan/unfilled.def; \
	timeout 600 tclsh scripts/slvt_share.tcl $(revb_def) > $(REVB_CHECKS)/slvt/slvt.log 2>&1; \
	  slvt=$$?; cat $(REVB_CHECKS)/slvt/slvt.log; \
	  test $$slvt -eq 0 || { echo "revision B own check slvt-final failed"; status=1; }; \
	timeout $(REVB_STEP_TIMEOUT) $(revb_make) revb-clock-slew \
	  || { echo "revision B own check clock-slew failed"; status=1; }; \
	exit $$status

# extracted with the kit update's raised capacitance and rules, both modes at every corner
.PHONY: revb-clock-slew
revb-clock-slew: CLOCK_SLEW_OUT = $(REVB_CHECKS)/clock_slew
revb-clock-slew:
	$(call revb_needs,$(revb_def) $(CLOCK_SLEW_ECO_RC) $(CLOCK_SLEW_ECO_RULES))
	$(call clock_slew_run,revb,$(revb_def),$(CLOCK_SLEW_ECO_RC),$(CLOCK_SLEW_ECO_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,revb); test $$status -eq 0 && $(call clock_slew_passed,revb)

# the hand-off views of revision B, whose abstract must keep run 32's outline and pins
revb-views:
	$(call revb_needs,$(revb_def) $(REVB_FINAL).gds)
	timeout $(REVB_STEP_TIMEOUT) $(revb_make) views-revb VIEWS_REVB_DEF=$(revb_def) VIEWS_REVB_GDS=$(REVB_FINAL).gds \
	  -o $(revb_def) -o $(REVB_FINAL).gds
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/eco/boaster_atc.lef $(VIEWS_OUT)/revb/boaster_atc.lef

endif
