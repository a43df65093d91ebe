# a copy of a database with four buffers between the first axi_aclk spare flop of the crossing groups and its leaf
source flow/spare_record.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set name [lindex [lsort [dict get [spare_crossing_pins] axi_aclk]] 0]
set inst [$block findInst [file dirname $name]]
set clock_pin [$inst findITerm CLK]
lassign [$inst getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set leaf [$clock_pin getNet]
  set net [odb::dbNet_create $block spare_clock_delay_$index]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  set buffer [odb::dbInst_create $block $master spare_clock_delay_buffer_$index]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "spare_clock_delay: four buffers before $name"
write_db $::env(BAD_DB)
