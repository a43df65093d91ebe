source flow/setup.tcl

read_db $build/2_floorplan.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# crossing registers of both clocks in one box under the north edge
source flow/crossings.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box [crossing_box]
set region [odb::dbRegion_create $block crossing_region]
odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region crossing_group]
set members 0
dict for {clock names} [crossing_clock_pins] {
  foreach name $names {
    $group addInst [sta::sta_to_db_inst [[get_pins $name] instance]]
    incr members
  }
}
puts [format "place: %d crossing registers in %.1f %.1f %.1f %.1f" $members {*}$box]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/spares.tcl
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
