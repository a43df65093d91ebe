source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the routed database passes unchanged when both corners meet the margins on its own extraction
set_case_analysis 0 [get_ports scan_enable]
set setup_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
unset_case_analysis [get_ports scan_enable]
set hold_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]

source flow/crossings.tcl
set crossing [crossing_clock_pins]
lassign [crossing_spread $crossing slow] crossing_first crossing_last
puts [format "eco: crossing registers of both clocks %.1f to %.1f ps at the slow corner" $crossing_first $crossing_last]
set crossing_trim [expr {$crossing_last - $crossing_first > $eco_crossing_window}]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators}
set electrical_misses [regexp -all {VIOLATED} $electrical]
puts [format "eco: routed database, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance misses, %d clock pins over %.0f ps" \
  $setup_worst $hold_worst $electrical_misses [llength $slow_clock_pins] $eco_clock_slew_limit]
set clean [expr {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $electrical_misses == 0 && !$crossing_trim && [llength $slow_clock_pins] == 0}]
if {$clean || $::env(ECO) eq "off"} {
  if {$clean} {
    puts "eco: nothing to repair"
  } else {
    puts "eco: off, the routed database passes unchanged with what is listed above"
  }
  write_db $build/5_3_eco.odb
  file copy -force $build/5_route.spef $build/5_3_eco.spef
  set report_file $build/reports/5_3_eco.rpt
  source flow/report.tcl
  exit
}

# cells as they were, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# a register far out on its leaf net gets a buffer beside it, since clock pins are held to 60 ps at the
# typical corner
foreach pin $slow_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $crossing_delay_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_slew_buffer -net_name clock_slew_net
  puts "eco: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps of clock slew gets a buffer"
}

# the trees' estimates before routing miss their extracted spread at the crossings by 10 ps and more
if {$crossing_trim} {
  trim_crossings $crossing slow $eco_crossing_window $crossing_overshoot $eco_crossing_groups $crossing_delay_buffer
  lassign [crossing_spread $crossing slow] crossing_first crossing_last
  puts [format "eco: crossing registers %.1f to %.1f ps at the slow corner, the new clock wires unextracted" \
    $crossing_first $crossing_last]
}
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
# slew on the extracted wires: a few high-fanout nets pass at global route and miss once routed
repair_design
source flow/repair_timing.tcl

# only new and resized cells move, so that the routing of the rest stands
proc legalize_changes {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# every net is routed again from new guides: an incremental route of the changed nets stopped at
# DRT-1231 on unchanged flip-flops in r04 and r05, and its retry left 649 violations
proc route_every_net {round} {
  global build
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $build/reports/5_3_eco_congestion_$round.rpt
  detailed_route -output_drc $build/reports/5_3_eco_drc_$round.rpt -verbose 1
  set drc [open $build/reports/5_3_eco_drc_$round.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  if {$violations > 0} {
    error "eco: $violations router violations left after the detailed route of round $round"
  }
}

proc count_changes {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed
    }
  }
  return $changed
}

legalize_changes $before
puts "eco: [count_changes $before] cells changed"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
route_every_net 1

# the new route moves hold by a few ps, so hold is repaired once more on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set hold_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
puts [format "eco: worst hold %.1f ps after the new route" $hold_worst]
if {$hold_worst < $eco_hold_margin} {
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  set_dont_use $hold_cells
  legalize_changes $routed
  puts "eco: [count_changes $routed] cells changed by the second hold repair"
  route_every_net 2
}
filler_placement $filler_cells
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/5_3_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set report_file $build/reports/5_3_eco.rpt
source flow/report.tcl
