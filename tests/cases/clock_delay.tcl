# a copy of a database with four more buffers at the axi_aclk root, which delays its whole tree
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm axi_aclk]
set box [[lindex [$port getBPins] 0] getBBox]
for {set index 0} {$index < 4} {incr index} {
  set root [$port getNet]
  set net [odb::dbNet_create $block axi_aclk_delay_$index]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master axi_aclk_delay_buffer_$index]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 1080 * ($index + 1)}]
  $buffer setPlacementStatus PLACED
}
write_db $::env(BAD_DB)
