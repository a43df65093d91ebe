# The functional pass's last step: the routed patch gets fillers in its gaps, is checked, written and
# extracted, and the register inputs that it moved are timed again.
source flow/setup.tcl

set start_db $::env(ECO_START)
set patch_file $::env(FUNCTIONAL_PATCH)
set out_db $::env(FUNCTIONAL_DB)
set reports $build/reports

# the patched database as eco/route_incremental.tcl routed it
read_db $build/eco/5_3_routed.odb
set ::clock_tree_built 1
read_constraints
source eco/functional_common.tcl

# the gaps that the new cells leave get fillers of their own name
filler_placement -prefix FUNC_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $out_db
regsub {\.odb$} $out_db {.def} out_def
write_def $out_def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
regsub {\.odb$} $out_db {.spef} out_spef
write_spef $out_spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_spef
}
endpoint_report "after the pass, with its own extraction" $reports/5_3_functional_after.rpt
