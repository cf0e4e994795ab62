set route_out $::env(REVC_ROUTE_OUT)
set route_work $route_out/work
file mkdir $route_work $route_out/reports
set_thread_count $::env(REVC_ROUTE_THREADS)
set stage_started [clock seconds]

proc record {text} {
  puts $text
  set channel [open $::route_out/reports/$::stage.rpt a]
  puts $channel $text
  close $channel
}
file delete $route_out/reports/$stage.rpt

proc record_run_time {} {
  record "run time: [expr {[clock seconds] - $::stage_started}] s"
}

proc read_libraries {} {
  foreach lef $::env(REVC_ROUTE_LEFS) {
    read_lef $lef
  }
}

# Names are read as plain strings, since escaped brackets would not survive a Tcl list.
proc read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# One line for every wire, via and patch of the held nets, whether they are regular or special, so
# that the scratch design and the patched design can be compared shape by shape.
proc held_shapes {skip} {
  set lines {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $skip $name]} {
      continue
    }
    if {[$net isSpecial]} {
      foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
            lappend lines "$name via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          } else {
            lappend lines "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
        lappend lines "$name via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      } else {
        lappend lines "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $lines]
}

# Wires from the lines that the DEF converter writes (net, path, point, via and rect); returns the count
# of nets.
proc encode_routing {path} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set net NULL
  set count 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set net [$::block findNet [string range $line 4 end]]
        $encoder begin [odb::dbWire_create $net]
        incr count
      }
      path {
        lassign $words - layer_name kind rule
        set layer [$tech findLayer $layer_name]
        if {$rule eq "-"} {
          $encoder newPath $layer $kind
        } else {
          $encoder newPath $layer $kind [[$::block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      point {
        # with an extension the call needs the fourth argument, or the extension is taken as a property
        if {[llength $words] == 4} {
          $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3] 0
        } else {
          $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$::block findVia [lindex $words 1]]
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 4]
      }
      default {
        error "cannot read routing line: $line"
      }
    }
  }
  close $channel
  if {$net ne "NULL"} {
    $encoder end
  }
  return $count
}

# the metal of a net's wire, one box a line, with the boxes of one via in one group
proc wire_boxes {net first_group} {
  set boxes {}
  set group $first_group
  set shape [odb::dbShape]
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    incr group
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $group]
      continue
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $group]
    }
  }
  return $boxes
}

# pins of other nets that a net's wire touches, as a net that lost them keeps touching them
proc foreign_pins {net} {
  set boxes [wire_boxes $net 0]
  if {![llength $boxes]} {
    return {}
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set found {}
  foreach inst [$::block getInsts] {
    set bounds [$inst getBBox]
    if {[$bounds xMin] > $x_max || [$bounds xMax] < $x_min || [$bounds yMin] > $y_max || [$bounds yMax] < $y_min} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          set layer [[$shape getTechLayer] getName]
          foreach box $boxes {
            lassign $box box_layer x1 y1 x2 y2
            if {$box_layer eq $layer && $x1 <= [$rect xMax] && [$rect xMin] <= $x2 && $y1 <= [$rect yMax]
                && [$rect yMin] <= $y2} {
              lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
      }
    }
  }
  lsort -unique $found
}
