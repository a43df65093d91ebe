source flow/crossings.tcl

# the clock nets from each crossing register's clock pin back to its clock port, {net name dbNet}
proc crossing_clock_nets {} {
  set nets [dict create]
  dict for {clock names} [crossing_clock_pins] {
    foreach name $names {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          if {[llength [$net getBTerms]] == 0} {
            error "crossing_clock_nets: [$net getName] above $name has neither a driver nor a port"
          }
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set net [[$inst findITerm A] getNet]
        } else {
          error "crossing_clock_nets: the clock of $name passes [$inst getName] ($master)"
        }
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "crossing_clock_nets: no crossing register found"
  }
  return $nets
}

# {x0 y0 x1 y1} of every routed shape of a net, vias included
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# {instance name 1}: the cells that the size step keeps out, so that its route leaves the clock wires
# above the crossing registers where they are. The detailed router moves unchanged nets beside the
# nets that it routes again, whatever their wire type or dont_touch. In run r18 it moved trunk nets
# of axi_aclk, and the axi_aclk crossing registers were clocked up to 0.95 ps earlier. The cells are
# those on the clock nets from the crossing registers to the clock ports and those on every net with
# a wire within DISTANCE um of theirs. Every net that r18's size step moved lay within 1 um of a
# rerouted net.
proc crossing_clock_guard_insts {distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDefUnits])}]
  set bin [expr {max(2 * $reach, 2 * [$block getDefUnits])}]

  # guarded wires, by bin
  set clock_nets [crossing_clock_nets]
  set bins [dict create]
  dict for {name net} $clock_nets {
    set boxes [wire_boxes $net]
    if {[llength $boxes] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "crossing_clock_guard_insts: clock net $name has no wires (an unrouted database)"
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set grown [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      for {set i [expr {[lindex $grown 0] / $bin}]} {$i <= [lindex $grown 2] / $bin} {incr i} {
        for {set j [expr {[lindex $grown 1] / $bin}]} {$j <= [lindex $grown 3] / $bin} {incr j} {
          dict lappend bins $i,$j $grown
        }
      }
    }
  }

  # nets with a wire near them
  set guarded [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      dict set guarded [$net getName] $net
      continue
    }
    set near 0
    foreach box [wire_boxes $net] {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$near} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$near} {incr j} {
          if {![dict exists $bins $i,$j]} {
            continue
          }
          foreach grown [dict get $bins $i,$j] {
            lassign $grown gx0 gy0 gx1 gy1
            if {$gx0 <= $x1 && $x0 <= $gx1 && $gy0 <= $y1 && $y0 <= $gy1} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        dict set guarded [$net getName] $net
        break
      }
    }
  }

  set insts [dict create]
  dict for {name net} $guarded {
    foreach iterm [$net getITerms] {
      dict set insts [[$iterm getInst] getName] 1
    }
  }
  puts [format "crossing_clock_guard_insts: %d clock nets of the crossing registers, %d nets within %.2f um of them, %d cells" \
    [dict size $clock_nets] [expr {[dict size $guarded] - [dict size $clock_nets]}] $distance [dict size $insts]]
  return $insts
}
