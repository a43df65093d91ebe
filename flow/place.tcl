source flow/setup.tcl

read_db $build/2_floorplan.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# a buffer at every port that switches, clocks aside, once the chains have their ports
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/3_place.odb
write_def $build/3_place.def

estimate_parasitics -placement
set report_file $build/reports/3_place.rpt
source flow/report.tcl
