# The checks are read once, whether the project's Makefile includes them or they come as a second -f,
# and every recursive call reads them too.
ifndef revc_checks_read
revc_checks_read := 1
revc_make = $(MAKE) --no-print-directory -f Makefile -f eco/revc/checks.mk

include tools/held_equivalence.mk

REVC_FINAL ?= build/revc/results/revc_final
REVC_CHECKS ?= build/revc/checks
REVC_USED_SPARES ?= build/revc/db/used_spares.txt
REVC_CHANGED_NETS ?= build/revc/db/changed_nets.txt
REVC_RTL_BEFORE ?= build/revb/source/rtl
REVC_BASE ?= $(ECO_RESULTS)/eco_final
REVC_CHECK_THREADS ?= 2
REVC_EQ_THREADS ?= 8
REVC_STEP_TIMEOUT ?= 3600
# The prover looks for a trace only after its search for a proof has spent most of the budget, so the
# bad input is refused late: at 593 s of 600, 1,299 s of 1,800 and 2,368 s of 3,000, and not at all
# within 400.
REVC_EQ_BAD_BUDGET_S ?= 1800

# the walk turn: its role in the used spares, and the RTL name that the proof copy gives its flop
REVC_TURN_ROLE := walk_turn
REVC_TURN_REGISTER := u_arbiter.walk_turn$$_DFFE_PP_
REVC_ID_BEFORE := 4154_4302
REVC_ID_AFTER := 4154_4303
# the chain that loses a flop, and an unused spare flop clocked from that flop's leaf net
REVC_UNCHAINED_CHAIN ?= 2
REVC_UNCHAINED_SPARE ?= spare_c1_sdfh_0

revc_netlist = $(REVC_FINAL).v
revc_def = $(REVC_FINAL).def
revc_bench_list = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/revc/design.json'))['bench']['files']))")

# A check never starts a rebuild of what it reads: a missing file fails it.
revc_needs = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# $(1) RTL folder, $(2) its copy, $(3) and $(4) the ID before and after. Exactly one line may change, and
# the copy is replaced only when its content differs, so that its synthesis is not redone.
revc_id_changed = $(call revc_needs,$(1)/atc_registers.sv); \
  rm -rf $(2).new && cp -r $(1) $(2).new && sed -i "s/32'h$(3)/32'h$(4)/" $(2).new/atc_registers.sv; \
  lines=$$(diff -r $(1) $(2).new | grep -c '^[<>]'); \
  test "$$lines" -eq 2 || { echo "the ID change touches $$((lines / 2)) lines of $(1), not one"; exit 1; }; \
  if diff -r -q $(2) $(2).new > /dev/null 2>&1; then rm -rf $(2).new; else rm -rf $(2) && mv $(2).new $(2); fi; \
  diff -r $(1) $(2) | grep '^>'

# the RTL files of a copy, package first, as synthesis reads them
revc_rtl_of = $(patsubst rtl/%,$(1)/%,$(SYNTH_RTL))

.PHONY: revc-checks revc-banned revc-banned-bad revc-held revc-held-bad revc-held-new-bad revc-equivalence \
  revc-equivalence-bad revc-scan-trace revc-scan-turn-bad revc-scan-unchained-bad revc-own-checks revc-clock-slew \
  revc-views revb-equivalence-full revb-equivalence-full-bad

# every check of revision C, each with its failing input; every part runs
revc-checks:
	status=0; \
	for target in revc-banned revc-banned-bad revc-held revc-held-bad revc-held-new-bad revc-equivalence \
	  revc-equivalence-bad revc-scan-trace revc-scan-turn-bad revc-scan-unchained-bad revc-own-checks revc-views; do \
	  started=$$(date +%s); \
	  $(revc_make) $$target || { echo "revision C check $$target failed"; status=1; }; \
	  echo "revision C check $$target: $$(( $$(date +%s) - started )) s"; \
	done; \
	exit $$status

# banned cells

# no cell of either reading of the kit update's ban: the derived list and BUFx3
revc_banned = $(REVC_CHECKS)/banned_cells.txt
revc_banned_list = $(call revc_needs,$(KIT_UPDATE)/banned_cells.txt); mkdir -p $(REVC_CHECKS); \
  { cat $(KIT_UPDATE)/banned_cells.txt; for vt in R L SL; do echo BUFx3_ASAP7_75t_$$vt; done; } > $(revc_banned)

revc-banned:
	$(call revc_needs,$(revc_netlist))
	$(revc_banned_list)
	mkdir -p $(REVC_CHECKS)/banned
	timeout 600 tclsh eco/count_banned.tcl $(revc_banned) $(revc_netlist) > $(REVC_CHECKS)/banned/banned.log 2>&1; \
	  status=$$?; cat $(REVC_CHECKS)/banned/banned.log; test $$status -eq 0

# run 32 has no cell of the derived list but keeps the frozen layout's BUFx3
revc-banned-bad:
	$(call revc_needs,$(REVC_BASE).v)
	$(revc_banned_list)
	mkdir -p $(REVC_CHECKS)/banned_bad
	timeout 600 tclsh eco/count_banned.tcl $(revc_banned) $(REVC_BASE).v > $(REVC_CHECKS)/banned_bad/run32.log 2>&1; \
	  test $$? -eq 1
	cat $(REVC_CHECKS)/banned_bad/run32.log
	grep -E "^BUFx3_ASAP7_75t_(R|L|SL) +[1-9]" $(REVC_CHECKS)/banned_bad/run32.log

# held wiring

# The final DEF is compared with the tape-out DEF as it stands. The patch creates a net only under the
# prefix revc_, so the changed nets of that prefix are the nets that only the final DEF may have.
revc_new_nets = $(call revc_needs,$(REVC_CHANGED_NETS)); sed -n '/^revc_/p' $(REVC_CHANGED_NETS) > $(1)

revc-held:
	$(call revc_needs,$(revc_def) $(REVC_START).def)
	mkdir -p $(REVC_CHECKS)/held
	$(call revc_new_nets,$(REVC_CHECKS)/held/new_nets.txt)
	$(call revc_held_check,$(REVC_START).def,$(revc_def),$(REVC_CHANGED_NETS)) --new $(REVC_CHECKS)/held/new_nets.txt \
	  > $(REVC_CHECKS)/held/held.log 2>&1; \
	  status=$$?; grep -v "^changed \|^new \|^listed but" $(REVC_CHECKS)/held/held.log; test $$status -eq 0

# the final DEF with one wire of a held net moved by a track must be refused by that net's name
revc-held-bad:
	$(call revc_needs,$(revc_def) $(REVC_START).def)
	mkdir -p $(REVC_CHECKS)/held_bad
	$(call revc_new_nets,$(REVC_CHECKS)/held_bad/new_nets.txt)
	timeout 600 python3 tests/cases/held_wiring_disturbed.py $(revc_def) held $(REVC_CHANGED_NETS) \
	  $(REVC_CHECKS)/held_bad/held.def > $(REVC_CHECKS)/held_bad/held.txt
	cat $(REVC_CHECKS)/held_bad/held.txt
	$(call revc_held_check,$(REVC_START).def,$(REVC_CHECKS)/held_bad/held.def,$(REVC_CHANGED_NETS)) \
	  --new $(REVC_CHECKS)/held_bad/new_nets.txt > $(REVC_CHECKS)/held_bad/held.log 2>&1; \
	  status=$$?; rm $(REVC_CHECKS)/held_bad/held.def; grep "^FAIL" $(REVC_CHECKS)/held_bad/held.log; test $$status -eq 1
	grep -q "^FAIL net $$(cut -d' ' -f1 $(REVC_CHECKS)/held_bad/held.txt) is held, but its wiring differs" \
	  $(REVC_CHECKS)/held_bad/held.log

# the real final DEF with the first new net left off the list of new nets must be refused by that net's name
revc-held-new-bad:
	$(call revc_needs,$(revc_def) $(REVC_START).def)
	mkdir -p $(REVC_CHECKS)/held_new_bad
	$(call revc_new_nets,$(REVC_CHECKS)/held_new_bad/all_new_nets.txt)
	head -1 $(REVC_CHECKS)/held_new_bad/all_new_nets.txt > $(REVC_CHECKS)/held_new_bad/left_out.txt
	test -s $(REVC_CHECKS)/held_new_bad/left_out.txt || { echo "no new net to leave off the list"; exit 1; }
	sed 1d $(REVC_CHECKS)/held_new_bad/all_new_nets.txt > $(REVC_CHECKS)/held_new_bad/new_nets.txt
	echo "left off the list of new nets: $$(cat $(REVC_CHECKS)/held_new_bad/left_out.txt)"
	$(call revc_held_check,$(REVC_START).def,$(revc_def),$(REVC_CHANGED_NETS)) \
	  --new $(REVC_CHECKS)/held_new_bad/new_nets.txt > $(REVC_CHECKS)/held_new_bad/held.log 2>&1; \
	  status=$$?; grep "^FAIL" $(REVC_CHECKS)/held_new_bad/held.log; test $$status -eq 1
	grep -q "^FAIL net $$(cat $(REVC_CHECKS)/held_new_bad/left_out.txt) is only in the final DEF and is not listed as new" \
	  $(REVC_CHECKS)/held_new_bad/held.log

# equivalence

# The final netlist, without its unused spares and with the walk turn flop held at $(1), against revision
# B's RTL with only the ID changed; the output folder is $(2), the wall budget $(3).
revc_held_equivalence = \
	$(call revc_needs,$(revc_netlist) $(REVC_USED_SPARES) $(REVC_RTL_BEFORE)/atc_registers.sv) && \
	mkdir -p $(REVC_CHECKS)/equivalence_inputs && \
	python3 eco/revc/proof_netlist.py $(revc_netlist) $(REVC_USED_SPARES) $(REVC_TURN_ROLE) '$(REVC_TURN_REGISTER)' \
	  $(REVC_CHECKS)/equivalence_inputs/proof.v && \
	timeout 600 tclsh scripts/tie_register.tcl $(REVC_CHECKS)/equivalence_inputs/proof.v '$(REVC_TURN_REGISTER)' $(1) \
	  $(REVC_CHECKS)/equivalence_inputs/held_$(1).v && \
	rm $(REVC_CHECKS)/equivalence_inputs/proof.v && \
	{ $(call revc_id_changed,$(REVC_RTL_BEFORE),$(REVC_CHECKS)/equivalence_rtl,$(REVC_ID_BEFORE),$(REVC_ID_AFTER)); } && \
	$(revc_make) held-equivalence-run HELD_EQ_NETLIST=$(REVC_CHECKS)/equivalence_inputs/held_$(1).v \
	  HELD_EQ_RTL="$(call revc_rtl_of,$(REVC_CHECKS)/equivalence_rtl)" HELD_EQ_SYNTH=$(REVC_CHECKS)/equivalence_synth \
	  HELD_EQ_SET_RC=$(KIT_UPDATE)/setRC.tcl HELD_EQ_DONT_USE="$(SYNTH_DONT_USE) $(GRADE_BANNED)" \
	  HELD_EQ_OUT=$(2) HELD_EQ_BUDGET_S=$(3) HELD_EQ_THREADS=$(REVC_EQ_THREADS)

# with the walk turn at its reset value revision C is revision B with the new ID, at every output bit;
# an undecided point fails
revc-equivalence:
	mkdir -p $(REVC_CHECKS)
	$(call revc_held_equivalence,0,$(REVC_CHECKS)/equivalence,1800) > $(REVC_CHECKS)/equivalence.log 2>&1; \
	  status=$$?; grep "^equivalence: \|^the ID\|^>\|^missing" $(REVC_CHECKS)/equivalence.log; test $$status -eq 0
	rm $(REVC_CHECKS)/equivalence_inputs/held_0.v

# with the walk turn held at 1 the set reads give way, and the prover must show a difference
revc-equivalence-bad:
	mkdir -p $(REVC_CHECKS)
	$(call revc_held_equivalence,1,$(REVC_CHECKS)/equivalence_bad,$(REVC_EQ_BAD_BUDGET_S)) \
	  > $(REVC_CHECKS)/equivalence_bad.log 2>&1; \
	  status=$$?; grep "^equivalence: \|^the ID\|^missing" $(REVC_CHECKS)/equivalence_bad.log; test $$status -ne 0
	grep -q "^equivalence: exit 1, " $(REVC_CHECKS)/equivalence_bad.log
	grep -q "^equivalence: .* differs after" $(REVC_CHECKS)/equivalence_bad.log
	rm $(REVC_CHECKS)/equivalence_inputs/held_1.v

# Revision B's tape-out netlist with CTRL[5] held at 0, the copy $(1) of it, against revision A's RTL with
# only the ID changed, every output bit compared; the output folder is $(2).
REVB_FULL_CHECKS ?= build/revb/checks
REVB_FULL_NETLIST ?= build/spares/results/revb_spares.v
REVB_FULL_SELECT ?= *u_registers.ctrl\[5\]*
REVB_FULL_ID_BEFORE := 4154_4301
REVB_FULL_ID_AFTER := 4154_4302
REVB_FULL_BUDGET_S ?= 1200
# one of the two read data bits that revision B's check against revision A's netlist leaves out
REVB_FULL_BAD_PORT ?= apb_prdata[0]

revb_full_inputs = $(REVB_FULL_CHECKS)/equivalence_full_inputs

revb_held_equivalence = \
	$(call revc_needs,$(1) rtl/atc_registers.sv) && \
	{ $(call revc_id_changed,rtl,$(REVB_FULL_CHECKS)/equivalence_full_rtl,$(REVB_FULL_ID_BEFORE),$(REVB_FULL_ID_AFTER)); } && \
	$(revc_make) held-equivalence-run HELD_EQ_NETLIST=$(1) \
	  HELD_EQ_RTL="$(call revc_rtl_of,$(REVB_FULL_CHECKS)/equivalence_full_rtl)" \
	  HELD_EQ_SYNTH=$(REVB_FULL_CHECKS)/equivalence_full_synth HELD_EQ_OUT=$(2) HELD_EQ_BUDGET_S=$(REVB_FULL_BUDGET_S) \
	  HELD_EQ_THREADS=$(REVC_EQ_THREADS)

revb-equivalence-full:
	$(call revc_needs,$(REVB_FULL_NETLIST))
	mkdir -p $(revb_full_inputs)
	timeout 600 tclsh scripts/tie_register.tcl $(REVB_FULL_NETLIST) '$(REVB_FULL_SELECT)' 0 $(revb_full_inputs)/held.v
	$(call revb_held_equivalence,$(revb_full_inputs)/held.v,$(REVB_FULL_CHECKS)/equivalence_full) \
	  > $(REVB_FULL_CHECKS)/equivalence_full.log 2>&1; \
	  status=$$?; grep "^equivalence: \|^the ID\|^>\|^missing" $(REVB_FULL_CHECKS)/equivalence_full.log; \
	  test $$status -eq 0
	rm $(revb_full_inputs)/held.v

# The same copy with bit 0 of the read data inverted at its port must be refused at that bit. CTRL[5]
# held at 1, and the select inverted as in the check against revision A's netlist, both ended undecided
# after 3,600 s, as the prover found no trace to a request canonical in 57 bits but not in 48.
revb-equivalence-full-bad:
	$(call revc_needs,$(REVB_FULL_NETLIST))
	mkdir -p $(revb_full_inputs)
	timeout 600 tclsh scripts/tie_register.tcl $(REVB_FULL_NETLIST) '$(REVB_FULL_SELECT)' 0 \
	  $(revb_full_inputs)/held_bad.v
	timeout 600 tclsh tests/cases/output_inverted.tcl $(revb_full_inputs)/held_bad.v '$(REVB_FULL_BAD_PORT)' \
	  $(revb_full_inputs)/inverted.v
	rm $(revb_full_inputs)/held_bad.v
	$(call revb_held_equivalence,$(revb_full_inputs)/inverted.v,$(REVB_FULL_CHECKS)/equivalence_full_bad) \
	  > $(REVB_FULL_CHECKS)/equivalence_full_bad.log 2>&1; \
	  status=$$?; grep "^equivalence: \|^the ID\|^missing" $(REVB_FULL_CHECKS)/equivalence_full_bad.log; \
	  test $$status -ne 0
	grep -q "^equivalence: exit 1, " $(REVB_FULL_CHECKS)/equivalence_full_bad.log
	grep -qF "equivalence: $(REVB_FULL_BAD_PORT) differs after" $(REVB_FULL_CHECKS)/equivalence_full_bad.log
	rm $(revb_full_inputs)/inverted.v

# scan

# the flop that $(1) names as the walk turn must be in a chain of $(2) that hangs on clk alone
revc_turn_chained = flop=$$(awk '$$2 == "$(REVC_TURN_ROLE)" { print $$1 }' $(1)); \
  chain=$$(awk -v flop="$$flop" '{ for (field = 2; field <= NF; field++) if ($$field == flop) print $$1 }' $(2).txt); \
  test -n "$$flop" -a -n "$$chain" || { echo "FAIL the walk turn flop '$$flop' is in no chain"; exit 1; }; \
  grep -q "^chain $$chain: .*, clock clk$$" $(2).log \
    || { echo "FAIL the walk turn flop $$flop is in chain $$chain, which is not on clk alone"; exit 1; }; \
  echo "walk turn flop $$flop in chain $$chain, on clk"

# Every chain traced to its scan ports and its one clock, the unused spare flops apart on their tied
# clocks, and the walk turn flop in a chain on clk.
revc-scan-trace:
	$(call revc_needs,$(revc_netlist) $(REVC_USED_SPARES))
	mkdir -p $(REVC_CHECKS)/scan_trace
	timeout 600 tclsh scripts/scan_chains.tcl $(revc_netlist) $(REVC_CHECKS)/scan_trace/chains \
	  > $(REVC_CHECKS)/scan_trace/chains.log 2>&1; \
	  status=$$?; cat $(REVC_CHECKS)/scan_trace/chains.log; test $$status -eq 0
	$(call revc_turn_chained,$(REVC_USED_SPARES),$(REVC_CHECKS)/scan_trace/chains)

# a list of the used spares that names an unused spare flop as the walk turn must be refused
revc-scan-turn-bad: revc-scan-trace
	mkdir -p $(REVC_CHECKS)/scan_turn_bad
	awk '$$2 == "$(REVC_TURN_ROLE)" { $$1 = "$(REVC_UNCHAINED_SPARE)" } { print }' $(REVC_USED_SPARES) \
	  > $(REVC_CHECKS)/scan_turn_bad/used_spares.txt
	( $(call revc_turn_chained,$(REVC_CHECKS)/scan_turn_bad/used_spares.txt,$(REVC_CHECKS)/scan_trace/chains) ) \
	  > $(REVC_CHECKS)/scan_turn_bad/turn.log; test $$? -eq 1
	cat $(REVC_CHECKS)/scan_turn_bad/turn.log
	grep -q "^FAIL the walk turn flop '$(REVC_UNCHAINED_SPARE)' is in no chain" $(REVC_CHECKS)/scan_turn_bad/turn.log

# a flop cut out of its chain, and an unused spare flop clocked from a leaf net, must both be refused by name
revc-scan-unchained-bad: revc-scan-trace
	mkdir -p $(REVC_CHECKS)/scan_unchained_bad
	timeout 600 tclsh tests/cases/scan_unchained.tcl $(revc_netlist) $(REVC_CHECKS)/scan_trace/chains.txt \
	  $(REVC_UNCHAINED_CHAIN) $(REVC_UNCHAINED_SPARE) $(REVC_CHECKS)/scan_unchained_bad/netlist.v \
	  > $(REVC_CHECKS)/scan_unchained_bad/cut.txt
	cat $(REVC_CHECKS)/scan_unchained_bad/cut.txt
	timeout 600 tclsh scripts/scan_chains.tcl $(REVC_CHECKS)/scan_unchained_bad/netlist.v \
	  $(REVC_CHECKS)/scan_unchained_bad/chains > $(REVC_CHECKS)/scan_unchained_bad/chains.log 2>&1; \
	  test $$? -eq 1
	rm $(REVC_CHECKS)/scan_unchained_bad/netlist.v
	grep "^FAIL" $(REVC_CHECKS)/scan_unchained_bad/chains.log
	grep -F "FAIL 1 of " $(REVC_CHECKS)/scan_unchained_bad/chains.log \
	  | grep -F " scan flops in no chain: $$(cut -d' ' -f1 $(REVC_CHECKS)/scan_unchained_bad/cut.txt)"
	grep -F "FAIL spare scan flop $(REVC_UNCHAINED_SPARE) is in no chain, and its clock pin is on clknet_" \
	  $(REVC_CHECKS)/scan_unchained_bad/chains.log

# own checks

# The frozen design's own checks on the revision C layout, each in its own folder. The four-state runs
# take revision C's patched testbench and reference model, which expect the new ID and the walk turn.
# The floorplan check reads a copy without fill, decaps, the unused spare cells and the spare tie nets,
# and holds outline, core, macros and pins to run 32. The used spares stay, so that the walk turn flop
# is counted into its chain, and their pins on the tie nets are left open in the copy.
revc-own-checks:
	$(call revc_needs,$(revc_netlist) $(revc_def) $(REVC_BASE).def $(REVC_USED_SPARES))
	mkdir -p $(REVC_CHECKS)/floorplan $(REVC_CHECKS)/slvt
	status=0; \
	timeout $(REVC_STEP_TIMEOUT) $(revc_make) scan-sim SCAN_NETLIST=$(revc_netlist) \
	  SCAN_OUT=$(REVC_CHECKS)/scan NUM_CORES=$(REVC_CHECK_THREADS) \
	  || { echo "revision C own check scan-sim failed"; status=1; }; \
	{ test -f build/revc/source/bench.applied || { echo "no patched testbench in build/revc/source"; false; }; } \
	  && $(revc_make) $(REVC_CHECKS)/scan/cells.v SCAN_OUT=$(REVC_CHECKS)/scan \
	  && sed -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(revc_netlist) \
	       > $(REVC_CHECKS)/four_state_netlist.v \
	  && timeout $(REVC_STEP_TIMEOUT) $(revc_make) four-state FOUR_STATE_OUT=$(REVC_CHECKS)/four_state \
	       NUM_CORES=$(REVC_CHECK_THREADS) bench_files="$(revc_bench_list)" \
	       FOUR_STATE_SOURCES="$(REVC_CHECKS)/four_state_netlist.v $(REVC_CHECKS)/scan/cells.v" \
	  || { echo "revision C own check four-state failed"; status=1; }; \
	rm -f $(REVC_CHECKS)/four_state_netlist.v; \
	awk 'FNR == 1 { pass++ } \
	     pass == 1 { used[$$1] = 1; next } \
	     function dropped() { return $$3 ~ /^(FILLER|DECAP)/ || ($$2 ~ /^spare_/ && !($$2 in used)) } \
	     pass == 2 { if (/^(COMPONENTS|NETS) /) inside = $$1; else if (/^END (COMPONENTS|NETS)/) inside = ""; \
	                 else if (inside != "" && $$1 == "-" && dropped()) left[inside]++; \
	                 next } \
	     /^(COMPONENTS|NETS) / { inside = $$1; print $$1 " " $$2 - left[$$1] " ;"; next } \
	     /^END (COMPONENTS|NETS)/ { inside = "" } \
	     inside != "" && $$1 == "-" { skip = dropped() } \
	     skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	     { print }' $(REVC_USED_SPARES) $(revc_def) $(revc_def) > $(REVC_CHECKS)/floorplan/unfilled.def \
	  && $(FLOW_ENV) REFERENCE_DEF=$(REVC_BASE).def LAYOUT_DEF=$(REVC_CHECKS)/floorplan/unfilled.def \
	       timeout $(REVC_STEP_TIMEOUT) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	       > $(REVC_CHECKS)/floorplan/check_floorplan.log 2>&1; \
	  floorplan=$$?; grep -E "^FAIL|floorplan" $(REVC_CHECKS)/floorplan/check_floorplan.log | grep -v "^\[INFO"; \
	  test $$floorplan -eq 0 || { echo "revision C own check check-floorplan failed"; status=1; }; \
	rm -f $(REVC_CHECKS)/floorplan/unfilled.def; \
	timeout 600 tclsh scripts/slvt_share.tcl $(revc_def) > $(REVC_CHECKS)/slvt/slvt.log 2>&1; \
	  slvt=$$?; cat $(REVC_CHECKS)/slvt/slvt.log; \
	  test $$slvt -eq 0 || { echo "revision C own check slvt-final failed"; status=1; }; \
	timeout $(REVC_STEP_TIMEOUT) $(revc_make) revc-clock-slew \
	  || { echo "revision C own check clock-slew failed"; status=1; }; \
	exit $$status

# extracted with the kit update's raised capacitance and rules, both modes at every corner
revc-clock-slew: CLOCK_SLEW_OUT = $(REVC_CHECKS)/clock_slew
revc-clock-slew:
	$(call revc_needs,$(revc_def) $(CLOCK_SLEW_ECO_RC) $(CLOCK_SLEW_ECO_RULES))
	$(call clock_slew_run,revc,$(revc_def),$(CLOCK_SLEW_ECO_RC),$(CLOCK_SLEW_ECO_RULES),$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC)); \
	  status=$$?; $(call clock_slew_show,revc); test $$status -eq 0 && $(call clock_slew_passed,revc)

# hand-off

# the hand-off views of revision C, whose abstract must keep the outline and pins of revision B's
revc-views:
	$(call revc_needs,$(revc_def) $(REVC_FINAL).gds $(VIEWS_OUT)/revb/boaster_atc.lef $(KIT_UPDATE)/banned_cells.txt)
	timeout $(REVC_STEP_TIMEOUT) $(revc_make) views-revc VIEWS_REVC_DEF=$(revc_def) VIEWS_REVC_GDS=$(REVC_FINAL).gds \
	  -o $(revc_def) -o $(REVC_FINAL).gds -o $(KIT_UPDATE)/banned_cells.txt
	tclsh scripts/compare_abstracts.tcl $(VIEWS_OUT)/revb/boaster_atc.lef $(VIEWS_OUT)/revc/boaster_atc.lef

endif
