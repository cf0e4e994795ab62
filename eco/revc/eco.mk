ifndef REVC_SOURCE
include eco/revc/sources.mk
endif
include tools/revc.mk

REVC_SYNTH := $(REVC_OUT)/synth
REVC_NETLIST := $(REVC_SYNTH)/$(DESIGN_NAME).v
REVC_POINTS := $(REVC_OUT)/compare/changed_registers.txt
REVC_DB := $(REVC_OUT)/db
REVC_RESULTS := $(REVC_OUT)/results
REVC_START ?= build/spares/results/revb_spares
REVC_STAMP := $(REVC_OUT)/start_def.sha256
REVC_THREADS ?= 8
REVC_B_NETLIST ?= build/revb/synth/$(DESIGN_NAME).v

REVC_ENV = $(ECO_ENV) ECO_OUT=$(REVC_OUT) ECO_THREADS=$(REVC_THREADS) REVC_DB=$(REVC_DB) REVC_START=$(REVC_START) \
  REVC_RESULTS=$(REVC_RESULTS)

revc_stage = $(REVC_ENV) $(PNR_EXE) -exit eco/revc/$(1).tcl > $(REVC_OUT)/logs/$(or $(2),$(1)).log 2>&1 \
  || (tail -30 $(REVC_OUT)/logs/$(or $(2),$(1)).log; exit 1)

ifndef REVC_INSIDE

.PHONY: revc-synth revc-compare revc-compare-bad revc-patch revc-patch-equivalence revc-eco revc-start

revc-synth: $(REVC_NETLIST)

# revision C on the kit update, as revision B was synthesized
$(REVC_NETLIST): $(call stamped,$(REVC_OUT)/stamps/synth.sha256,$(REVC_SOURCE)/rtl.applied $(SYNTH_SDC) tools/synth.tcl)
	test -s $(KIT_UPDATE)/setRC.tcl || { echo "missing $(KIT_UPDATE)/setRC.tcl"; exit 1; }
	mkdir -p $(REVC_OUT)/reports $(REVC_OUT)/logs
	$(MAKE) --no-print-directory synth REVC_INSIDE=1 REVB_INSIDE=1 SYNTH_OUT=$(REVC_SYNTH) SYNTH_RTL="$(REVC_RTL)" \
	  SYNTH_SET_RC=$(KIT_UPDATE)/setRC.tcl SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(GRADE_BANNED)"

# every register input, macro input and output whose function revision C changes
revc-compare: $(REVC_POINTS)

$(REVC_POINTS): $(call stamped,$(REVC_OUT)/stamps/compare.sha256,$(REVC_NETLIST) $(REVC_STAMP) tools/revc_compare.tcl)
	test -s $(REVC_B_NETLIST) || { echo "missing $(REVC_B_NETLIST), revision B's synthesized netlist"; exit 1; }
	mkdir -p $(REVC_OUT)/reports $(REVC_OUT)/logs
	$(REVC_COMPARE) $(REVC_OUT)/compare $(REVC_B_NETLIST) $(REVC_NETLIST) $(REVC_START).v "$(EQ_CLOCKS)" \
	  $(vt_libs) $(macro_libs) > $(REVC_OUT)/logs/compare.log 2>&1 || (tail -20 $(REVC_OUT)/logs/compare.log; exit 1)
	{ echo "compare: revision B's synthesized netlist against revision C's"; cat $(REVC_OUT)/compare/compare.rpt; } \
	  > $(REVC_OUT)/reports/0_compare.rpt

# the comparison must refuse revision B against itself
revc-compare-bad: $(REVC_POINTS)
	$(REVC_COMPARE) $(REVC_OUT)/compare/bad_same $(REVC_B_NETLIST) $(REVC_B_NETLIST) $(REVC_START).v "$(EQ_CLOCKS)" \
	  $(vt_libs) $(macro_libs) > $(REVC_OUT)/logs/compare_bad_same.log 2>&1; test $$? -ne 0
	grep "^revision C changes no register" $(REVC_OUT)/logs/compare_bad_same.log

# Revision B's tape-out database is read where it stands. The stages are redone when the content of its
# DEF changes, so the stamp is rewritten only when the hash differs, and is written in dry runs too (+).
revc-start:
	@test -s $(REVC_START).def && test -s $(REVC_START).odb && test -s $(REVC_START).v \
	  || { echo "missing $(REVC_START).def, .odb or .v, which revision C starts from"; exit 1; }

$(REVC_STAMP): revc-start
	+mkdir -p $(REVC_OUT)
	+sha256sum $(REVC_START).def | cut -d' ' -f1 > $@.new
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

revc-patch: $(REVC_DB)/1_patch.odb

# The patch stage writes these beside its database, some of them before it. The check runs in dry runs
# too (+), where a recipe that is not run counts as a new file.
$(REVC_DB)/1_patch.def $(REVC_DB)/1_patch.v $(REVC_DB)/changed_nets.txt $(REVC_DB)/used_spares.txt: $(REVC_DB)/1_patch.odb
	+test -s $@

$(REVC_DB)/1_patch.odb: $(call stamped,$(REVC_OUT)/stamps/patch.sha256,$(REVC_STAMP) $(REVC_POINTS) eco/revc/patch.tcl \
  eco/revc/patch_spec.tcl eco/setup.tcl)
	mkdir -p $(REVC_DB) $(REVC_OUT)/logs
	rm -f $(REVC_OUT)/reports/1_patch.rpt
	$(call revc_stage,patch)

# the patched netlist against revision C's RTL, before any wire is changed
revc-patch-equivalence: $(REVC_OUT)/checks/patch_equivalence.pass

# The proof reads a copy without the unused spares, and with the walk turn's spare flop under its RTL
# name (eco/revc/proof_netlist.py).
REVC_TURN_REGISTER := u_arbiter.walk_turn$$_DFFE_PP_

$(REVC_OUT)/checks/patch_equivalence.pass: $(call stamped,$(REVC_OUT)/stamps/patch_equivalence.sha256,$(REVC_DB)/1_patch.odb \
  $(REVC_NETLIST) eco/revc/proof_netlist.py)
	rm -f $@
	mkdir -p $(REVC_OUT)/checks
	python3 eco/revc/proof_netlist.py $(REVC_DB)/1_patch.v $(REVC_DB)/used_spares.txt walk_turn \
	  '$(REVC_TURN_REGISTER)' $(REVC_OUT)/checks/patch_proof.v
	$(MAKE) --no-print-directory equivalence REVC_INSIDE=1 REVB_INSIDE=1 EQ_NETLIST=$(REVC_OUT)/checks/patch_proof.v \
	  EQ_OUT=$(REVC_OUT)/checks/patch_equivalence SYNTH_OUT=$(REVC_SYNTH) SYNTH_RTL="$(REVC_RTL)" \
	  > $(REVC_OUT)/checks/patch_equivalence.log 2>&1; \
	  status=$$?; grep -i "verdict" $(REVC_OUT)/checks/patch_equivalence.log | tail -3; test $$status -eq 0
	touch $@

# The changed nets are routed with every other wire held (eco/revc/route.mk), only after the proof has
# passed.
REVC_ROUTE_OUT ?= $(REVC_OUT)/route
REVC_ROUTE_ODB ?= $(REVC_DB)/1_patch.odb
REVC_ROUTE_DEF ?= $(REVC_DB)/1_patch.def
REVC_ROUTE_NETS ?= $(REVC_DB)/changed_nets.txt
REVC_ROUTED := $(REVC_ROUTE_OUT)/results/revc_route

# (a trial of the route stage in another folder is left alone)
ifeq ($(REVC_ROUTE_OUT),$(REVC_OUT)/route)
$(REVC_ROUTED).odb: $(REVC_OUT)/checks/patch_equivalence.pass
endif

# sign-off parasitics and timing at SS and FF in both modes
$(REVC_OUT)/reports/3_check.rpt: $(call stamped,$(REVC_OUT)/stamps/check.sha256,$(REVC_ROUTED).odb eco/revc/check.tcl)
	rm -f $@
	cp $(REVC_ROUTE_OUT)/route_record.rpt $(REVC_OUT)/reports/2_route.rpt
	REVC_CHECK_INPUT=$(REVC_ROUTED).odb $(call revc_stage,check)
	grep -q "^check: pass" $@ || { grep "^check" $@; mv $@ $@.failed; exit 1; }

$(REVC_RESULTS)/revc_final.odb: $(call stamped,$(REVC_OUT)/stamps/finish.sha256,$(REVC_OUT)/reports/3_check.rpt \
  eco/revc/finish.tcl)
	mkdir -p $(REVC_RESULTS)
	REVC_CHECK_INPUT=$(REVC_ROUTED).odb $(call revc_stage,finish)

# merged as revision B's is, with the SRAMs left as empty cells and the LEF paths relative to the results
$(REVC_RESULTS)/revc_final.gds: $(REVC_RESULTS)/revc_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(REVC_DB)/klayout.lyt --reference-dir $(REVC_RESULTS) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(REVC_RESULTS)/revc_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REVC_DB)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVC_OUT)/logs/gds.log 2>&1 || (tail -20 $(REVC_OUT)/logs/gds.log; exit 1)

revc-eco: $(REVC_RESULTS)/revc_final.gds
	cat $(REVC_OUT)/reports/*.rpt > $(REVC_OUT)/revc_record.rpt

endif
