set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
set period $::env(VIEW_PERIOD_PS)
set_thread_count $::env(THREADS)
set failures 0

proc fail {message} {
  puts "views_check: FAIL $message"
  incr ::failures
}

# a view whose reading prints a warning or an error fails
proc read_quietly {label command} {
  if {[catch {tee -variable log $command} message]} {
    fail "$label: $message"
    return 0
  }
  set faults [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $log]
  if {[llength $faults] > 0} {
    fail "$label: [llength $faults] warnings or errors, first [lindex $faults 0]"
    return 0
  }
  return 1
}

# gds
if {[catch {exec $::env(PYTHON_EXE) scripts/check_gds.py $views/$name.gds $design 2>@1} result]} {
  puts $result
  fail "gds $views/$name.gds"
} else {
  puts $result
}

# netlist, linked with the typical cell views and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$ram.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach ram {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_quietly netlist [list read_verilog $views/$name.v]
read_quietly link [list link_design $design]
set cells [get_cells *]
set unlinked 0
foreach cell $cells {
  if {[$cell liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "views_check: netlist [llength $cells] cells, [llength $ports] ports"
if {[llength $cells] == 0 || $unlinked > 0} {
  fail "netlist: [llength $cells] cells, $unlinked without a liberty view"
}

proc check_clocks {mode expected} {
  foreach {clock time} $expected {
    set found [get_clocks -quiet $clock]
    if {[llength $found] != 1} {
      fail "$mode sdc: no clock $clock"
    } elseif {abs([get_property $found period] - $time) > 0.01} {
      fail "$mode sdc: $clock period [get_property $found period] ps, not $time"
    }
  }
}

# parasitics, one extraction for every corner
set readable [read_quietly spef [list read_spef $views/$name.spef]]
if {$readable} {
  # only drivers of nets without a load (unused inputs, open macro outputs) may go without parasitics
  tee -quiet -variable log [list report_parasitic_annotation -report_unannotated]
  set missing 0
  set dangling 0
  foreach line [split $log "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      incr missing
    } elseif {[$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] <= 1} {
      incr dangling
    } else {
      incr missing
    }
  }
  puts "views_check: spef, $dangling drivers of nets without a load unannotated"
  if {$missing > 0} {
    fail "spef: $missing drivers of loaded nets have no parasitics"
  }
}

# sdc of each mode, the functional one timed with the typical parasitics
read_quietly "func sdc" [list read_sdc $views/${name}_func.sdc]
check_clocks func [list core_clk $period axi_aclk [expr {2.0 * $period}]]
if {$readable} {
  puts [format "views_check: func sdc, worst setup slack %.1f ps with typical cells and parasitics" [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

# The shift constraints are read after clear_sta, which drops the constraints and keeps the netlist,
# because OpenSTA can't replace an input delay that has a reference pin.
sta::clear_sta
if {[llength [all_clocks]] > 0} {
  fail "func sdc still loaded"
}
read_quietly "shift sdc" [list read_sdc $views/${name}_shift.sdc]
check_clocks shift {core_clk 10000.0 axi_aclk 10000.0}

# abstract
read_quietly lef [list read_lef $views/$name.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "lef: no macro $design"
} else {
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    set layers [lsort [dict keys $layers]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] "[$mterm getSigType] $layers"
    } else {
      lappend signals [$mterm getName]
      if {[llength $layers] != 1 || [lindex $layers 0] ni {M4 M5}} {
        fail "lef: pin [$mterm getName] on $layers, not on M4 or M5"
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict set obstructions [[$box getTechLayer] getName] 1
  }
  puts "views_check: lef [llength $signals] signal pins, supplies $supplies, obstructions on [dict keys $obstructions]"
  if {[lsort $signals] ne $ports} {
    fail "lef: [llength $signals] signal pins against the netlist's [llength $ports] ports, or other names"
  }
  if {$supplies ne {VDD {POWER M9} VSS {GROUND M9}} && $supplies ne {VSS {GROUND M9} VDD {POWER M9}}} {
    fail "lef: supply pins $supplies, not VDD (POWER) and VSS (GROUND) on M9"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructions $layer]} {
      fail "lef: no obstruction on $layer"
    }
  }

  # every pin and strap open on its layer, obstructions apart
  source flow/abstract_check.tcl
  set covered [pins_under_obstructions $master]
  set overlaps [overlapping_obstructions $master]
  puts "views_check: lef [llength $covered] pin shapes within the clearance of an obstruction, [llength $overlaps] overlapping obstructions"
  foreach fault [lrange $covered 0 9] {
    puts "views_check: covered $fault"
  }
  if {[llength $covered] > 0} {
    fail "lef: [llength $covered] pin shapes under obstructions, first [lindex $covered 0]"
  }
  if {[llength $overlaps] > 0} {
    fail "lef: [llength $overlaps] overlapping obstructions, first [lindex $overlaps 0]"
  }
}

# timing models, from their text: clock-to-output at the smallest load and setup of each arc
proc model_arcs {file} {
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set load ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
      set load ""
    } elseif {[regexp {^\s*index_1\("\s*([^",]+)} $line -> load]} {
    } elseif {[regexp {^\s*values\("\s*([^",]+)} $line -> time]} {
      if {($type eq "rising_edge" && $table in {cell_rise cell_fall}) || ($type eq "setup_rising" && $table in {rise_constraint fall_constraint})} {
        dict set arcs "$pin $related $type $table" [list $load $time]
      }
    }
  }
  close $stream
  return $arcs
}

set models {}
foreach corner {slow typical fast} {
  set file $views/${name}_$corner.lib
  if {![read_quietly "$corner liberty" [list read_liberty $file]]} {
    continue
  }
  set arcs [model_arcs $file]
  dict set models $corner $arcs
  set outputs {}
  set setups {}
  dict for {key value} $arcs {
    lassign $value load time
    if {[lindex $key 2] eq "rising_edge"} {
      lappend outputs $time
      set output_load $load
    } else {
      lappend setups $time
    }
  }
  if {[llength $outputs] == 0 || [llength $setups] == 0} {
    fail "$corner liberty: [llength $outputs] clock-to-output and [llength $setups] setup arcs"
    continue
  }
  puts [format "views_check: %s liberty, %d clock-to-output arcs %.1f to %.1f ps at %s fF, %d setup arcs %.1f to %.1f ps" \
    $corner [llength $outputs] [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] $output_load \
    [llength $setups] [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups]]
}

# each early model with the late one's arcs, and no output later than in the late one
foreach corner {slow typical fast} {
  set file $views/${name}_${corner}_early.lib
  if {![read_quietly "$corner early liberty" [list read_liberty $file]] || ![dict exists $models $corner]} {
    continue
  }
  set early [model_arcs $file]
  set late [dict get $models $corner]
  if {[lsort [dict keys $early]] ne [lsort [dict keys $late]]} {
    fail "$corner early liberty: arcs other than the late model's"
    continue
  }
  set later 0
  set outputs 0
  dict for {key value} $late {
    if {[lindex $key 2] ne "rising_edge"} {
      continue
    }
    incr outputs
    if {[lindex [dict get $early $key] 1] > [lindex $value 1]} {
      incr later
    }
  }
  puts "views_check: $corner early liberty, $outputs clock-to-output arcs, $later later than in the late model"
  if {$outputs == 0 || $later > 0} {
    fail "$corner early liberty: $later of $outputs clock-to-output arcs later than in the late model"
  }
}

# each clock-to-output arc faster at the fast corner than at the slow one
if {[dict exists $models slow] && [dict exists $models fast]} {
  set slow [dict get $models slow]
  set fast [dict get $models fast]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    fail "liberty: the slow and fast models have different arcs"
  }
  set compared 0
  set slower 0
  dict for {key value} $slow {
    if {[lindex $key 2] ne "rising_edge" || ![dict exists $fast $key]} {
      continue
    }
    lassign $value slow_load slow_time
    lassign [dict get $fast $key] fast_load fast_time
    incr compared
    if {$slow_load != $fast_load || $fast_time >= $slow_time} {
      incr slower
      if {$slower <= 5} {
        puts "views_check: $key is $fast_time ps fast at $fast_load fF against $slow_time ps slow at $slow_load fF"
      }
    }
  }
  puts "views_check: $compared clock-to-output arcs compared, $slower not faster at the fast corner"
  if {$compared == 0 || $slower > 0} {
    fail "liberty: $slower of $compared clock-to-output arcs are not faster in the fast model"
  }
}

if {$failures > 0} {
  puts "views_check: FAIL $failures faults in the views of $name"
  exit 1
}
puts "views_check: PASS $name"
