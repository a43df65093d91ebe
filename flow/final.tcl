source flow/setup.tcl

# the revision's last eco pass, or the base's routed database
if {[info exists ::env(FINAL_FROM)]} {
  read_db $::env(FINAL_FROM)
} else {
  read_db $build/5_route.odb
}
set ::clock_tree_built 1
read_constraints
check_macros
check_supplies
check_unconstrained

write_db $build/6_final.odb

write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# one extraction rule set for the kit, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set report_file $build/reports/6_final.rpt
source flow/report.tcl
