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
# revision's netlist at 8, the kit-update ECO (run 32) at 4, revision B (run 36), its spares (run 37)
# and revision C (run 41) at 8, and the wide derivative at 8. Placement and routing repeat exactly only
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
  revb-synth revb-eco revc-synth revc-eco wide-layout wide-flow-% ci-wide
ifeq ($(MAKELEVEL),0)
ifneq ($(filter $(released_goals),$(or $(MAKECMDGOALS),all)),)
ifneq ($(NUM_CORES),$(RELEASED_NUM_CORES))
$(error NUM_CORES is $(NUM_CORES), but the released layouts and their netlists are built at $(RELEASED_NUM_CORES) threads)
endif
endif
endif

.PHONY: all lint bench ci ci-lane-flow ci-lane-function ci-lane-wide ci-function ci-early ci-eco ci-revb ci-revc signoff revision-b-checks revision-c-checks \
  own-checks slvt-final eco-checks

all: layout

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_NAME) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/fakeram_256x64.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# What every landing must pass, in three lanes side by side that share no build folder: the 850 MHz
# flow and what reads its placement, the function checks with the benches of revisions B and C, and
# the wide derivative. The inputs that several lanes read are made first. Each sign-off run takes
# fewer threads than alone, which changes only its run time. Each step runs serially, since the
# layout flow's own make is not safe under -j.
CI_OUT ?= build/ci
ci_lane_flow := ci-place equivalence ci-early ci-eco check-floorplan-bad ci-grade
ci_lane_function := ci-function ci-revb ci-revc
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

# revision B's configuration, and its bench with the directed tests at the 48-bit boundary
ci-revb: revb-source
	signoff validate $(SIGNOFF_REVB_CONFIG)
	signoff run $(SIGNOFF_REVB_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_revb

# revision C's configuration, and its bench with the walk tests under traffic
ci-revc: revc-source
	signoff validate $(SIGNOFF_REVC_CONFIG)
	signoff run $(SIGNOFF_REVC_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_revc

# The whole sign-off of the six databases from a clean checkout: frozen, ECO, 900 MHz grade, revision
# B's tape-out database (run 37), revision C and the wide derivative. A make of its own runs the parts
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
build_parts := inputs place layout eco grade-layout revb-synth revb-eco spares revc-synth revc-eco wide-layout
signoff_databases := frozen eco 900mhz revb revc wide
check_parts := $(released_databases:%=released-def-%) released-defs-check-bad own-checks eco-checks grade-checks \
  wide-checks views revision-b-checks revision-c-checks
signoff_parts := $(build_parts) $(signoff_databases:%=signoff-%) $(check_parts)
signoff_goals := $(addprefix part-,$(filter-out views revision-b-checks revision-c-checks,$(signoff_parts))) \
  part-views-lane

.PHONY: $(addprefix part-,$(signoff_parts)) part-views-lane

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
part-revb-synth part-revc-synth: part-inputs
part-revb-eco: part-eco part-revb-synth
part-spares: part-revb-eco
part-revc-eco: part-spares part-revc-synth
part-wide-layout: part-revc-synth

# Sign-off runs. A whole run takes up to 30 GB at -j 8, so no more than SIGNOFF_SLOTS run at once, at
# SIGNOFF_SLOT_CORES each, which changes only the run time. A run that waits for a slot holds one of
# the SIGNOFF_JOBS.
signoff_config_frozen = $(SIGNOFF_CONFIG)
signoff_config_eco = $(SIGNOFF_ECO_CONFIG)
signoff_config_900mhz = $(GRADE_SIGNOFF_CONFIG)
signoff_config_revb = $(SIGNOFF_REVB_CONFIG)
signoff_config_revc = $(SIGNOFF_REVC_CONFIG)
signoff_config_wide = $(WIDE_SIGNOFF_CONFIG)

$(signoff_databases:%=part-signoff-%): part-signoff-%:
	@mkdir -p $(SIGNOFF_PARTS) && touch $(SIGNOFF_PARTS)/signoff-$*.started
	sh scripts/slot.sh $(SIGNOFF_PARTS)/slots $(SIGNOFF_SLOTS) signoff run $(signoff_config_$*) -j $(SIGNOFF_SLOT_CORES)
	@touch $(SIGNOFF_PARTS)/signoff-$*.pass

part-signoff-frozen: part-layout
part-signoff-eco: part-eco
part-signoff-900mhz: part-grade-layout
part-signoff-revb: part-spares
part-signoff-revc: part-revc-eco
part-signoff-wide: part-wide-layout

# each released DEF against its record, and the own checks of each database
$(check_parts:%=part-%): part-%:
	@mkdir -p $(SIGNOFF_PARTS) && touch $(SIGNOFF_PARTS)/$*.started
	$(MAKE) --no-print-directory -j1 -S $*
	@touch $(SIGNOFF_PARTS)/$*.pass

part-released-def-frozen part-released-defs-check-bad part-own-checks: part-layout
part-released-def-eco part-eco-checks: part-eco
part-released-def-900mhz: part-grade-layout
part-released-def-revb: part-spares
part-released-def-revc: part-revc-eco
part-own-checks: part-inputs
part-grade-checks: part-grade-layout part-eco
part-wide-checks: part-wide-layout

# The hand-offs and revision B's and C's checks write and read one another's views in build/views, so
# they run one after another, each whatever became of the one before.
part-views-lane: part-layout part-eco part-grade-layout part-spares part-revc-eco part-wide-layout
	-$(MAKE) --no-print-directory -j1 -S part-views
	-$(MAKE) --no-print-directory -j1 -S part-revision-b-checks
	-$(MAKE) --no-print-directory -j1 -S part-revision-c-checks

# revision B's own checks on its layout, the register comparison's failing inputs, the proofs of its
# reference and final netlists against its RTL, and its copy of the pipeline model
revision-b-checks:
	status=0; \
	for target in revb-checks revb-compare-bad revb-synth-equivalence revb-final-equivalence model-revb \
	  model-revb-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "revision B check $$target failed"; status=1; }; \
	done; \
	exit $$status

# revision C's own checks on its layout, the comparison's failing input, the proof of the patched
# netlist before routing, the pipeline model's copy and its failing copies, the random test for seeds 2
# to 100 (outside the sign-off's bench entries), the walk tests and random seeds required to fail on
# revision B, and the held-wiring check's failing input
revision-c-checks:
	status=0; \
	for target in revc-checks revc-compare-bad revc-patch-equivalence model-revc model-revc-bad revc-random \
	  revc-bench-on-revb-bad revc-random-on-revb-bad revc-stale-mutant-bad revc-route-held-bad; do \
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
