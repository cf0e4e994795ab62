scan_kit_dir = $(PLATFORM_DIR)/verilog/stdcell
scan_kit_models = $(addprefix $(scan_kit_dir)/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
scan_models = $(scan_kit_models) $(SCAN_OUT)/kit_L.v $(SCAN_OUT)/kit_SL.v \
  model/fakeram_256x64.sv model/fakeram_256x128.sv

SCAN_POPPY = $(POPPY) sim --threads 1 --build-threads $(NUM_CORES) -nospecify --timescale 1ns/1ps \
  --top boaster_atc_scan_tb --seed 1

.PHONY: scan-sim scan-sim-bad

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells have the same
# function and pins, so copies with the suffix renamed stand in for them. The primitives are then
# defined more than once, as they already are across the kit's own files.
$(SCAN_OUT)/kit_%.v: $(scan_kit_models)
	mkdir -p $(SCAN_OUT)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(scan_kit_models) > $@.tmp
	mv $@.tmp $@

# Every chain shifts a random pattern, from unknown flops and clock gate latches. The Liberty cells are
# not read here, but the four-state check of the ECO netlist takes them from the scan folder.
scan-sim: $(SCAN_OUT)/chains.args $(scan_models) $(scan_bench) $(SCAN_NETLIST) $(SCAN_OUT)/cells.v
	$(SCAN_POPPY) $(scan_models) $(SCAN_NETLIST) $(scan_bench) $$(cat $(SCAN_OUT)/chains.args) \
	  > $(SCAN_OUT)/scan_sim.log 2>&1; \
	  status=$$?; head -40 $(SCAN_OUT)/scan_sim.log; test $$status -eq 0
	grep -q "^SCAN PASS" $(SCAN_OUT)/scan_sim.log

# the cut chain must fail in simulation, and on that chain alone
scan-sim-bad: scan-trace-bad $(scan_models) $(scan_bench)
	$(SCAN_POPPY) $(scan_models) $(SCAN_OUT)/cut/netlist.v $(scan_bench) $$(cat $(SCAN_OUT)/chains.args) \
	  > $(SCAN_OUT)/cut/scan_sim.log 2>&1; \
	  test $$? -ne 0
	head -40 $(SCAN_OUT)/cut/scan_sim.log
	grep -q "^SCAN FAIL on 1 of 8 chains" $(SCAN_OUT)/cut/scan_sim.log
	grep -q "^chain $(SCAN_CUT_CHAIN): the bit shifted in" $(SCAN_OUT)/cut/scan_sim.log
