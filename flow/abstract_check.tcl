# clearance of each pin shape from the obstructions of its layer
proc obstruction_clearance {layer} {
  # The obstructions count at their drawn width (USEMINSPACING OBS OFF in the tech LEF), so the
  # clearance is the layer's spacing to a wide shape at the longest parallel run, not its minimum.
  return [$layer getSpacing 1000000 1000000]
}

# pin shapes of a master that an obstruction of their layer reaches within the clearance
proc pins_under_obstructions {master} {
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set faults {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $obstructions [$layer getName]]} {
          continue
        }
        set clearance [obstruction_clearance $layer]
        set x0 [expr {[$box xMin] - $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        foreach obstruction [dict get $obstructions [$layer getName]] {
          lassign $obstruction ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            lappend faults "[$mterm getName] [$layer getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) within $clearance of the obstruction ($obstruction)"
            break
          }
        }
      }
    }
  }
  return $faults
}

# obstructions of a master that overlap another on their layer
proc overlapping_obstructions {master} {
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set faults {}
  dict for {layer boxes} $obstructions {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] ox0 oy0 ox1 oy1
        if {$ox0 >= $x1} {
          break
        }
        if {$oy0 < $y1 && $oy1 > $y0} {
          lappend faults "$layer ([lindex $boxes $i]) overlaps ([lindex $boxes $j])"
        }
      }
    }
  }
  return $faults
}
