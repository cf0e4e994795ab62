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

SIGNOFF_CONFIG := signoff/boaster_atc.toml
SIGNOFF_ECO_CONFIG := signoff/boaster_atc_eco.toml
SIGNOFF_REVB_CONFIG := signoff/boaster_atc_revb.toml
SIGNOFF_REVC_CONFIG := signoff/boaster_atc_revc.toml
SIGNOFF_CORES ?= 8

.PHONY: all lint bench ci ci-function ci-early ci-eco ci-revb ci-revc signoff revision-b-checks revision-c-checks \
  own-checks slvt-final eco-checks

all: layout

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_NAME) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/fakeram_256x64.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# what every landing must pass
ci: ci-function ci-place equivalence ci-early ci-eco check-floorplan-bad ci-grade ci-revb ci-revc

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

# the whole sign-off of the five databases from a clean checkout, frozen, ECO, 900 MHz grade, revision
# B's tape-out database (run 36 with spares) and revision C, then the project's own checks on each
# layout; every part runs
signoff: layout eco grade-layout revb-eco spares revc-eco revb-source revc-source views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(SIGNOFF_REVB_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	signoff run $(SIGNOFF_REVC_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory revision-b-checks || status=1; \
	$(MAKE) --no-print-directory revision-c-checks || status=1; \
	exit $$status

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
