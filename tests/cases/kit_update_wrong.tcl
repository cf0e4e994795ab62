#!/usr/bin/env tclsh
# A copy of a kit update with four mistakes that a derivation can make: M3 left at the kit value in the
# layer rc, the M6 table over M5 scaled as if M6 were raised, the resistance column of one M2 table
# scaled with the capacitances, and INVx1 banned as one of the two smallest inverters because its area
# equals that of INVxp33 and INVxp67.
if {[llength $argv] != 2} {
  puts stderr "usage: kit_update_wrong.tcl KIT_UPDATE_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv source output
file mkdir $output

proc load {name} {
  set file [open $::source/$name]
  set text [read $file]
  close $file
  return $text
}

proc save {name text} {
  set file [open $::output/$name w]
  puts -nonewline $file $text
  close $file
}

proc scale_table {text header columns} {
  set lines [split $text \n]
  set index [lsearch -exact $lines $header]
  if {$index < 0} {
    puts stderr "no table $header"
    exit 1
  }
  for {set row [expr {$index + 2}]} {![string match "END DIST*" [lindex $lines $row]]} {incr row} {
    set fields [lindex $lines $row]
    foreach column $columns {
      lset fields $column [expr {[lindex $fields $column] * 1.10}]
    }
    lset lines $row [join $fields]
  }
  return [join $lines \n]
}

set text [load setRC.tcl]
if {![regsub -line {^(set_layer_rc -layer M3 .*-capacitance )\S+} $text {\11.53955E-01} text]} {
  puts stderr "no M3 line in setRC.tcl"
  exit 1
}
save setRC.tcl $text

set text [load rcx_patterns.rules]
set text [scale_table $text "Metal 6 OVER 5" {1 2}]
set text [scale_table $text "Metal 2 OVER 0" {3}]
save rcx_patterns.rules $text

save banned_cells.txt "[load banned_cells.txt]INVx1_ASAP7_75t_R\n"
puts "wrong kit update in $output"
