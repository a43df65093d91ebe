# The last step of an ECO pass that routes (the power recovery pass's size step): the routed database
# from eco/route_rounds.sh gets fillers in its gaps under a prefix of its own, is checked, written and
# extracted. ROUTE_STAGE names the pass's files, FILLER_PREFIX the new fillers.
source flow/setup.tcl

set stage $::env(ROUTE_STAGE)
read_db $build/eco/${stage}_routed.odb
set ::clock_tree_built 1
read_constraints

filler_placement -prefix $::env(FILLER_PREFIX) $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/$stage.odb
write_def $build/$stage.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "route_finish: $build/$stage.odb and its extraction written"
