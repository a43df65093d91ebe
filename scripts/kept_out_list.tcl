# The cells that the power recovery pass keeps out, by the pass's own queries (eco/power_common.tcl):
# the spares of the insertion record, the clock network, and the cells between each port and its first
# or last register, those registers included. Reads KEPT_DB with the functional constraints and writes
# one line a cell, instance and kind, to KEPT_OUT, for scripts/power_split.py --kept. A spare is listed
# as a spare alone, whatever other kind it also has.
source flow/settings.tcl
source flow/checks.tcl
source flow/spare_record.tcl
source eco/power_common.tcl
set platform $::env(PLATFORM_DIR)
source flow/corner_libraries.tcl
read_corner_libraries $platform slow
read_db $::env(KEPT_DB)
set ::clock_tree_built 1
set ::core_period $::env(CLOCK_PERIOD_PS)
read_sdc_checked $::env(FUNC_SDC)

set spares [spare_names]
set clock [clock_network_insts]
set ports [port_cone_insts {scan_enable}]
set out [open $::env(KEPT_OUT) w]
foreach name [lsort [dict keys $spares]] {
  puts $out "[string map {\\ {}} $name] spare"
}
foreach name [lsort [dict keys $clock]] {
  if {![dict exists $spares $name]} {
    puts $out "[string map {\\ {}} $name] clock_network"
  }
}
foreach name [lsort [dict keys $ports]] {
  if {![dict exists $clock $name] && ![dict exists $spares $name]} {
    puts $out "[string map {\\ {}} $name] port_cone"
  }
}
close $out
puts "kept_out_list: [dict size $spares] spare cells, [dict size $clock] clock network cells, [dict size $ports] port cone cells, written to $::env(KEPT_OUT)"
