# a copy of the placed database with one fault, named by FAULT
source flow/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set first [lindex $macros 0]
$first setPlacementStatus PLACED
lassign [$first getOrigin] x y

switch $::env(FAULT) {
  macro_outside {
    set box [$first getBBox]
    $first setLocation [expr {[$core xMax] - [$box getDX] / 2}] [$box yMin]
  }
  macro_overlap {
    [lindex $macros 1] setPlacementStatus PLACED
    lassign [[lindex $macros 1] getOrigin] other_x other_y
    $first setOrigin [expr {$other_x + 400}] $other_y
  }
  macro_off_grid {
    # at 1,000 units a micron the kit's 1 nm grid holds every coordinate, so a coarser grid stands in
    [[ord::get_db] getTech] setManufacturingGrid 2
    $first setOrigin [expr {2 * ($x / 2) + 1}] $y
  }
  macro_orientation {
    $first setOrient R180
  }
  supply_pin {
    # rules gone and one pin open, so global_connect can't mend it
    foreach rule [$block getGlobalConnects] {
      odb::dbGlobalConnect_destroy $rule
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD open"
        break
      }
    }
  }
  power_grid {
    # grid vias over the first macro removed, so its supply pins reach nothing
    set box [$first getBBox]
    set removed 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        }
      }
    }
    puts "fault: $removed grid vias removed over [$first getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
$first setPlacementStatus FIRM
puts "fault: $::env(FAULT) on [$first getName]"
write_db $::env(BAD_DB)
