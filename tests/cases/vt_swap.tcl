# a copy of a database with two of every five logic cells swapped from LVT to SLVT
read_db $::env(CHECK_DB)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  # spares are dont_touch, and the database refuses a new master for them
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} fast_name]} {
    continue
  }
  set fast [$db findMaster $fast_name]
  if {$fast ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts "vt_swap: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
