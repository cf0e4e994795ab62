include scripts/stamps.mk
include flow/flow.mk
-include tools/sim.mk
-include scripts/scan.mk
-include tools/scan.mk
-include model/murphi/model.mk
include eco/eco.mk
include flow/grade.mk
include eco/revb/sources.mk
include eco/revb/eco.mk
include flow/views.mk
include eco/checks.mk
include scripts/clock_slew.mk
include eco/revb/model.mk
include eco/revc/model.mk
include eco/revb/checks.mk
include eco/spares/spares.mk
include eco/revc/sources.mk
include eco/revc/eco.mk
include eco/revc/bench.mk
include eco/revc/route.mk
-include eco/revc/checks.mk
include flow/wide.mk
include scripts/released_defs.mk

SIGNOFF_CONFIG := signoff/boaster_atc.toml
SIGNOFF_ECO_CONFIG := signoff/boaster_atc_eco.toml
SIGNOFF_REVB_CONFIG := signoff/boaster_atc_revb.toml
SIGNOFF_REVC_CONFIG := signoff/boaster_atc_revc.toml
SIGNOFF_CORES ?= 8

# Thread counts of the released databases: the flow and synthesis of runs 31 and 33 and of every
# revision's netlist at 8, the kit-update ECO (run 32) at 4, and the wide derivative at 8. Placement and routing repeat exactly only
# at the count of their record, and revision C's patch names run 37's nets and instances, so neither
# the command line nor the environment can change these.
override RELEASED_NUM_CORES := 8
override ECO_THREADS := 4
override REVB_THREADS := 8
override SPARES_THREADS := 8
override REVC_THREADS := 8
override REVC_ROUTE_THREADS := 8
override WIDE_THREADS := 8

# NUM_CORES also sets the threads of the simulators and the equivalence checks, so it is not pinned.
# A build goal given on the command line stops before anything is built when NUM_CORES differs, and the
# signoff target hands its builds RELEASED_NUM_CORES on their own command lines.
released_goals := all layout floorplan ci ci-place place cts route final synth grade-layout grade-flow-% ci-grade \
  revc-synth wide-layout wide-flow-% ci-wide
ifeq ($(MAKELEVEL),0)
ifneq ($(filter $(released_goals),$(or $(MAKECMDGOALS),all)),)
ifneq ($(NUM_CORES),$(RELEASED_NUM_CORES))
$(error NUM_CORES is $(NUM_CORES), but the released layouts and their netlists are built at $(RELEASED_NUM_CORES) threads)
endif
endif
endif

# Revision B's ECO, its spare cells and revision C's metal-only ECO (runs 36, 37 and 41) implement
# revision C's RTL without the early reset, which the wide derivative's layout does not need.
# Their scripts stay in eco/ outside the build and run at commit 4054747.
retired_goals := revb-synth revb-synth-patched revb-eco revb-checks revb-compare-bad revb-synth-equivalence \
  revb-final-equivalence revision-b-checks spares spares-start revc-compare revc-compare-bad revc-patch \
  revc-patch-equivalence revc-route revc-route-held revc-route-held-bad revc-route-trial revc-eco revc-checks \
  views-revb views-revc
ifneq ($(filter $(retired_goals),$(MAKECMDGOALS)),)
$(error $(filter $(retired_goals),$(MAKECMDGOALS)) built runs 36, 37 and 41 from revision C's RTL without the early reset; check out commit 4054747 to run them)
endif

.PHONY: all lint bench ci ci-lane-flow ci-lane-function ci-lane-wide ci-function ci-early ci-eco ci-revc signoff \
  revision-c-checks own-checks slvt-final eco-checks

all: layout

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_NAME) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/fakeram_256x64.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# What every landing must pass, in three lanes side by side that share no build folder: the 850 MHz
# flow and what reads its placement, the function checks with revision C's bench and its reset test
# refusing the RTL without the early reset, and the wide derivative. The inputs that several lanes
# read are made first. Each sign-off run takes fewer threads than alone, which changes only its run
# time. Each step runs serially, since the
# layout flow's own make is not safe under -j.
CI_OUT ?= build/ci
ci_lane_flow := ci-place equivalence ci-early ci-eco check-floorplan-bad ci-grade
ci_lane_function := ci-function ci-revc revc-reset-unmended-bad
ci_lane_wide := ci-wide
ci_steps := $(ci_lane_flow) $(ci_lane_function) $(ci_lane_wide)

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	touch $(CI_OUT)/summary.txt
	$(MAKE) --no-print-directory kit-update revb-source revc-source $(GRADE_PLATFORM)/setRC.tcl
	-$(MAKE) --no-print-directory -j 3 ci-lane-flow ci-lane-function ci-lane-wide SIGNOFF_CORES=5
	@passed=$$(grep -c " passed$$" $(CI_OUT)/summary.txt); failed=$$(grep -c " failed$$" $(CI_OUT)/summary.txt); \
	  echo "ci: $$passed passed, $$failed failed, of $(words $(ci_steps)) steps"; \
	  test $$passed -eq $(words $(ci_steps))

ci-lane-flow ci-lane-function ci-lane-wide: ci-lane-%:
	@for step in $(ci_lane_$*); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory -j1 $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "ci: make $$step passed" | tee -a $(CI_OUT)/summary.txt; \
	  else \
	    tail -40 $(CI_OUT)/$$step.log; echo "ci: make $$step failed" | tee -a $(CI_OUT)/summary.txt; \
	  fi; \
	done

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_function

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_3_place_gp.def -j $(SIGNOFF_CORES)

# the ECO's configuration, and its constraints and taps on CI's placement
ci-eco: kit-update
	signoff validate $(SIGNOFF_ECO_CONFIG)
	signoff run $(SIGNOFF_ECO_CONFIG) --early $(flow_results)/3_3_place_gp.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_eco

# revision C's bench, with the directed tests of revision B, the walk tests under traffic and the reset
# test, in the configuration of the database that carries its RTL
ci-revc: revc-source
	signoff run $(WIDE_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_revc

# The whole sign-off of the four databases from a clean checkout: frozen, ECO, 900 MHz grade and the
# wide derivative, which carries revision C's RTL. A make of its own runs the parts
# side by side, each once the parts it reads have passed. A failed part holds back only the parts that
# read it, and a line per part closes the run. A recipe line that calls make does nothing else, because
# make -n runs such lines.
SIGNOFF_JOBS ?= 12
SIGNOFF_SLOTS ?= 2
SIGNOFF_SLOT_CORES ?= 4
SIGNOFF_PARTS ?= build/signoff_parts

signoff:
	mkdir -p $(SIGNOFF_PARTS)
	rm -f $(SIGNOFF_PARTS)/*.started $(SIGNOFF_PARTS)/*.pass
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=recurse $(signoff_goals)
	@failed=0; \
	for part in $(signoff_parts); do \
	  if test -f $(SIGNOFF_PARTS)/$$part.pass; then \
	    echo "PASS $$part, $$(( $$(stat -c %Y $(SIGNOFF_PARTS)/$$part.pass) - $$(stat -c %Y $(SIGNOFF_PARTS)/$$part.started) )) s"; \
	  elif test -f $(SIGNOFF_PARTS)/$$part.started; then \
	    echo "FAIL $$part"; failed=$$((failed + 1)); \
	  else \
	    echo "FAIL $$part, not run"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff: $$(( $(words $(signoff_parts)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# parts
build_parts := inputs place layout eco grade-layout revc-synth wide-layout
signoff_databases := frozen eco 900mhz wide
check_parts := $(released_databases:%=released-def-%) released-defs-check-bad own-checks eco-checks grade-checks \
  wide-checks views revision-c-checks
signoff_parts := $(build_parts) $(signoff_databases:%=signoff-%) $(check_parts)
signoff_goals := $(addprefix part-,$(signoff_parts))

.PHONY: $(addprefix part-,$(signoff_parts))

# builds, at the thread counts of their records
part_goals_inputs = kit-update $(GRADE_PLATFORM)/setRC.tcl revb-source revc-source
part_goals_place = $(flow_results)/3_place.def

$(build_parts:%=part-%): part-%:
	@mkdir -p $(SIGNOFF_PARTS) && touch $(SIGNOFF_PARTS)/$*.started
	$(MAKE) --no-print-directory -j1 -S $(or $(part_goals_$*),$*) NUM_CORES=$(RELEASED_NUM_CORES)
	@touch $(SIGNOFF_PARTS)/$*.pass

part-layout: part-place
part-eco: part-layout part-inputs
part-grade-layout: part-place part-inputs
part-revc-synth: part-inputs
part-wide-layout: part-revc-synth

# Sign-off runs. A whole run takes up to 30 GB at -j 8, so no more than SIGNOFF_SLOTS run at once, at
# SIGNOFF_SLOT_CORES each, which changes only the run time. A run that waits for a slot holds one of
# the SIGNOFF_JOBS.
signoff_config_frozen = $(SIGNOFF_CONFIG)
signoff_config_eco = $(SIGNOFF_ECO_CONFIG)
signoff_config_900mhz = $(GRADE_SIGNOFF_CONFIG)
signoff_config_wide = $(WIDE_SIGNOFF_CONFIG)

$(signoff_databases:%=part-signoff-%): part-signoff-%:
	@mkdir -p $(SIGNOFF_PARTS) && touch $(SIGNOFF_PARTS)/signoff-$*.started
	sh scripts/slot.sh $(SIGNOFF_PARTS)/slots $(SIGNOFF_SLOTS) signoff run $(signoff_config_$*) -j $(SIGNOFF_SLOT_CORES)
	@touch $(SIGNOFF_PARTS)/signoff-$*.pass

part-signoff-frozen: part-layout
part-signoff-eco: part-eco
part-signoff-900mhz: part-grade-layout
part-signoff-wide: part-wide-layout

# each released DEF against its record, and the own checks of each database
$(check_parts:%=part-%): part-%:
	@mkdir -p $(SIGNOFF_PARTS) && touch $(SIGNOFF_PARTS)/$*.started
	$(MAKE) --no-print-directory -j1 -S $*
	@touch $(SIGNOFF_PARTS)/$*.pass

part-released-def-frozen part-released-defs-check-bad part-own-checks: part-layout
part-released-def-eco part-eco-checks: part-eco
part-released-def-900mhz: part-grade-layout
part-own-checks: part-inputs
part-grade-checks: part-grade-layout part-eco
part-wide-checks: part-wide-layout
part-views: part-layout part-eco part-grade-layout part-wide-layout
part-revision-c-checks: part-inputs

# revision C's function checks: the copies of the pipeline model for revisions B and C and their
# failing copies, the random test for seeds 2 to 100 (outside the sign-off's bench entries), the walk
# tests and random seeds required to fail on revision B, the stale mutant, and the reset test required
# to fail on the RTL without the early reset
revision-c-checks:
	status=0; \
	for target in model-revb model-revb-bad model-revc model-revc-bad revc-random revc-bench-on-revb-bad \
	  revc-random-on-revb-bad revc-stale-mutant-bad revc-reset-unmended-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "revision C check $$target failed"; status=1; }; \
	done; \
	exit $$status

# targets of the specification that the sign-off command does not measure
own-checks:
	status=0; \
	for target in scan-sim four-state check-floorplan slvt-final clock-slew clock-slew-raised clock-slew-bad model; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

slvt-final:
	tclsh scripts/slvt_share.tcl $(flow_results)/6_final.def

# the ECO's own targets, each with its failing input, and the frozen checks on the ECO layout
eco-checks:
	status=0; \
	for target in eco-banned eco-banned-bad eco-placement eco-placement-bad eco-own-checks clock-slew-eco; do \
	  $(MAKE) --no-print-directory $$target || { echo "eco check $$target failed"; status=1; }; \
	done; \
	exit $$status
