# a copy of the placed database with one crossing register moved to the south-west corner of the core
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
set core [$block getCoreArea]
set inst [lindex [[$block findGroup crossing_group] getInsts] 0]
$inst setLocation [$core xMin] [$core yMin]
puts "moved [$inst getName] to the south-west corner of the core"
write_db $::env(BAD_DB)
