source flow/setup.tcl
source eco/power_common.tcl

set eco_build $::env(ECO_BUILD)
set start_db $::env(ECO_START)
file mkdir $eco_build/reports
read_db $start_db
set ::clock_tree_built 1
read_constraints
regsub {\.odb$} $start_db {.spef} start_spef
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]

# swaps between like masters only: the faster cell has the same footprint and pin shapes, so every net and
# wire of the routed database stays as it is, and the extraction read above stays valid
# the revision's pass takes every endpoint to 10 ps; the base's repair after the functional pass
# takes the paths that the patch slowed back to release 1.1's worst slack (SETUP_TARGET_PS)
set setup_target [expr {[info exists ::env(SETUP_TARGET_PS)] ? $::env(SETUP_TARGET_PS) : 10.0}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "1_setup_vt"}]
set hold_floor 15.0
set swap_registers [expr {[info exists ::env(SETUP_VT_REGISTERS)] && $::env(SETUP_VT_REGISTERS)}]
set rounds 4

proc worst {corner kind} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}
}

proc slack_summary {label} {
  set_case_analysis 0 [get_ports scan_enable]
  set figures [list [worst slow max] [worst fast max] \
    [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]]
  unset_case_analysis [get_ports scan_enable]
  lappend figures [worst slow min] [worst fast min]
  puts [format "eco: %s, setup %.1f ps slow, %.1f ps fast, %d failing endpoints, hold %.1f ps slow, %.1f ps fast" $label {*}$figures]
  return $figures
}

# the next faster twin of a data cell, SLVT for LVT and LVT for an RVT cell that the power recovery
# pass gave back; registers and delay cells keep their masters
proc faster_master {inst registers} {
  set master [$inst getMaster]
  if {([$master isSequential] && !$registers) || [string match HB* [$master getName]] || [string match ICG* [$master getName]]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_[dict get {L SL R L} $flavour]]
  if {$twin eq "NULL" || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# cells on an endpoint's worst setup path, slowest first
proc path_cells {endpoint} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lappend cells [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lmap entry [lsort -real -decreasing -index 1 $cells] {lindex $entry 0}]
}

set before [slack_summary "start at [format %.1f $core_period] ps"]
set spares [spare_names]
puts "eco: [dict size $spares] spare cells left out"
set_case_analysis 0 [get_ports scan_enable]

# hold endpoints near the floor before any swap
unset_case_analysis [get_ports scan_enable]
set hold_start [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_floor] {
  dict set hold_start [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set_case_analysis 0 [get_ports scan_enable]

set swapped [dict create]
set kept [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  # setup: swap the slowest cells of each failing endpoint's path until it meets the target
  set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target] {
    get_property $path_end endpoint
  }]
  set count 0
  foreach endpoint $endpoints {
    while {[get_property $endpoint slack_max] < $setup_target} {
      set progress 0
      # logic cells first; the path's registers only when SETUP_VT_REGISTERS is 1 and no logic cell
      # is left
      foreach registers [expr {$swap_registers ? {0 1} : {0}}] {
        foreach inst [path_cells $endpoint] {
          set name [$inst getName]
          if {[dict exists $swapped $name] || [dict exists $kept $name] || [dict exists $spares $name]} {
            continue
          }
          set twin [faster_master $inst $registers]
          if {$twin eq ""} {
            continue
          }
          dict set swapped $name [[$inst getMaster] getName]
          swap_master $inst $twin
          incr count
          set progress 1
          break
        }
        if {$progress} {
          break
        }
      }
      if {!$progress} {
        puts [format "eco: %s stays at %.1f ps with no cell left to swap" [get_full_name $endpoint] [get_property $endpoint slack_max]]
        break
      }
    }
  }
  puts "eco: round $round, [llength $endpoints] endpoints under $setup_target ps, $count cells swapped"

  # hold: an endpoint that lost slack below the floor gets its swapped cells back
  unset_case_analysis [get_ports scan_enable]
  set restored 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_floor] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $hold_start $name] && $slack >= [dict get $hold_start $name] - 0.05} {
      continue
    }
    foreach point [get_property $path_end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      set inst_name [$inst getName]
      if {[dict exists $swapped $inst_name]} {
        swap_master $inst [[ord::get_db] findMaster [dict get $swapped $inst_name]]
        dict unset swapped $inst_name
        dict set kept $inst_name 1
        incr restored
      }
    }
  }
  set_case_analysis 0 [get_ports scan_enable]
  puts "eco: round $round, $restored cells restored for hold"
  # another round while a swap's input load left an endpoint under the target, or hold took swaps back
  set under [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$setup_target - 0.05}]]]
  if {$restored == 0 && ($count == 0 || $under == 0)} {
    break
  }
}
unset_case_analysis [get_ports scan_enable]
set after [slack_summary "after [dict size $swapped] swaps"]

# swap list and summary
set out [open $eco_build/reports/$stage.swaps w]
dict for {name old} $swapped {
  puts $out "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $out
set out [open $eco_build/reports/$stage.rpt w]
puts $out [format "period %.1f ps, setup target %.1f ps, hold floor %.1f ps" $core_period $setup_target $hold_floor]
puts $out [format "vt swaps %d, sizes 0, buffers 0, moves 0, area added 0.0 um2" [dict size $swapped]]
puts $out "spares left out [dict size $spares]"
foreach {label figures} [list before $before after $after] {
  puts $out [format "%s: setup %.1f ps slow, %.1f ps fast, %d failing endpoints, hold %.1f ps slow, %.1f ps fast" $label {*}$figures]
}
close $out

write_db $eco_build/$stage.odb
