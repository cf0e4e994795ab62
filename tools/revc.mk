# Revision C's changed points: the equivalence checker pairs the registers of revision B's and revision
# C's synthesized netlists by name and lists every register and macro input whose function differs.
REVC_COMPARE = EQCHECK=$(EQCHECK) tclsh tools/revc_compare.tcl
