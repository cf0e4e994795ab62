POPPY ?= poppy
FOUR_STATE_OUT ?= build/four_state
FOUR_STATE_RUNS ?= workload reset_clk reset_apb
FOUR_STATE_PERIOD ?= 1.176
FOUR_STATE_CASE ?= tests/cases/lost_reset_xlt_count.sed
FOUR_STATE_CASE_FILE ?= rtl/atc_lookup.sv
FOUR_STATE_SOURCES ?= $(design_files)
FOUR_STATE_NETLIST ?= $(flow_results)/6_final.v
FOUR_STATE_CELLS ?= $(SCAN_OUT)/cells.v
FOUR_STATE_NETLIST_CASE ?= tests/cases/lost_reset_xlt_count_netlist.tcl

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

POPPY_SIM = $(POPPY) sim --threads 1 --build-threads $(NUM_CORES) --timescale 1ns/1ps --top boaster_atc_tb --seed 1

.PHONY: four-state four-state-bad four-state-netlist-bad

# Registers start unknown, and the bench flags any unknown control output once rst_n has risen. A netlist
# runs with the cells read from Liberty (FOUR_STATE_SOURCES="NETLIST.v CELLS.v"), and the bench brings the
# clock gate and SRAM models. Those cells update their flops by nonblocking assignment, which keeps the
# zero-delay clock tree free of races.
four-state:
	mkdir -p $(FOUR_STATE_OUT)
	failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  $(POPPY_SIM) $(FOUR_STATE_SOURCES) $(bench_files) +test=$$run +period_ns=$(FOUR_STATE_PERIOD) > $(FOUR_STATE_OUT)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(FOUR_STATE_OUT)/$$run.log)" = "BENCH PASS" ] \
	      && ! grep -q "BENCH ERROR\|BENCH FAIL" $(FOUR_STATE_OUT)/$$run.log; then \
	    echo "four-state $$run: pass"; \
	  else \
	    echo "four-state $$run: FAIL (exit $$status)"; grep -m 5 "BENCH ERROR\|Error" $(FOUR_STATE_OUT)/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# the same workload on a copy of the RTL with one reset removed must fail on an unknown output
four-state-bad:
	rm -rf $(FOUR_STATE_OUT)/bad
	mkdir -p $(FOUR_STATE_OUT)/bad/rtl
	cp $(design_files) $(FOUR_STATE_OUT)/bad/rtl/
	sed -f $(FOUR_STATE_CASE) $(FOUR_STATE_CASE_FILE) > $(FOUR_STATE_OUT)/bad/rtl/$(notdir $(FOUR_STATE_CASE_FILE))
	! cmp -s $(FOUR_STATE_CASE_FILE) $(FOUR_STATE_OUT)/bad/rtl/$(notdir $(FOUR_STATE_CASE_FILE))
	$(POPPY_SIM) $(addprefix $(FOUR_STATE_OUT)/bad/rtl/,$(notdir $(design_files))) $(bench_files) +test=workload \
	  +period_ns=1.176 > $(FOUR_STATE_OUT)/bad/workload.log 2>&1; \
	  test $$? -ne 0 || ! grep -q "BENCH PASS" $(FOUR_STATE_OUT)/bad/workload.log
	grep -m 3 "unknown after reset" $(FOUR_STATE_OUT)/bad/workload.log

# the same reset removed in a copy of the netlist must fail the same way
four-state-netlist-bad:
	rm -rf $(FOUR_STATE_OUT)/netlist_bad
	mkdir -p $(FOUR_STATE_OUT)/netlist_bad
	$(MAKE) --no-print-directory $(FOUR_STATE_CELLS)
	tclsh $(FOUR_STATE_NETLIST_CASE) $(FOUR_STATE_NETLIST) $(FOUR_STATE_OUT)/netlist_bad/netlist.v
	sed -i -E 's/\bICGx[0-9]+_ASAP7_75t_(R|L|SL)\b/ICGx1_ASAP7_75t_R/g' $(FOUR_STATE_OUT)/netlist_bad/netlist.v
	$(POPPY_SIM) $(FOUR_STATE_OUT)/netlist_bad/netlist.v $(FOUR_STATE_CELLS) $(bench_files) +test=workload \
	  +period_ns=1.176 > $(FOUR_STATE_OUT)/netlist_bad/workload.log 2>&1; \
	  test $$? -ne 0 || ! grep -q "BENCH PASS" $(FOUR_STATE_OUT)/netlist_bad/workload.log
	grep -m 3 "unknown after reset: .* xlt x" $(FOUR_STATE_OUT)/netlist_bad/workload.log
	rm $(FOUR_STATE_OUT)/netlist_bad/netlist.v
