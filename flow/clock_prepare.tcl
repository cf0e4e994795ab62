# The tree builder would give the banks a macro tree of their own, clocked well ahead of the registers
# that read them. Their clock pins leave the net here and join the register tree once it stands.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::bank_clock_pins] bank clock pins held back"

# clock wires go on M5 and above, far below the platform's mean resistance
set_wire_rc -clock -layer M5

# spare cells, where the configuration names their script
# The script runs at global level because the planning code that it shares with the ECO keeps its
# state in global variables.
if {[info exists ::env(SPARES_TCL)] && $::env(SPARES_TCL) ne ""} {
  uplevel #0 [list source $::env(SPARES_TCL)]
}
