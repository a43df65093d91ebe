# a copy of the placed database with one standard cell moved into the keep-out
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $inst setLocation $x $y
    puts "moved [$inst getName] to the keep-out centre"
    break
  }
}
write_db $::env(BAD_DB)
