SCAN_NETLIST ?= $(flow_results)/6_final.v
SCAN_OUT ?= build/scan
SCAN_CUT_CHAIN ?= 3

scan_libs = $(foreach vt,R L SL, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

# the Liberty reader makes no model of the kit's clock gates, so the project's own stands in
scan_models = $(SCAN_OUT)/cells.v model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x64.sv model/fakeram_256x128.sv
scan_bench = tests/scan/boaster_atc_scan_tb.sv

SCAN_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module boaster_atc_scan_tb -j $(NUM_CORES) -CFLAGS -O1

.PHONY: scan-sim scan-sim-bad

$(SCAN_OUT)/cells.v:
	mkdir -p $(SCAN_OUT)
	yosys -q -l $(SCAN_OUT)/cells.log \
	  -p "$(foreach lib,$(scan_libs),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_OUT)/chains.args: $(SCAN_NETLIST) scripts/scan_chains.tcl
	mkdir -p $(SCAN_OUT)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_OUT)/chains > $(SCAN_OUT)/chains.log; \
	  status=$$?; cat $(SCAN_OUT)/chains.log; test $$status -eq 0

$(SCAN_OUT)/obj/scan_tb: $(SCAN_NETLIST) $(scan_models) $(scan_bench)
	rm -rf $(SCAN_OUT)/obj
	$(SCAN_VERILATOR) --Mdir $(SCAN_OUT)/obj -o scan_tb $(scan_models) $(SCAN_NETLIST) $(scan_bench) \
	  > $(SCAN_OUT)/build.log 2>&1 || (grep -A3 "%Error" $(SCAN_OUT)/build.log | head -40; exit 1)

# every chain shifts a random pattern from a random start state
scan-sim: $(SCAN_OUT)/obj/scan_tb $(SCAN_OUT)/chains.args
	$(SCAN_OUT)/obj/scan_tb $$(cat $(SCAN_OUT)/chains.args) +verilator+rand+reset+2 > $(SCAN_OUT)/scan_sim.log 2>&1; \
	  status=$$?; grep -v "^- " $(SCAN_OUT)/scan_sim.log; test $$status -eq 0
	grep -q "^SCAN PASS" $(SCAN_OUT)/scan_sim.log

# one chain cut in a copy of the netlist: the trace must refuse it, and the lengths traced on the
# intact netlist must fail in simulation on that chain alone
scan-sim-bad: $(SCAN_OUT)/chains.args $(scan_models) $(scan_bench)
	mkdir -p $(SCAN_OUT)/cut
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_NETLIST) $(SCAN_OUT)/chains.txt $(SCAN_CUT_CHAIN) $(SCAN_OUT)/cut/netlist.v
	tclsh scripts/scan_chains.tcl $(SCAN_OUT)/cut/netlist.v $(SCAN_OUT)/cut/chains > $(SCAN_OUT)/cut/chains.log; \
	  test $$? -ne 0
	grep "^FAIL chain $(SCAN_CUT_CHAIN) is cut" $(SCAN_OUT)/cut/chains.log
	rm -rf $(SCAN_OUT)/cut/obj
	$(SCAN_VERILATOR) --Mdir $(SCAN_OUT)/cut/obj -o scan_tb $(scan_models) $(SCAN_OUT)/cut/netlist.v $(scan_bench) \
	  > $(SCAN_OUT)/cut/build.log 2>&1 || (grep -A3 "%Error" $(SCAN_OUT)/cut/build.log | head -40; exit 1)
	$(SCAN_OUT)/cut/obj/scan_tb $$(cat $(SCAN_OUT)/chains.args) +verilator+rand+reset+2 > $(SCAN_OUT)/cut/scan_sim.log 2>&1; \
	  test $$? -ne 0
	grep -v "^- " $(SCAN_OUT)/cut/scan_sim.log
	grep -q "^SCAN FAIL on 1 of 8 chains" $(SCAN_OUT)/cut/scan_sim.log
	grep -q "^chain $(SCAN_CUT_CHAIN): the bit shifted in" $(SCAN_OUT)/cut/scan_sim.log
