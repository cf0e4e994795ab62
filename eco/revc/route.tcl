set stage 2_route
source eco/revc/route_setup.tcl

read_libraries
read_def $route_work/scratch.def
set block [ord::get_db_block]
record "$stage: scratch.def"

# Beside the changed nets only the clock roots stay regular, because the router keeps the spacing of a
# non-default rule only on regular nets. They keep their wiring, which the merge checks.
set changed [read_names $::env(REVC_ROUTE_NETS)]
set to_route [dict create]
foreach name $changed {
  dict set to_route $name 1
}
set roots {}
set special 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } elseif {![dict exists $to_route [$net getName]]} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      error "held net [$net getName] is regular in the scratch design"
    }
    lappend roots [$net getName]
  }
}
record "scratch design: [llength $changed] nets to route, $special special nets and [llength $roots] regular\
  clock roots held"

# the flow's layers and adjustments; the rest of its route preparation times the design, which this
# session does not
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Every held wire counts against capacity, so the routes of a few nets can only overflow where the
# held wiring is dense. The detailed router finds its way through such gcells.
global_route -allow_congestion
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
record "changed nets without guides: [llength $unguided]"
if {[llength $unguided]} {
  error "the global route left changed nets without guides: [lrange $unguided 0 9]"
}

# With REVC_ROUTE_KEEP a changed net keeps its old wiring, once it has guides, unless the net lost a
# pin that the wiring still reaches. The router then adds the branches to new pins, and a clock net that
# gains a sink keeps its tree.
if {$::env(REVC_ROUTE_KEEP)} {
  set kept [encode_routing $route_work/old_routing.txt]
  set stripped {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [llength [foreign_pins $net]]} {
      odb::dbWire_destroy [$net getWire]
      lappend stripped $name
    }
  }
  record "changed nets that keep their old wiring: [expr {$kept - [llength $stripped]}] of $kept, stripped\
    for a lost pin: $stripped"
}

set report $route_out/reports/2_route_drc.txt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $text]
record "router violations: $violations"
if {$violations || [string trim $text] ne ""} {
  set held {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {![dict exists $to_route $name]} {
      lappend held $name
    }
  }
  record "held nets in the way: [lsort -unique $held]"
  error "detailed route left violations, see $report; a held net in the way can be listed as changed"
}

set open {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
record "changed nets without wires: [llength $open]"
if {[llength $open]} {
  error "the detailed route left changed nets open: [lrange $open 0 9]"
}

set channel [open $route_work/held_shapes.txt w]
puts $channel [join [held_shapes $to_route] \n]
close $channel

write_def $route_work/scratch_routed.def
record_run_time
