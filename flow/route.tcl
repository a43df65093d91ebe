source flow/setup.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# asap7 has no antenna rules, so this finds nothing unless the kit gains them
if {[repair_antennas]} {
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_route_antennas.rpt
write_db $build/5_2_route_unfilled.odb

filler_placement $filler_cells
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/5_route.odb

# the router's own count of what it left
set drc [open $build/reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# extraction annotates one corner only, so it goes through a spef read for each
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set report_file $build/reports/5_route.rpt
source flow/report.tcl
set out [open $report_file a]
puts $out "router violations $violations"
close $out
puts "route: $violations router violations"
