source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set block [ord::get_db_block]

# the routed database passes unchanged when both corners meet the margins on its own extraction
set_case_analysis 0 [get_ports scan_enable]
set setup_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
unset_case_analysis [get_ports scan_enable]
set hold_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
puts [format "eco: routed database, worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
  puts "eco: nothing to repair"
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
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
source flow/repair_timing.tcl
detailed_placement

# nets of new, resized or moved cells are routed again
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: $changed cells changed, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
filler_placement $filler_cells
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set report_file $build/reports/5_3_eco.rpt
source flow/report.tcl
