SCAN_NETLIST ?= $(flow_results)/6_final.v
SCAN_OUT ?= build/scan
SCAN_CUT_CHAIN ?= 3

scan_libs = $(foreach vt,R L SL, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

scan_bench = tests/scan/boaster_atc_scan_tb.sv

.PHONY: scan-trace-bad

# functional cells from Liberty for the four-state runs on a netlist
$(SCAN_OUT)/cells.v:
	mkdir -p $(SCAN_OUT)
	yosys -q -l $(SCAN_OUT)/cells.log \
	  -p "$(foreach lib,$(scan_libs),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_OUT)/chains.args: $(call stamped,$(SCAN_OUT)/stamps/chains.sha256,$(SCAN_NETLIST) scripts/scan_chains.tcl)
	mkdir -p $(SCAN_OUT)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_OUT)/chains > $(SCAN_OUT)/chains.log; \
	  status=$$?; cat $(SCAN_OUT)/chains.log; test $$status -eq 0

# one chain cut in a copy of the netlist, which the trace must refuse on that chain; scan-sim-bad
# then shifts through the same copy with the lengths traced on the intact netlist
scan-trace-bad: $(SCAN_OUT)/chains.args
	mkdir -p $(SCAN_OUT)/cut
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_NETLIST) $(SCAN_OUT)/chains.txt $(SCAN_CUT_CHAIN) $(SCAN_OUT)/cut/netlist.v
	tclsh scripts/scan_chains.tcl $(SCAN_OUT)/cut/netlist.v $(SCAN_OUT)/cut/chains > $(SCAN_OUT)/cut/chains.log; \
	  test $$? -ne 0
	grep "^FAIL chain $(SCAN_CUT_CHAIN) is cut" $(SCAN_OUT)/cut/chains.log
