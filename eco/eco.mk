FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ECO_OUT ?= build/eco
KIT_UPDATE ?= $(ECO_OUT)/kit
ECO_THREADS ?= 2
ECO_NETLIST ?= build/flow/results/asap7/boaster_atc/base/6_final.v
ECO_SDC ?= constraints/boaster_atc_func.sdc

.PHONY: kit-update kit-update-check kit-update-check-bad banned-count eco-measure

kit-update: $(KIT_UPDATE)/banned_cells.txt

$(KIT_UPDATE)/banned_cells.txt: eco/derive_kit_update.tcl
	tclsh eco/derive_kit_update.tcl $(PLATFORM_DIR) $(KIT_UPDATE)

kit-update-check: $(KIT_UPDATE)/banned_cells.txt
	tclsh tests/eco/check_kit_update.tcl $(KIT_UPDATE)

# a derivation with typical mistakes must fail the check on each of them
kit-update-check-bad: $(KIT_UPDATE)/banned_cells.txt
	tclsh tests/cases/kit_update_wrong.tcl $(KIT_UPDATE) $(ECO_OUT)/kit_wrong
	tclsh tests/eco/check_kit_update.tcl $(ECO_OUT)/kit_wrong > $(ECO_OUT)/kit_wrong.log; \
	  status=$$?; grep "^FAIL" $(ECO_OUT)/kit_wrong.log; test $$status -ne 0
	grep -q "^FAIL setRC.tcl M3 capacitance" $(ECO_OUT)/kit_wrong.log
	grep -q "^FAIL rcx Metal 6 OVER 5" $(ECO_OUT)/kit_wrong.log
	grep -q "^FAIL rcx Metal 2 OVER 0 .* resistance" $(ECO_OUT)/kit_wrong.log
	grep -q "^FAIL banned INVx1_ASAP7_75t_R" $(ECO_OUT)/kit_wrong.log

banned-count: $(KIT_UPDATE)/banned_cells.txt
	tclsh eco/count_banned.tcl $(KIT_UPDATE)/banned_cells.txt $(ECO_NETLIST)

# slack of a layout under the kit and the raised rc, for example DEF=build/flow/results/.../6_final.def
eco-measure: $(KIT_UPDATE)/banned_cells.txt
	test -f "$(DEF)" || (echo "eco-measure: DEF=$(DEF) is not a file"; exit 1)
	LAYOUT_DEF=$(abspath $(DEF)) PLATFORM_DIR=$(PLATFORM_DIR) KIT_UPDATE=$(abspath $(KIT_UPDATE)) \
	  SDC_FILE=$(ECO_SDC) ECO_MEASURE_DIR=$(abspath $(ECO_OUT))/measure ECO_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init eco/measure_slack.tcl \
	  > $(ECO_OUT)/measure.log 2>&1 || (tail -20 $(ECO_OUT)/measure.log; exit 1)
	cat $(ECO_OUT)/measure/slack.rpt
