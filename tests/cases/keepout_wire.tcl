# a copy of the routed database with one signal net rewired as an M3 wire across the keep-out centre
source flow/settings.tcl
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$ram.lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMin] + round($keepout_x_fraction * [$die dx])}]
set y [expr {[$die yMin] + round($keepout_y_fraction * [$die dy])}]
set layer [[[ord::get_db] getTech] findLayer M3]
set rewired ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set rewired $net
    break
  }
}
if {$rewired eq ""} {
  error "keepout_wire: no routed signal net in $::env(CHECK_DB)"
}
set encoder [odb::new_dbWireEncoder]
$encoder begin [$rewired getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y - 1000}]
$encoder addPoint $x [expr {$y + 1000}]
$encoder end
odb::delete_dbWireEncoder $encoder
puts "rewired [$rewired getName] on M3 across the keep-out centre"
write_db $::env(BAD_DB)
