# DFFHQNx1 to SDFHx1; the scan flop has extra pins, so each is made anew and reconnected
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

set enable_port [$block findBTerm scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# scan inputs tied low until the chains are stitched after placement
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan_master getName]"
