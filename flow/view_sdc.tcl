source flow/setup.tcl
set name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_BUILD)/views

read_db $::env(VIEW_BUILD)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views/$name.spef
}

# port budgets from the routed trees, at the revision's period
set ::clock_tree_built 1
set ::core_period $::env(VIEW_PERIOD_PS)
read_sdc_checked [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
write_sdc -no_timestamp $views/${name}_$mode.sdc
puts "views: $views/${name}_$mode.sdc"
