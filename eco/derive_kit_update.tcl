#!/usr/bin/env tclsh
if {[llength $argv] != 2} {
  puts stderr "usage: derive_kit_update.tcl PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv platform output
file mkdir $output

set factor 1.10
set first_layer 2
set last_layer 5

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc raised {layer} {
  expr {$layer >= $::first_layer && $layer <= $::last_layer}
}

set log {}

# layer rc
# The averaged wire rc stands for unrouted wiring spread over several layers. It takes the full factor,
# which bounds it from above, because only M2 to M5 rise and no mix of layers can raise the mean by more.
set lines {}
set layer_edits 0
set wire_edits 0
foreach line [split [read_text $platform/setRC.tcl] \n] {
  if {[regexp {^(\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$} $line -> head layer value tail]} {
    if {[raised $layer]} {
      set line [format "%s%.6E%s" $head [expr {$value * $factor}] $tail]
      incr layer_edits
    }
  } elseif {[regexp {^(\s*set_wire_rc\s.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
    set line [format "%s%.6E%s" $head [expr {$value * $factor}] $tail]
    incr wire_edits
  }
  lappend lines $line
}
if {$layer_edits != $last_layer - $first_layer + 1 || $wire_edits != 2} {
  puts stderr "setRC.tcl: found $layer_edits layer capacitances of M$first_layer to M$last_layer and\
    $wire_edits averaged wire lines, expected [expr {$last_layer - $first_layer + 1}] and 2"
  exit 1
}
write_text $output/setRC.tcl [join $lines \n]
lappend log "setRC.tcl: capacitance x$factor on M$first_layer to M$last_layer and on both set_wire_rc lines"

# extraction rules
# Every table is headed by the layer of the wire it describes (Metal N OVER, UNDER, OVER m UNDER n,
# DIAGUNDER, RESOVER). Rows of a capacitance table are spacing, coupling, fringe and resistance, so
# columns two and three are scaled. RESOVER rows hold two spacings and a resistance and stay.
set lines {}
set layer 0
set kind {}
set in_table 0
array set scaled {}
foreach line [split [read_text $platform/rcx_patterns.rules] \n] {
  if {[regexp {^Metal (\d+) (\S+)} $line -> layer kind]} {
    set in_table 0
  } elseif {[string match "DIST count*" $line]} {
    set in_table 1
  } elseif {[string match "END DIST*" $line]} {
    set in_table 0
  } elseif {$in_table} {
    if {[llength $line] != 4} {
      puts stderr "rcx_patterns.rules: row of Metal $layer $kind has [llength $line] fields: $line"
      exit 1
    }
    if {[raised $layer] && $kind ne "RESOVER"} {
      lassign $line spacing coupling fringe resistance
      set line [format "%s %.7g %.7g %s" $spacing [expr {$coupling * $factor}] \
        [expr {$fringe * $factor}] $resistance]
      incr scaled($layer)
    }
  }
  lappend lines $line
}
for {set layer $first_layer} {$layer <= $last_layer} {incr layer} {
  if {![info exists scaled($layer)]} {
    puts stderr "rcx_patterns.rules: no capacitance table of Metal $layer"
    exit 1
  }
  lappend log "rcx_patterns.rules: $scaled($layer) rows of Metal $layer with coupling and fringe x$factor"
}
write_text $output/rcx_patterns.rules [join $lines \n]

# cell classes
# A function is read as the Liberty writes it, a sum of products. An OAI is a negated sum of disjoint
# products, an AOI a negated product of disjoint sums, which the Liberty spells out as every product
# that takes one input from each sum. NAND, NOR and gates of three levels fall outside both.
proc literals {function} {
  set terms {}
  foreach term [split [string map {" " ""} $function] +] {
    if {![regexp {^\(?([!A-Za-z0-9_*]+)\)?$} $term -> product]} {
      return {}
    }
    lappend terms [split $product *]
  }
  return $terms
}

proc classify {function} {
  if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s*$} $function]} {
    return buffer
  }
  if {[regexp {^\s*![A-Za-z][A-Za-z0-9_]*\s*$} $function]} {
    return inverter
  }
  set terms [literals $function]
  if {![llength $terms]} {
    return {}
  }
  set inputs {}
  set products {}
  foreach term $terms {
    set product {}
    foreach literal $term {
      if {![regexp {^!([A-Za-z][A-Za-z0-9_]*)$} $literal -> input]} {
        return {}
      }
      lappend product $input
    }
    lappend products [lsort $product]
    lappend inputs {*}$product
  }
  set widest [tcl::mathfunc::max {*}[lmap product $products {llength $product}]]

  # negated sum of disjoint products
  if {[llength $inputs] == [llength [lsort -unique $inputs]]} {
    if {[llength $products] > 1 && $widest > 1} {
      return OAI
    }
    return {}
  }

  # negated product of disjoint sums: inputs that never meet in a product form one sum
  set groups {}
  foreach input [lsort -unique $inputs] {
    set placed 0
    for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
      set member [lindex $groups $index 0]
      set meet 0
      foreach product $products {
        if {$input in $product && $member in $product} {
          set meet 1
        }
      }
      if {!$meet} {
        lset groups $index end+1 $input
        set placed 1
      }
    }
    if {!$placed} {
      lappend groups [list $input]
    }
  }
  set combinations 1
  foreach group $groups {
    set combinations [expr {$combinations * [llength $group]}]
  }
  foreach product $products {
    foreach group $groups {
      set hits 0
      foreach input $group {
        incr hits [expr {$input in $product}]
      }
      if {$hits != 1} {
        return {}
      }
    }
  }
  set biggest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
  if {[llength [lsort -unique $products]] == $combinations && [llength $groups] > 1 && $biggest > 1} {
    return AOI
  }
  return {}
}

# drive
# The drive in the cell name (xp33 is 0.33, x1p5 is 1.5, x12f is 12) orders the cells. The output
# resistance, taken as the delay slope over the two largest loads at the fastest input slew of the
# weakest arc, must fall strictly from one named drive to the next, or the names are not trusted.
proc named_drive {cell} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7_75t_(?:R|L|SL)$} $cell -> whole fraction]} {
    return {}
  }
  if {$whole eq {}} {
    set whole 0
  }
  if {$fraction eq {}} {
    set fraction 0
  }
  return [expr {double("$whole.$fraction")}]
}

proc output_resistance {body} {
  set worst 0.0
  set pattern {cell_(?:rise|fall) \([^)]*\) \{\s*index_1 \("[^"]*"\);\s*index_2 \("([^"]*)"\);\s*values \([\s\\]*"([^"]*)"}
  foreach {match loads delays} [regexp -all -inline $pattern $body] {
    set loads [split [string map {" " ""} $loads] ,]
    set delays [split [string map {" " ""} $delays] ,]
    set slope [expr {([lindex $delays end] - [lindex $delays end-1]) / ([lindex $loads end] - [lindex $loads end-1])}]
    set worst [expr {max($worst, $slope)}]
  }
  return $worst
}

set library_dir $platform/lib/NLDM
array set suffix {RVT R LVT L SLVT SL}
set banned {}
foreach vt {RVT LVT SLVT} {
  array unset family
  array unset drive
  array unset drive_resistance
  foreach group {INVBUF AO OA SIMPLE} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts stderr "expected one $group library of $vt at SS in $library_dir, found [llength $files]"
      exit 1
    }
    set text [read_text [lindex $files 0]]
    set starts [regexp -all -indices -inline {\n\s*cell \(([A-Za-z0-9_]+)\) \{} $text]
    lappend starts [list [string length $text] 0] {}
    foreach {start name} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
      set cell [string range $text {*}$name]
      set body [string range $text [lindex $start 1] [lindex $next 0]]
      set functions [regexp -all -inline {\mfunction : "([^"]*)"} $body]
      if {[llength $functions] != 2} {
        continue
      }
      set class [classify [lindex $functions 1]]
      if {$class eq {}} {
        continue
      }
      if {$class in {buffer inverter}} {
        set key $class
      } else {
        set key "$class [lindex $functions 1]"
      }
      set named [named_drive $cell]
      if {$named eq {}} {
        puts stderr "$cell: no drive in the cell name"
        exit 1
      }
      lappend family($key) $cell
      set drive($cell) $named
      set drive_resistance($cell) [output_resistance $body]
    }
  }
  if {![info exists family(inverter)] || ![info exists family(buffer)]} {
    puts stderr "no inverters or buffers found for $vt"
    exit 1
  }

  foreach key [lsort [array names family]] {
    set levels [lsort -real -unique [lmap cell $family($key) {set drive($cell)}]]
    set previous {}
    set summary {}
    foreach level $levels {
      set members {}
      foreach cell $family($key) {
        if {$drive($cell) == $level} {
          lappend members $cell
        }
      }
      set values [lmap cell $members {set drive_resistance($cell)}]
      if {$previous ne {} && [tcl::mathfunc::max {*}$values] >= $previous} {
        puts stderr "$vt $key: drive $level is not stronger than the drive below it ([join $members])"
        exit 1
      }
      set previous [tcl::mathfunc::min {*}$values]
      foreach cell [lsort $members] {
        lappend summary [format "%s %.2f" [string map [list "_ASAP7_75t_$suffix($vt)" {}] $cell] \
          $drive_resistance($cell)]
      }
    }
    # a family with a single drive loses its only cell, and its function has to be rebuilt from others
    set count [expr {$key in {buffer inverter} ? 2 : 1}]
    set ceiling [lindex $levels [expr {$count - 1}]]
    set chosen {}
    foreach cell [lsort $family($key)] {
      if {$drive($cell) <= $ceiling} {
        lappend chosen $cell
      }
    }
    lappend banned {*}$chosen
    if {$key in {buffer inverter}} {
      set label ${key}s
    } else {
      set label [regsub {x\d*(?:p\d+)?f?_ASAP7_75t_\w+$} [lindex $chosen 0] {}]
    }
    lappend log "$vt $label: [join $summary {, }] kohm at SS, banned [join $chosen]"
  }
}

write_text $output/banned_cells.txt "[join [lsort $banned] \n]\n"
lappend log "banned_cells.txt: [llength $banned] cells"
write_text $output/kit_update.log "[join $log \n]\n"
puts "kit update in $output: [llength $banned] banned cells, M$first_layer to M$last_layer capacitance x$factor"
