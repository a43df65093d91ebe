if {![info exists ::env(REPORT_DB)] || ![file exists $::env(REPORT_DB)]} {
  puts "port_register_report: FAIL no database in REPORT_DB"
  exit 1
}
if {![info exists ::env(FUNC_SDC)]} {
  set ::env(FUNC_SDC) constraints/vps_func.sdc
}
source flow/setup.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
source flow/crossings.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# register sinks of each clock
set sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend sinks [clock_source $clock_pin] [list $inst $x $y]
}

# distance of each port register to its leaf buffer and to the nearest other register of its clock
set rows {}
dict for {name flag} [port_registers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source $clock_pin]
  lassign [$inst getLocation] x y
  lassign [[[[$clock_pin getNet] getFirstOutput] getInst] getLocation] leaf_x leaf_y
  set leaf [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
  set nearest ""
  foreach entry [dict get $sinks $clock] {
    lassign $entry other other_x other_y
    if {$other ne $inst} {
      set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  lappend rows [list $leaf $nearest $clock [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $rows] == 0} {
  puts "port_register_report: FAIL no port register found"
  exit 1
}
puts "port_register_report: [llength $rows] port registers in $::env(REPORT_DB), distances in um, Manhattan"
foreach {title index} {"farthest from their leaf buffer" 0 "farthest from another register of their clock" 1} {
  puts "port_register_report: $title"
  foreach row [lrange [lsort -real -decreasing -index $index $rows] 0 9] {
    puts [format "  leaf %5.1f  nearest %5.1f  %-8s %s at (%.1f, %.1f)" {*}$row]
  }
}
