#!/usr/bin/env tclsh
if {[llength $argv] != 1} {
  puts stderr "usage: check_kit_update.tcl KIT_UPDATE_DIR"
  exit 2
}
set folder [lindex $argv 0]
set factor 1.10
set passed 0
set failed 0

proc result {ok message} {
  if {$ok} {
    puts "ok $message"
    incr ::passed
  } else {
    puts "FAIL $message"
    incr ::failed
  }
}

proc near {value expected} {
  expr {abs($value - $expected) <= 1e-6 * abs($expected)}
}

proc lines_of {name} {
  set path $::folder/$name
  if {![file readable $path]} {
    result 0 "$name is missing"
    return {}
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# layer rc, kit values typed in from setRC.tcl of the ASAP7 platform
set setrc [lines_of setRC.tcl]
proc layer_value {layer option} {
  foreach line $::setrc {
    if {[regexp "^set_layer_rc -layer $layer .*$option (\\S+)" $line -> value]} {
      return $value
    }
  }
  return NaN
}
proc wire_value {class option} {
  foreach line $::setrc {
    if {[regexp "^set_wire_rc $class .*$option (\\S+)" $line -> value]} {
      return $value
    }
  }
  return NaN
}
foreach {layer kit scale} {M1 1e-10 1 M2 1.84542E-01 1.10 M3 1.53955E-01 1.10 M4 1.89434E-01 1.10
    M5 1.71593E-01 1.10 M6 1.76146E-01 1 M7 1.47030E-01 1} {
  set value [layer_value $layer -capacitance]
  set expected [format %.7g [expr {$kit * $scale}]]
  result [near $value $expected] "setRC.tcl $layer capacitance $value expected $expected"
}
set value [layer_value M3 -resistance]
result [near $value 3.63251E-02] "setRC.tcl M3 resistance $value expected 3.63251E-02"
foreach {class kit} {-signal 1.73323E-01 -clock 1.44549E-01} {
  set value [wire_value $class -capacitance]
  set expected [format %.7g [expr {$kit * $factor}]]
  result [near $value $expected] "setRC.tcl set_wire_rc $class capacitance $value expected $expected"
}
set value [wire_value -signal -resistance]
result [near $value 3.23151E-02] "setRC.tcl set_wire_rc -signal resistance $value expected 3.23151E-02"

# extraction rules, rows typed in from rcx_patterns.rules of the ASAP7 platform
set rules [lines_of rcx_patterns.rules]
result [expr {[llength $rules] == 4367}] "rcx line count [llength $rules] expected 4367"
proc rule_row {header spacing} {
  set index [lsearch -exact $::rules $header]
  if {$index < 0} {
    return {}
  }
  foreach line [lrange $::rules [expr {$index + 2}] end] {
    if {[string match "END DIST*" $line]} {
      break
    }
    if {[lindex $line 0] == $spacing} {
      return $line
    }
  }
  return {}
}
foreach {header row scale} {
  "Metal 2 OVER 0" {0.018 9.61991e-05 8.84607e-06 0.0148563} 1.10
  "Metal 2 DIAGUNDER 3" {0 0 2.9e-05 0.0148563} 1.10
  "Metal 2 OVER 1 UNDER 3" {0.018 8.125e-05 3.31978e-05 0.0148563} 1.10
  "Metal 3 UNDER 4" {0.018 9.21341e-05 1.73853e-05 0.0156435} 1.10
  "Metal 4 OVER 3 UNDER 5" {0.024 9.29375e-05 3.84176e-05 0.00901823} 1.10
  "Metal 5 UNDER 6" {0.024 0.000107858 2.29687e-05 0.0094967} 1.10
  "Metal 3 RESOVER 0" {0 0 0 0.031287} 1
  "Metal 1 UNDER 2" {0.018 8.791e-05 3.2986e-05 0.0156435} 1
  "Metal 6 OVER 5" {0.024 0.000130228 2.95272e-05 0.00593974} 1
  "Metal 7 OVER 2" {0.024 0.000140014 1.01993e-05 0.00625473} 1
} {
  lassign $row spacing coupling fringe resistance
  set derived [rule_row $header $spacing]
  if {[llength $derived] != 4} {
    result 0 "rcx $header row $spacing is missing"
    continue
  }
  foreach column {coupling fringe resistance} kit [list $coupling $fringe $resistance] \
      value [lrange $derived 1 3] column_scale [list $scale $scale 1] {
    set expected [format %.7g [expr {$kit * $column_scale}]]
    result [near $value $expected] "rcx $header row $spacing $column $value expected $expected"
  }
}

# banned cells
set banned [lines_of banned_cells.txt]
result [expr {[llength $banned] == 105}] "banned cell count [llength $banned] expected 105"
foreach cell {AOI21xp33_ASAP7_75t_R AOI211xp5_ASAP7_75t_L AOI333xp33_ASAP7_75t_SL OAI21xp33_ASAP7_75t_R
    OAI222xp33_ASAP7_75t_SL INVxp33_ASAP7_75t_R INVxp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL} {
  result [expr {$cell in $banned}] "banned $cell expected banned"
}
foreach cell {AOI21xp5_ASAP7_75t_R AOI21x1_ASAP7_75t_L OAI31xp67_ASAP7_75t_SL INVx1_ASAP7_75t_R
    CKINVDCx5p33_ASAP7_75t_R BUFx3_ASAP7_75t_R NAND2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_L
    A2O1A1Ixp33_ASAP7_75t_R O2A1O1Ixp33_ASAP7_75t_SL MAJIxp5_ASAP7_75t_R AO21x1_ASAP7_75t_R} {
  result [expr {$cell ni $banned}] "banned $cell expected allowed"
}

puts "kit-update: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
