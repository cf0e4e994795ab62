if {![info exists ::env(CLOCK_SLEW_DIR)] || $::env(CLOCK_SLEW_DIR) eq ""} {
  puts "clock slew: FAIL, CLOCK_SLEW_DIR is not set"
  exit 1
}
set output $::env(CLOCK_SLEW_DIR)
file mkdir $output
set report_file $output/clock_slew.rpt
file delete $report_file
set report_lines {}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

# the report is written only here, so a run that stops early leaves none behind
proc finish {verdict status} {
  set report [open $::report_file w]
  foreach line $::report_lines {
    puts $report $line
  }
  puts $report "clock slew: $verdict"
  close $report
  puts "clock slew: $verdict"
  exit $status
}

proc refuse {reason} {
  finish "FAIL, $reason" 1
}

# inputs
foreach name {PLATFORM_DIR CLOCK_SLEW_DEF CLOCK_SLEW_RULES CLOCK_SLEW_RC CLOCK_SLEW_FUNC_SDC CLOCK_SLEW_SHIFT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set def $::env(CLOCK_SLEW_DEF)
set rules $::env(CLOCK_SLEW_RULES)
set layer_rc $::env(CLOCK_SLEW_RC)
set constraints [dict create func $::env(CLOCK_SLEW_FUNC_SDC) shift $::env(CLOCK_SLEW_SHIFT_SDC)]
set corners {SS TT FF}
foreach file [list $def $rules $layer_rc {*}[dict values $constraints]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    refuse "$file is missing, empty or unreadable"
  }
}
note "layout     $def"
note "rules      $rules"
note "layer rc   $layer_rc"

# Limits are read from the SDC text before anything is loaded, so that a missing one fails at once.
# Every set_max_transition that carries -clock_path counts, and the lowest value wins.
set limits {}
dict for {mode sdc} $constraints {
  set in [open $sdc]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set values {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
    set words [regsub -all {\[[^\]]*\]} $line {}]
    if {[catch {lrange $words 1 end} words]} {
      refuse "$sdc: cannot parse '$line'"
    }
    set numbers {}
    foreach word $words {
      if {[string is double -strict $word]} {
        lappend numbers $word
      } elseif {![string match {-*} $word]} {
        refuse "$sdc: cannot parse '$line'"
      }
    }
    if {[llength $numbers] != 1} {
      refuse "$sdc: cannot parse '$line'"
    }
    lappend values [lindex $numbers 0]
  }
  if {![llength $values]} {
    refuse "$sdc sets no clock-path transition limit (set_max_transition -clock_path)"
  }
  dict set limits $mode [tcl::mathfunc::min {*}$values]
}
note "limit      [join [lmap {mode limit} $limits {format "%s %.1f ps" $mode $limit}] {, }]"
note ""

set_thread_count [expr {[info exists ::env(CLOCK_SLEW_THREADS)] ? $::env(CLOCK_SLEW_THREADS) : 4}]

# libraries of every corner, read before the scenes that name them
set cell_lef [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_liberty {}
foreach macro {fakeram_256x64 fakeram_256x128} {
  lappend cell_lef $platform/lef/$macro.lef
  lappend sram_liberty $platform/lib/NLDM/$macro.lib
}
foreach corner $corners {
  set files {}
  foreach vt {R L SL} {
    foreach library [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  dict set liberty $corner $files
}
foreach file [concat $cell_lef {*}[dict values $liberty] $sram_liberty] {
  if {![file readable $file]} {
    refuse "$file is missing or unreadable"
  }
}
if {[catch {
  foreach file $cell_lef {
    read_lef $file
  }
  foreach file [concat {*}[dict values $liberty] $sram_liberty] {
    read_liberty $file
  }
} message]} {
  refuse "the kit's views could not be read: $message"
}
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6} {
  refuse "the Liberty time unit is not 1 ps"
}

if {[catch {read_def $def} message]} {
  refuse "$def could not be read: $message"
}

# extraction
# The kit has one set of rules for every corner, so the layout is extracted once. Each corner reads the
# parasitics back under a name of its own, because a set shared by scenes of different corners is
# reduced once with the first corner's pin loads (TT and FF slews came out up to 3.4 ps off). The two
# modes of a corner share its set.
set spef $output/extracted.spef
file delete $spef
if {[catch {
  source $layer_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} message]} {
  refuse "extraction failed: $message"
}
if {![file isfile $spef] || [file size $spef] == 0} {
  refuse "extraction wrote no parasitics"
}
foreach corner $corners {
  if {[catch {read_spef -name extracted_$corner $spef} message]} {
    refuse "$spef could not be read: $message"
  }
}

# one scene for each mode and corner
# The SRAM views are typical only, so every corner takes the same SRAM Liberty.
foreach mode [dict keys $constraints] {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $liberty $corner] $sram_liberty] \
      -spef extracted_$corner
  }
}
file delete $spef

# constraints after extraction, so that the port budgets see the extracted clock arrivals
set ::clock_tree_built 1
dict for {mode sdc} $constraints {
  if {[catch {read_sdc -mode $mode $sdc} message]} {
    refuse "$sdc could not be read: $message"
  }
}

# drivers that extraction missed
set listing $output/unannotated.txt
report_parasitic_annotation -name extracted_[lindex $corners 0] -report_unannotated > $listing
set in [open $listing]
set unannotated {}
foreach line [split [read $in] \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
}
close $in

# walk of each tree from its port through buffers, inverters and clock gates
set pin_table [open $output/clock_slew_pins.txt w]
puts $pin_table [format "%-6s %-6s %9s  %s" mode corner "slew, ps" pin]
set views {}
set over {}
set failures {}
set roles {buffer buffer inverter inverter gate "clock gate" register register sram SRAM}
note [format "%-6s %-9s %-9s %7s %9s %6s %9s %6s" mode clock source buffers inverters gates registers SRAMs]
foreach mode [dict keys $constraints] {
  set_mode $mode
  set tree {}
  set pins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set counts [dict create buffer 0 inverter 0 gate 0 register 0 sram 0]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      refuse "$mode clock $clock_name has no source"
    }
    set nets {}
    foreach source $sources {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        refuse "$mode clock $clock_name: source [get_full_name $source] is no connected port"
      }
      lappend nets [get_nets [string map {[ \\[ ] \\]} [[$port getNet] getName]]]
      if {[dict exists $unannotated [get_full_name $source]]} {
        lappend failures "the net of port [get_full_name $source] has no extracted parasitics"
      }
    }
    set source_names [join [lmap source $sources {get_full_name $source}] ,]
    set visited {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $visited [get_full_name $net]]} continue
      dict set visited [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set pin_name [get_full_name $pin]
        dict set pins $pin_name $pin
        if {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
          set kind gate
        } elseif {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        } elseif {[get_property $pin is_register_clock]} {
          set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
        } else {
          lappend failures "$clock_name reaches $pin_name ([get_property $cell ref_name]), which is no clock pin of\
            a register, clock gate or SRAM"
          continue
        }
        dict incr counts $kind
        if {$kind in {register sram}} {
          dict lappend tree $pin_name "[dict get $roles $kind] clock of $clock_name"
          continue
        }
        dict lappend tree $pin_name "[dict get $roles $kind] input of $clock_name"
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_name [get_full_name $output]
          dict set pins $output_name $output
          dict lappend tree $output_name "[dict get $roles $kind] output of $clock_name"
          if {[dict exists $unannotated $output_name]} {
            lappend failures "the net driven by $output_name has no extracted parasitics"
          }
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    if {[dict get $counts register] + [dict get $counts sram] == 0} {
      lappend failures "$mode clock $clock_name reaches no register or SRAM"
    }
    note [format "%-6s %-9s %-9s %7d %9d %6d %9d %6d" $mode $clock_name $source_names {*}[dict values $counts]]
  }
  if {![dict size $tree]} {
    refuse "$mode has no clock tree"
  }

  # late slew at every pin of the mode's trees, the larger of rise and fall
  foreach corner $corners {
    set scene ${mode}_$corner
    set scene_objects [sta::find_scenes $scene]
    set limit [dict get $limits $mode]
    set worst {-1 {}}
    set count 0
    dict for {pin_name where} $tree {
      set slews {}
      foreach vertex [[dict get $pins $pin_name] vertices] {
        foreach edge {rise fall} {
          lappend slews [$vertex slew_scenes_string $edge $scene_objects max 0 3]
        }
      }
      if {![llength $slews] || 0 in [lmap value $slews {expr {[string is double -strict $value] && $value > 0}}]} {
        lappend failures "$pin_name has no slew in $scene"
        continue
      }
      set slew [tcl::mathfunc::max {*}$slews]
      puts $pin_table [format "%-6s %-6s %9.1f  %s  (%s)" $mode $corner $slew $pin_name [join $where ", "]]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin_name]
      }
      if {$slew > $limit} {
        incr count
        lappend over [list $slew [dict size $views] $mode $corner $pin_name $where]
      }
    }
    dict set views $scene [list $mode $corner $limit [dict size $tree] {*}$worst $count]
  }
}
close $pin_table
note ""

note [format "%-6s %-6s %9s %6s %9s %5s  %s" mode corner "limit, ps" pins "worst, ps" over "worst pin"]
set failed {}
foreach {scene view} $views {
  lassign $view mode corner limit pin_count slew pin count
  note [format "%-6s %-6s %9.1f %6d %9.1f %5d  %s" $mode $corner $limit $pin_count $slew $count $pin]
  if {$count} {
    lappend failed "$mode $corner"
  }
}
note ""

set over [lsort -real -decreasing -index 0 $over]
if {[llength $over]} {
  note "pins over the limit"
  foreach entry [lsort -integer -index 1 $over] {
    lassign $entry slew view mode corner pin_name where
    note [format "over %-6s %-3s %7.1f ps  %s  (%s)" $mode $corner $slew $pin_name [join $where ", "]]
  }
  note ""
}

foreach failure $failures {
  note "error: $failure"
}
if {[llength $failures]} {
  refuse "[llength $failures] errors in the walk or the slews"
}
if {[llength $failed]} {
  lassign [lindex $over 0] slew view mode corner pin_name
  refuse [format "%d pin slews over the limit in %s, worst %.1f ps at %s (%s %s)" [llength $over] \
    [join $failed {, }] $slew $pin_name $mode $corner]
}
finish pass 0
