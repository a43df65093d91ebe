source flow/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# overflow stops the stage
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on routed parasitics, with room for the detailed route: r07's estimates passed a net of 13
# loads that read 362 ps of slew once extracted, against 320
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
source flow/repair_timing.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

repair_antennas
check_antennas -report_file $build/reports/5_1_antennas.rpt
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
set report_file $build/reports/5_1_grt.rpt
source flow/report.tcl
