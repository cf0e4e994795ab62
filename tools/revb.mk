# Revision B's changed registers: the equivalence checker pairs the registers of the frozen and the
# revision B netlist by name and lists every one whose data differs.
REVB_COMPARE = EQCHECK=$(EQCHECK) tclsh tools/revb_compare.tcl

# the synthesis log lines that the stage record quotes
revb_synth_lines = grep -E "FLOW-040|PROOF-001"
