if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "vt_share: FAIL no database in VT_DB"
  exit 1
}
read_db $::env(VT_DB)
set block [ord::get_db_block]
set slvt_limit 0.35

# cells with signal pins; taps, fillers and decaps carry no logic and are counted apart
set counts [dict create R 0 L 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
}

if {[llength $unknown] > 0} {
  puts "vt_share: FAIL [llength $unknown] cells of no known Vt: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "vt_share: FAIL no standard cells in $::env(VT_DB)"
  exit 1
}
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "vt_share: %-4s %6d cells %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts "vt_share: $cells cells, $physical taps, fillers and decaps not counted"

set share [expr {double([dict get $counts SL]) / $cells}]
if {$share > $slvt_limit} {
  puts [format "vt_share: FAIL SLVT is %.1f%% of cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "vt_share: PASS SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
