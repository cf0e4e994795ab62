REVC_ROUTE_OUT ?= build/revc/route
REVC_ROUTE_ODB ?=
REVC_ROUTE_DEF ?=
REVC_ROUTE_NETS ?=
REVC_ROUTE_RESULTS ?= $(REVC_ROUTE_OUT)/results/revc_route
REVC_ROUTE_THREADS ?= 8
# a changed net keeps its old wiring unless it lost a pin; 0 routes every changed net anew
REVC_ROUTE_KEEP ?= 1
# the power grid's top layers and the vias down to M7, which no wire of the change may touch
REVC_HELD_LAYERS ?= V7 M8 V8 M9
REVC_ROUTE_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
REVC_ROUTE_LEFS ?= $(REVC_ROUTE_TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

revc_route_work = $(REVC_ROUTE_OUT)/work
revc_route_start = $(or $(REVC_ROUTE_DEF),$(revc_route_work)/patched.def)

revc_route_scripts := eco/revc/route_setup.tcl eco/revc/route_export.tcl eco/revc/route.tcl eco/revc/route_merge.tcl \
  eco/revc/held_def.py scripts/wiring_held.py

REVC_ROUTE_ENV = REVC_ROUTE_OUT=$(REVC_ROUTE_OUT) REVC_ROUTE_THREADS=$(REVC_ROUTE_THREADS) REVC_ROUTE_KEEP=$(REVC_ROUTE_KEEP) \
  REVC_ROUTE_ODB=$(REVC_ROUTE_ODB) REVC_ROUTE_NETS=$(REVC_ROUTE_NETS) REVC_ROUTE_LEFS="$(REVC_ROUTE_LEFS)" \
  REVC_ROUTE_START_DEF=$(revc_route_start) REVC_ROUTE_MERGED=$(revc_route_work)/merged

revc_route_session = $(REVC_ROUTE_ENV) $(PNR_EXE) -exit eco/revc/$(1).tcl > $(REVC_ROUTE_OUT)/logs/$(1).log 2>&1 \
  || (tail -30 $(REVC_ROUTE_OUT)/logs/$(1).log; exit 1)

# $(1) report, then the command; the report is shown when the command fails
revc_route_python = { echo "$(1)"; $(2); } > $(REVC_ROUTE_OUT)/reports/$(1).rpt 2>&1 \
  || (cat $(REVC_ROUTE_OUT)/reports/$(1).rpt; exit 1)

revc_held_check = timeout 600 python3 scripts/wiring_held.py $(1) $(2) $(3) --lef $(REVC_ROUTE_TECH_LEF) \
  --layers $(REVC_HELD_LAYERS)

.PHONY: revc-route revc-route-held revc-route-held-bad revc-route-trial

# The changed nets are routed in a scratch design in which every other net is special and holds its
# wiring as special wires, since the router moves the wires of regular nets, fixed or dont_touch ones
# too, to make way. Their new wiring is then spliced into the patched design, which becomes the result
# once the checks pass.
revc-route: $(REVC_ROUTE_RESULTS).odb

$(REVC_ROUTE_RESULTS).odb: $(call stamped,$(REVC_ROUTE_OUT)/stamps/route.sha256,$(REVC_ROUTE_NETS) $(REVC_ROUTE_DEF) \
  $(REVC_ROUTE_ODB) $(revc_route_scripts))
	@test -n "$(REVC_ROUTE_NETS)" -a -n "$(REVC_ROUTE_DEF)$(REVC_ROUTE_ODB)" \
	  || { echo "REVC_ROUTE_NETS and REVC_ROUTE_DEF or REVC_ROUTE_ODB must be given"; exit 1; }
	@for file in $(REVC_ROUTE_NETS) $(REVC_ROUTE_DEF) $(REVC_ROUTE_ODB) $(REVC_ROUTE_LEFS); do \
	  test -s $$file || { echo "missing $$file, which the held-wiring route starts from"; exit 1; }; done
	rm -rf $(revc_route_work) $(REVC_ROUTE_OUT)/reports $(REVC_ROUTE_RESULTS).odb $(REVC_ROUTE_RESULTS).def
	mkdir -p $(revc_route_work) $(REVC_ROUTE_OUT)/reports $(REVC_ROUTE_OUT)/logs $(dir $(REVC_ROUTE_RESULTS))
	date +%s > $(revc_route_work)/started
	$(if $(REVC_ROUTE_DEF),,$(call revc_route_session,route_export))
	$(call revc_route_python,1_scratch,python3 eco/revc/held_def.py scratch $(revc_route_start) $(REVC_ROUTE_NETS) \
	  $(revc_route_work)/scratch.def $(revc_route_work)/keepouts.txt $(revc_route_work)/old_routing.txt \
	  --lef $(REVC_ROUTE_TECH_LEF))
	$(call revc_route_session,route)
	$(call revc_route_python,3_splice,python3 eco/revc/held_def.py splice $(revc_route_start) \
	  $(revc_route_work)/scratch_routed.def $(REVC_ROUTE_NETS) $(revc_route_work)/spliced.def \
	  $(revc_route_work)/routing.txt --lef $(REVC_ROUTE_TECH_LEF))
	$(call revc_route_session,route_merge)
	$(call revc_route_python,5_held,$(call revc_held_check,$(revc_route_start),$(revc_route_work)/merged.def,$(REVC_ROUTE_NETS)))
	$(call revc_route_python,5_spliced,$(call revc_held_check,$(revc_route_work)/spliced.def,$(revc_route_work)/merged.def,/dev/null))
	echo "6_total: run time of the stage $$(( $$(date +%s) - $$(cat $(revc_route_work)/started) )) s" \
	  > $(REVC_ROUTE_OUT)/reports/6_total.rpt
	cat $(REVC_ROUTE_OUT)/reports/*.rpt > $(REVC_ROUTE_OUT)/route_record.rpt
	cat $(REVC_ROUTE_OUT)/route_record.rpt
	mv $(revc_route_work)/merged.def $(REVC_ROUTE_RESULTS).def
	mv $(revc_route_work)/merged.odb $@

revc-route-held:
	$(call revc_held_check,$(revc_route_start),$(REVC_ROUTE_RESULTS).def,$(REVC_ROUTE_NETS))

# Copies of the final DEF that the check must refuse: a held net's wire moved by a track, an M8 wire
# added to a changed net, and a stripe of the power grid moved.
revc-route-held-bad:
	test -s $(REVC_ROUTE_RESULTS).def || { echo "missing $(REVC_ROUTE_RESULTS).def"; exit 1; }
	mkdir -p $(REVC_ROUTE_OUT)/checks
	for case in held layer grid; do \
	  timeout 600 python3 tests/cases/held_wiring_disturbed.py $(REVC_ROUTE_RESULTS).def $$case $(REVC_ROUTE_NETS) \
	    $(REVC_ROUTE_OUT)/checks/$$case.def > $(REVC_ROUTE_OUT)/checks/$$case.txt || exit 1; \
	  cat $(REVC_ROUTE_OUT)/checks/$$case.txt; \
	  $(call revc_held_check,$(revc_route_start),$(REVC_ROUTE_OUT)/checks/$$case.def,$(REVC_ROUTE_NETS)) \
	    > $(REVC_ROUTE_OUT)/checks/$$case.log 2>&1; \
	  status=$$?; rm $(REVC_ROUTE_OUT)/checks/$$case.def; grep "^FAIL" $(REVC_ROUTE_OUT)/checks/$$case.log; \
	  test $$status -eq 1 || { echo "the held-wiring check passed the $$case case"; exit 1; }; \
	done
	grep -q "^FAIL net $$(cut -d' ' -f1 $(REVC_ROUTE_OUT)/checks/held.txt) is held, but its wiring differs" \
	  $(REVC_ROUTE_OUT)/checks/held.log
	grep -q "^FAIL net $$(cut -d' ' -f1 $(REVC_ROUTE_OUT)/checks/layer.txt) changes wiring on the held layers" \
	  $(REVC_ROUTE_OUT)/checks/layer.log
	grep -q "^FAIL special nets differ: $$(cut -d' ' -f1 $(REVC_ROUTE_OUT)/checks/grid.txt)" $(REVC_ROUTE_OUT)/checks/grid.log

# The method on an artificial change of the spare database, or of run 36 until that exists: one input
# of a gate moved to a neighbour's net (gate), or a spare NAND2 wired in and a spare flop clocked (spare).
REVC_TRIAL_OUT ?= build/revc/route_trial
REVC_TRIAL_CASE ?= gate
REVC_TRIAL_MOVES ?= 1
REVC_TRIAL_FROM ?= $(if $(wildcard build/spares/results/revb_spares.odb),build/spares/results/revb_spares,build/revb/results/revb_final)

revc-route-trial:
	test -s $(REVC_TRIAL_FROM).odb || { echo "missing $(REVC_TRIAL_FROM).odb"; exit 1; }
	mkdir -p $(REVC_TRIAL_OUT)/start $(REVC_TRIAL_OUT)/logs
	REVC_TRIAL_START=$(REVC_TRIAL_FROM) REVC_TRIAL_OUT=$(REVC_TRIAL_OUT)/start REVC_TRIAL_CASE=$(REVC_TRIAL_CASE) \
	  REVC_TRIAL_MOVES=$(REVC_TRIAL_MOVES) $(PNR_EXE) -exit \
	  tests/cases/revc_route_change.tcl > $(REVC_TRIAL_OUT)/logs/change.log 2>&1 \
	  || (tail -20 $(REVC_TRIAL_OUT)/logs/change.log; exit 1)
	grep " moved from \| on " $(REVC_TRIAL_OUT)/logs/change.log
	for target in revc-route revc-route-held-bad; do \
	  $(MAKE) --no-print-directory $$target REVC_ROUTE_OUT=$(REVC_TRIAL_OUT) \
	    REVC_ROUTE_ODB=$(REVC_TRIAL_OUT)/start/patched.odb REVC_ROUTE_DEF=$(REVC_TRIAL_OUT)/start/patched.def \
	    REVC_ROUTE_NETS=$(REVC_TRIAL_OUT)/start/changed_nets.txt || exit 1; \
	done
