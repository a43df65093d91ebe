# The functional pass: the patch that eco/functional_patch.py found, applied to the base's routed
# database. New cells go beside their fan-in and fan-out and are legalized with every other cell
# locked; fillers give way only where a new cell lands; the touched nets lose their wires and get new
# guides from an incremental global route, and eco/route_incremental.tcl routes them in detail.
source flow/setup.tcl

set start_db $::env(ECO_START)
set patch_file $::env(FUNCTIONAL_PATCH)
set out_db $::env(FUNCTIONAL_DB)
set reports $build/reports
file mkdir $reports
# the names of the patch's cells, as eco/functional_patch.py gives them
set prefix func_

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

source eco/functional_common.tcl

regsub {\.odb$} $start_db {.spef} start_spef
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
endpoint_report "start, routed base with its extraction" $reports/5_3_functional_before.rpt
# the same with wires estimated from placement, to judge the patch before it is routed
estimate_parasitics -placement
endpoint_report "start, wires estimated from placement" $reports/5_3_functional_before_estimate.rpt

# cells and placements as they were
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# fillers leave, and come back where no new cell lands
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
# the global router follows every edit from here to -end_incremental
global_route -start_incremental

set added {}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "functional: no net $name"
  }
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "functional: no instance $name"
  }
  return $inst
}
proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional: no pin $inst_name/$pin"
  }
  return $iterm
}

set removed {}
foreach line $commands {
  # names hold escaped brackets, so a line is split on blanks and not read as a list
  lassign [split $line " "] verb first second third
  switch -- $verb {
    add_net {
      if {[$block findNet $first] ne "NULL"} {
        error "functional: net $first exists"
      }
      odb::dbNet_create $block $first
    }
    add_cell {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "functional: no master $second"
      }
      if {[$block findInst $first] ne "NULL"} {
        error "functional: instance $first exists"
      }
      lappend added [odb::dbInst_create $block $master $first]
    }
    connect {
      set iterm [find_iterm $first $second]
      set net [find_net $third]
      $iterm connect $net
      touch $net
    }
    disconnect {
      set iterm [find_iterm $first $second]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove_cell {
      set inst [find_inst $first]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
      lappend removed $first
      odb::dbInst_destroy $inst
    }
    default {
      error "functional: unknown patch command '$line'"
    }
  }
}

# nets left with no pin go, with their wires
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
global_connect

# each new cell starts at the mean of the cells that share its nets, the new ones moved in turn
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set position [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![dict exists $new_names [$other_inst getName]]} {
        lassign [center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq [$inst getName]} {
          continue
        }
        if {[dict exists $new_names $other_name]} {
          if {[dict exists $position $other_name]} {
            lassign [dict get $position $other_name] x y
          } else {
            continue
          }
        } else {
          lassign [center $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "functional: [$inst getName] shares no net with a placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {int($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# the new cells alone move: every other placed cell is locked around the legalization
proc legalize_new_cells {} {
  global block new_names
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

legalize_new_cells
estimate_parasitics -placement
endpoint_report "patched and legalized, wires estimated from placement" $reports/5_3_functional_placed_estimate.rpt

# the paths through the patch are repaired by its own cells alone: every start cell is dont_touch, so
# that only new cells are sized, swapped to a faster threshold or buffered. The margin is taken on
# the placement's estimate, which read 7.6 ps optimistic against the routed base's extraction here.
# The new cells are sized for the revision's period (FUNCTIONAL_SIZING_PS), which runs on them too:
# the margin at the base's period grows by the difference.
set functional_setup_margin [expr {40.0 + $::core_period - $::env(FUNCTIONAL_SIZING_PS)}]
puts [format "functional: new cells sized for %.1f ps, a setup margin of %.1f ps at %.1f ps" \
  $::env(FUNCTIONAL_SIZING_PS) $functional_setup_margin $::core_period]
# dont_touch comes back as it was, since the spares and their ties hold it
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${prefix}*]
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $functional_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
unset_case_analysis [get_ports scan_enable]
unset_dont_touch [get_cells *]
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 1
}
puts "functional: dont_touch restored on [llength $held_cells] cells"
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $new_names $name]} {
    # buffers of the repair join the patch under its prefix
    incr repair_cells
    $inst rename ${prefix}repair_$repair_cells
    lappend added $inst
    dict set new_names [$inst getName] 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
legalize_new_cells
global_connect
estimate_parasitics -placement
endpoint_report "after the patch's repair, wires estimated from placement" $reports/5_3_functional_repaired_estimate.rpt
puts "functional: the repair added $repair_cells cells"

set moved 0
set displacement 0.0
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] cx cy
  set displacement [expr {max($displacement, (abs($cx - $x) + abs($cy - $y)) / $dbu)}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts [format "functional: %d cells added, %d removed, %d nets removed, %d start cells moved or resized, largest legalization move %.2f um" \
  [llength $added] [llength $removed] $nets_removed $moved $displacement]

# the fillers that no new cell overlaps come back as they were
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_back 0
set fillers_gone {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend fillers_gone $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fillers_back
}

# the fillers' supply pins, which a new instance lacks
global_connect

# the touched nets lose their wires and get new guides; every other net keeps its wires and guides
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/5_3_functional_congestion.rpt
set out [open $build/eco/touched_nets.txt w]
puts $out [join [lsort $rerouted] "\n"]
close $out
write_db $build/eco/5_3_placed.odb

set out [open $reports/5_3_functional.txt w]
puts $out "# the functional pass on [file tail $start_db], from [file tail $patch_file]"
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "start cells moved or resized $moved"
puts $out "nets rerouted [llength $rerouted]"
puts $out "nets removed $nets_removed"
puts $out "fillers kept $fillers_back of [llength $fillers], removed under new cells [llength $fillers_gone]"
puts $out [format "largest legalization move %.2f um" $displacement]
puts $out "removed cells: [lsort $removed]"
puts $out "removed fillers: [lsort $fillers_gone]"
close $out
puts "functional: [llength $rerouted] nets to route, [llength $fillers_gone] fillers removed under new cells"
