# the netlist of the functional pass's start, the base's routed database, for eco/functional_patch.py
source flow/setup.tcl

read_db $::env(ECO_START)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(START_NETLIST)

# the spares, which the patch must neither use nor remove
set spares [open $::env(SPARE_LIST) w]
foreach name [spare_cell_names] {
  puts $spares $name
}
close $spares
