include flow/flow.mk
-include tools/sim.mk
-include scripts/scan.mk
-include model/murphi/model.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/boaster_atc.toml
SIGNOFF_CORES ?= 8

.PHONY: all lint bench ci ci-function ci-early signoff own-checks slvt-final views

all: layout

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_NAME) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/fakeram_256x64.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# what every landing must pass
ci: ci-function ci-place equivalence ci-early check-floorplan-bad kit-update-check kit-update-check-bad

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_function

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(flow_results)/3_3_place_gp.def -j $(SIGNOFF_CORES)

# the whole sign-off from a clean checkout, then the project's own checks; every part runs
signoff: layout views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# targets of the specification that the sign-off command does not measure
own-checks:
	status=0; \
	for target in scan-sim four-state check-floorplan slvt-final model; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

slvt-final:
	tclsh scripts/slvt_share.tcl $(flow_results)/6_final.def

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
VIEWS_DIR := build/views
views: layout
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast typical; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(flow_results)/6_final.def VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_CORNER=$$corner openroad -exit -no_init flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(flow_results)/6_final.gds $(VIEWS_DIR)/boaster_atc.gds
