# a copy of the final database, unchanged (FAULT none) or with the one fault that FAULT names
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]

proc first_shape {net_name layer_name shape_type} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name && [$sbox getWireShapeType] eq $shape_type} {
        return $sbox
      }
    }
  }
  error "eco_unchanged_fault: no $shape_type shape of $net_name on $layer_name"
}

proc box_of {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

switch $::env(FAULT) {
  none {
  }
  macro_moved {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + $site_width}] $y
    $macro setPlacementStatus FIRM
    puts "fault: [$macro getName] moved east by $site_width units"
  }
  macro_mirrored {
    set orientation [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setOrient $orientation
    # the turn keeps the origin, so the box is put back in place
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    puts "fault: [$macro getName] turned to $orientation in place"
  }
  strap_removed {
    set strap [first_shape VDD M5 STRIPE]
    puts "fault: VDD M5 strap [box_of $strap] removed"
    odb::dbSBox_destroy $strap
  }
  rail_shifted {
    # one database unit north, the smallest shift the database can hold
    set rail [first_shape VSS M1 FOLLOWPIN]
    lassign [box_of $rail] x0 y0 x1 y1
    set swire [$rail getSWire]
    set layer [$rail getTechLayer]
    odb::dbSBox_destroy $rail
    odb::dbSBox_create $swire $layer $x0 [expr {$y0 + 1}] $x1 [expr {$y1 + 1}] FOLLOWPIN
    puts "fault: VSS M1 rail $x0 $y0 $x1 $y1 moved north by one unit"
  }
  no_macros {
    foreach inst $macros {
      odb::dbInst_destroy $inst
    }
    puts "fault: [llength $macros] macros removed"
  }
  no_m6 {
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    puts "fault: $removed VSS M6 shapes removed"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
