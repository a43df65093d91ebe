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

set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set drc [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
estimate_parasitics -global_routing
set report_file $build/reports/5_route.rpt
source flow/report.tcl
set out [open $report_file a]
puts $out "router violations $violations"
close $out
puts "route: $violations router violations"
