# the cells of one cluster, by name and master, and the level each input is tied to
# Each input sits at the level that turns off the series stack of its gate. The mux is an AO22 whose
# second select comes from its own inverter, because the kit has no mux cell.
set spare_cells {
  sdfh_0 SDFHx1 sdfh_1 SDFHx1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1 tielo_0 TIELOx1
  ao21_0 AO21x1 oa21_0 OA21x2 mux_ao22 AO22x1 mux_inv INVx1 buf_0 BUFx4 tiehi_0 TIEHIx1
}
set spare_suffix _ASAP7_75t_R
set spare_ties {
  SDFHx1 {CLK low D low SE low SI low}
  NAND2x1 {A low B low}
  NOR2x1 {A high B high}
  INVx1 {A low}
  AO21x1 {A1 low A2 low B low}
  OA21x2 {A1 high A2 high B high}
  AO22x1 {A1 low A2 low B1 low B2 low}
  BUFx4 {A low}
}
proc is_spare {name} {
  string match spare_* $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# standard cells other than taps, fill and spares
proc logic_cells {} {
  lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [is_spare [$inst getName]]} continue
    set inst
  }
}

proc spare_instances {} {
  lmap inst [$::block getInsts] {
    if {![is_spare [$inst getName]]} continue
    set inst
  }
}

# clusters by name, from spare_cN_KIND
proc clusters {} {
  set found [dict create]
  foreach inst [spare_instances] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
      error "spare [$inst getName] names no cluster"
    }
    dict lappend found $cluster $inst
  }
  return $found
}

# centre of the box around a cluster's cells
proc cluster_centre {cells} {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]
}

# the position farthest from every point given, by its index, and its distance in microns
proc farthest_position {positions points} {
  set worst -1
  set worst_index -1
  set index 0
  foreach position $positions {
    lassign $position x y
    set nearest Inf
    foreach point $points {
      lassign $point px py
      set squared [expr {double($x - $px) ** 2 + double($y - $py) ** 2}]
      if {$squared < $nearest} {
        set nearest $squared
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_index $index
    }
    incr index
  }
  list $worst_index [expr {sqrt($worst) / $::dbu}]
}

# clusters as placed: count, share, masters, extent and reach
proc record_clusters {logic_count {reach_points {}}} {
  set widest 0
  set tallest 0
  set centres {}
  set found [clusters]
  dict for {cluster cells} $found {
    lassign [cluster_centre $cells] x y width height
    lappend centres [list $x $y]
    set widest [expr {max($widest, $width)}]
    set tallest [expr {max($tallest, $height)}]
  }
  set spares [spare_instances]
  set masters [dict create]
  foreach inst $spares {
    dict incr masters [[$inst getMaster] getName]
  }
  record [format "spare cells: %d in %d clusters, %.2f%% of %d logic cells" [llength $spares] [dict size $found] \
    [expr {100.0 * [llength $spares] / $logic_count}] $logic_count]
  record "spare cells by master: [lsort -stride 2 $masters]"
  record [format "largest cluster extent: %.2f um wide, %.2f um high" [expr {double($widest) / $::dbu}] \
    [expr {double($tallest) / $::dbu}]]
  set logic [logic_cells]
  lassign [farthest_position [lmap inst $logic {centre $inst}] $centres] index distance
  record [format "farthest logic cell from a cluster centre: %.2f um, %s" $distance [[lindex $logic $index] getName]]
  if {[llength $reach_points]} {
    lassign [farthest_position $reach_points $centres] index distance
    lassign [lindex $reach_points $index] x y
    record [format "farthest row point from a cluster centre: %.2f um, at %.2f %.2f" $distance \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
}
