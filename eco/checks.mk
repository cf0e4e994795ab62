ECO_RESULTS ?= build/eco/results
KIT_UPDATE ?= build/eco/kit
ECO_CHECKS ?= build/eco/checks
ECO_CHECK_THREADS ?= 2
ECO_FROZEN_DEF ?= $(flow_results)/6_final.def
ECO_FROZEN_NETLIST ?= $(flow_results)/6_final.v
ECO_DISTURB_STEP ?= 16

banned_cells := $(KIT_UPDATE)/banned_cells.txt

.PHONY: eco-banned eco-banned-bad eco-placement eco-placement-bad eco-own-checks

eco-banned: $(banned_cells) $(ECO_RESULTS)/eco_final.v
	tclsh eco/count_banned.tcl $(banned_cells) $(ECO_RESULTS)/eco_final.v

# the frozen netlist holds banned buffers, and an empty netlist cannot be counted
eco-banned-bad: $(banned_cells)
	mkdir -p $(ECO_CHECKS)/banned_bad
	tclsh eco/count_banned.tcl $(banned_cells) $(ECO_FROZEN_NETLIST) > $(ECO_CHECKS)/banned_bad/frozen.log 2>&1; \
	  test $$? -ne 0
	grep -E "^banned instances: [1-9]" $(ECO_CHECKS)/banned_bad/frozen.log
	: > $(ECO_CHECKS)/banned_bad/empty.v
	tclsh eco/count_banned.tcl $(banned_cells) $(ECO_CHECKS)/banned_bad/empty.v > $(ECO_CHECKS)/banned_bad/empty.log 2>&1; \
	  test $$? -ne 0
	grep "^no instances" $(ECO_CHECKS)/banned_bad/empty.log

eco-placement: $(banned_cells) $(ECO_FROZEN_DEF) $(ECO_RESULTS)/eco_final.def
	mkdir -p $(ECO_CHECKS)
	tclsh scripts/placement_kept.tcl $(banned_cells) $(ECO_FROZEN_DEF) $(ECO_RESULTS)/eco_final.def 0.95 \
	  "frozen layout (run 31)" "kit-update ECO (run 32)" > $(ECO_CHECKS)/placement.log; \
	  status=$$?; cat $(ECO_CHECKS)/placement.log; test $$status -eq 0

# a copy of the frozen layout with one logic cell in 16 moved or renamed keeps 93.75% in place
eco-placement-bad: $(banned_cells) $(ECO_FROZEN_DEF)
	mkdir -p $(ECO_CHECKS)/placement_bad
	tclsh tests/cases/placement_disturbed.tcl $(banned_cells) $(ECO_FROZEN_DEF) $(ECO_DISTURB_STEP) \
	  $(ECO_CHECKS)/placement_bad/disturbed.def
	tclsh scripts/placement_kept.tcl $(banned_cells) $(ECO_FROZEN_DEF) $(ECO_CHECKS)/placement_bad/disturbed.def \
	  > $(ECO_CHECKS)/placement_bad/placement.log; \
	  test $$? -ne 0
	cat $(ECO_CHECKS)/placement_bad/placement.log
	grep -q "^FAIL placement kept for .* below 95%" $(ECO_CHECKS)/placement_bad/placement.log
	rm $(ECO_CHECKS)/placement_bad/disturbed.def

# The frozen design's own checks on the eco layout, each in its own folder. The floorplan check bounds
# the utilization of the placed layout, so it reads a copy of the eco layout without fill and decaps.
# The four-state runs take the eco netlist with the cells that the scan run reads from Liberty. The
# bench models the clock gate as ICGx1 only, while the layout sizes each gate for its load, so the run
# reads a copy of the netlist with every gate named ICGx1; the drives share one function. The
# floorplan check covers the pin sides and routing layers too.
eco-own-checks: $(ECO_RESULTS)/eco_final.v $(ECO_RESULTS)/eco_final.def
	mkdir -p $(ECO_CHECKS)/floorplan
	status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/eco_final.v SCAN_OUT=$(ECO_CHECKS)/scan \
	  NUM_CORES=$(ECO_CHECK_THREADS) || { echo "eco own check scan-sim failed"; status=1; }; \
	sed -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(ECO_RESULTS)/eco_final.v \
	  > $(ECO_CHECKS)/four_state_netlist.v; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(ECO_CHECKS)/four_state NUM_CORES=$(ECO_CHECK_THREADS) \
	  FOUR_STATE_SOURCES="$(ECO_CHECKS)/four_state_netlist.v $(ECO_CHECKS)/scan/cells.v" \
	  || { echo "eco own check four-state failed"; status=1; }; \
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	                 else if (inside && $$1 == "-" && $$3 ~ /^(FILLER|DECAP)/) fill++; next } \
	     /^COMPONENTS / { inside = 1; print "COMPONENTS " $$2 - fill " ;"; next } \
	     /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" && $$3 ~ /^(FILLER|DECAP)/ { next } \
	     { print }' $(ECO_RESULTS)/eco_final.def $(ECO_RESULTS)/eco_final.def > $(ECO_CHECKS)/floorplan/unfilled.def \
	  && $(FLOW_ENV) LAYOUT_DEF=$(ECO_CHECKS)/floorplan/unfilled.def openroad -exit -no_init -threads 1 \
	       scripts/check_floorplan.tcl > $(ECO_CHECKS)/floorplan/check_floorplan.log 2>&1; \
	  floorplan=$$?; grep -E "^FAIL|floorplan" $(ECO_CHECKS)/floorplan/check_floorplan.log | grep -v "^\[INFO"; \
	  test $$floorplan -eq 0 || { echo "eco own check check-floorplan failed"; status=1; }; \
	tclsh scripts/slvt_share.tcl $(ECO_RESULTS)/eco_final.def || { echo "eco own check slvt-final failed"; status=1; }; \
	exit $$status
