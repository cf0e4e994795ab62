set spares_db $::env(SPARES_DB)
file mkdir $spares_db
set stage_started [clock seconds]
source eco/setup.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc record_run_time {} {
  record "run time: [expr {[clock seconds] - $::stage_started}] s"
}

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

proc read_list {path} {
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# standard cells other than taps, fill and spares
proc logic_cells {} {
  lmap inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_filler [$master getName]] || [string match TAPCELL* [$master getName]]
        || [is_spare [$inst getName]]} continue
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

# the logic cell farthest from every point given, and its distance in microns
proc farthest_cell {points} {
  set worst -1
  set worst_cell ""
  foreach inst [logic_cells] {
    lassign [centre $inst] x y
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
      set worst_cell $inst
    }
  }
  list $worst_cell [expr {sqrt($worst) / $::dbu}]
}
