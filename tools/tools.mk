GATESYN ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

NUM_CORES ?= 8

# the tree builder trades skew for slack unless bounded; the slew aim is at the slow corner
CTS_TOOL_ARGS = -max_skew 20 -max_slew 50

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

DESIGN_NAME ?= boaster_atc
TRACKER_DEPTH ?=

# synthesis
SYNTH_VT ?= R L SL
SYNTH_OUT ?= build/synth
SYNTH_SDC ?= constraints/boaster_atc_func.sdc
SYNTH_RTL ?= rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_EFFORT ?= high
SYNTH_NETLIST := $(SYNTH_OUT)/$(DESIGN_NAME).v
# a speed grade on the updated kit bans more cells and raises the layer capacitance
SYNTH_DONT_USE ?= DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_SET_RC ?= $(PLATFORM_DIR)/setRC.tcl

vt_libs = $(foreach vt,$(SYNTH_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

macro_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

SYNTH_ENV = SYNTH_OUT=$(SYNTH_OUT) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN_NAME) \
  TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_CELL_LIBS="$(vt_libs)" \
  SYNTH_MACRO_LIBS="$(macro_libs)" \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SYNTH_LEFS="$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SET_RC=$(SYNTH_SET_RC) \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamped,$(SYNTH_OUT)/stamps/synth.sha256,$(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SET_RC) tools/synth.tcl)
	mkdir -p $(SYNTH_OUT)
	$(SYNTH_ENV) $(GATESYN) --run-record $(SYNTH_OUT)/run.json tools/synth.tcl \
	  > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_OUT)/synth.log || true

# equivalence of the placed netlist with the RTL; eqcheck refuses links, so it runs in the real folder
EQ_NETLIST ?= build/flow/results/asap7/$(DESIGN_NAME)/base/3_3_place_gp.v
EQ_OUT ?= build/equivalence
EQ_CLOCKS ?= clk apb_pclk

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_OUT)
	mkdir -p $(EQ_OUT)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(vt_libs) $(macro_libs),--lib $(lib)) --remove-port scan_out \
	  $(if $(TRACKER_DEPTH),-G TRACKER_DEPTH=$(TRACKER_DEPTH)) --threads $(NUM_CORES) \
	  --findings $(EQ_OUT)/in/reference.findings -o $(EQ_OUT)/in/reference.v \
	  $(SYNTH_RTL) \
	  > $(EQ_OUT)/reference.log 2>&1
	cp -r $(SYNTH_OUT)/stages $(EQ_OUT)/in/stages
	tclsh tools/eqcheck_job.tcl $(EQ_OUT) $(EQ_NETLIST) "$(EQ_CLOCKS)" $(vt_libs) $(macro_libs)
	cd $$(realpath $(EQ_OUT)) && $(EQCHECK) --config job.yaml
