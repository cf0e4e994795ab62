# place_macro puts the pins on track, which can push a bank past the core edge by part of a pitch
proc place_bank {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  while {[[$inst getBBox] yMin] < [$core yMin]} {
    set y [expr {$y + 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# banks by way, and the park buffer, from the instance names
proc find_banks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set ::park $inst
    } elseif {[regexp {(?:u_(tag|data)([0-3])|\\?\[([0-3])\\?\][./]u_(tag|data))[./]u_macro$} [$inst getName] -> kind way way_index kind_index]} {
      set ::bank([string cat $kind $kind_index],[string cat $way $way_index]) $inst
    }
  }
}
