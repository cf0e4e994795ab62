include flow/flow.mk
-include tools/sim.mk
-include scripts/scan.mk
-include model/murphi/model.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/boaster_atc.toml
SIGNOFF_CORES ?= 8

.PHONY: all lint bench function ci ci-function ci-early ci-checks signoff

all: layout

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_NAME) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/fakeram_256x64.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# what every landing must pass
ci: ci-function ci-place eqcheck ci-early check-floorplan-bad kit-update-check kit-update-check-bad

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_function

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_3_place_gp.def -j $(SIGNOFF_CORES)

# the whole sign-off from a clean checkout, with the project's own checks
signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
