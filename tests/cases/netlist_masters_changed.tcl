#!/usr/bin/env tclsh
# A copy of a netlist in which the first instance of each master FROM is made TO, for the banned-cell
# count to refuse.
if {[llength $argv] < 3} {
  puts stderr "usage: netlist_masters_changed.tcl NETLIST.v OUTPUT.v FROM:TO..."
  exit 2
}
set changes [lassign $argv netlist output]

set file [open $netlist]
set lines [split [read $file] \n]
close $file

foreach change $changes {
  lassign [split $change :] from to
  set row [lsearch -regexp $lines "^\\s*$from\\s+\\S+\\s*\\("]
  if {$row < 0} {
    puts stderr "no instance of $from in $netlist"
    exit 1
  }
  set line [lindex $lines $row]
  regexp {^\s*\S+\s+(\S+)} $line -> instance
  regsub "^(\\s*)$from\\M" $line "\\1$to" line
  lset lines $row $line
  puts "$instance made $to from $from"
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
