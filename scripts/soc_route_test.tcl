set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set abstract [expr {[info exists ::env(SOC_ABSTRACT)] ? $::env(SOC_ABSTRACT) : "$::env(VIEW_DIR)/$::env(VIEW_NAME).lef"}]
set reports $::env(SOC_ROUTE_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)
set failures 0

proc fail {message} {
  puts "soc_route: FAIL $message"
  incr ::failures
}

# kit and block abstract
if {![file readable $abstract]} {
  error "soc_route: no abstract $abstract"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "soc_route: $abstract holds no macro $design"
}

# The block sits 25.92 um inside the top die on every side, a common multiple of the track pitches
# and of the row height, so that its pins lie on the top level's tracks.
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round(25.92 * $dbu)}]
set width [$master getWidth]
set height [$master getHeight]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip soc_top]
$block setDefUnits $dbu
ord::design_created
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $platform/openRoad/make_tracks.tcl
set instance [odb::dbInst_create $block $master u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# one top port for each signal pin, on the die edge in line with the pin and on its layer
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $shapes] != 1} {
    fail "[$mterm getName] has [llength $shapes] pin shapes, not one"
    continue
  }
  set shape [lindex $shapes 0]
  set layer [$shape getTechLayer]
  set x0 [expr {[$shape xMin] + $margin}]
  set y0 [expr {[$shape yMin] + $margin}]
  set x1 [expr {[$shape xMax] + $margin}]
  set y1 [expr {[$shape yMax] + $margin}]
  if {[$shape xMin] == 0} {
    set port [list 0 $y0 [expr {$x1 - $x0}] $y1]
  } elseif {[$shape xMax] == $width} {
    set port [list [expr {$die_width - ($x1 - $x0)}] $y0 $die_width $y1]
  } elseif {[$shape yMin] == 0} {
    set port [list $x0 0 $x1 [expr {$y1 - $y0}]]
  } elseif {[$shape yMax] == $height} {
    set port [list $x0 [expr {$die_height - ($y1 - $y0)}] $x1 $die_height]
  } else {
    fail "[$mterm getName] is not on an edge of the block"
    continue
  }
  set net [odb::dbNet_create $block [$mterm getName]]
  set bterm [odb::dbBTerm_create $net [$mterm getName]]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$port
  $bpin setPlacementStatus FIRM
  [$instance findITerm [$mterm getName]] connect $net
  lappend signals $net
}
puts "soc_route: [llength $signals] signal nets of u_block, each to a top port"
if {[llength $signals] == 0} {
  error "soc_route: $design has no signal pin"
}

# pad grid over the block, connected to its M9 straps only
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer Pad -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
define_pdn_grid -name block -macro -instances u_block
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# signal nets only, on the signal layers
set_routing_layers -signal M2-M7
global_route
file delete -force $reports/soc_route_drc.rpt
detailed_route -output_drc $reports/soc_route_drc.rpt -verbose 1

# violations of the detailed router, from its markers and its report
set markers 0
set categories 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
  incr categories
}
if {$categories == 0} {
  fail "the detailed router left no marker category"
}
if {![file readable $reports/soc_route_drc.rpt]} {
  fail "no violation report $reports/soc_route_drc.rpt"
  set reported -1
} else {
  set stream [open $reports/soc_route_drc.rpt]
  set reported [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "soc_route: $markers violations in the markers, $reported in the report"
if {$markers != 0 || $reported != 0} {
  fail "$markers violation markers and $reported reported violations"
}

# wire shapes of a routed net, each with its layer, vias as one group of shapes
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set previous [$decoder getPoint]
      lappend previous [expr {[$layer getWidth] / 2}]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set half [expr {[$layer getWidth] / 2}]
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] $half]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {$previous ne ""} {
        lassign $previous xa ya ea
        lassign $point xb yb eb
        if {$xa == $xb} {
          set box [list [expr {$xa - $half}] [expr {min($ya - $ea, $yb - $eb)}] [expr {$xa + $half}] [expr {max($ya + $ea, $yb + $eb)}]]
        } else {
          set box [list [expr {min($xa - $ea, $xb - $eb)}] [expr {$ya - $half}] [expr {max($xa + $ea, $xb + $eb)}] [expr {$ya + $half}]]
        }
        lappend shapes [list [list [$layer getName] {*}$box]]
      }
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      set group {}
      foreach box [$via getBoxes] {
        lappend group [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes $group
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign $previous x y
      lassign [$decoder getRect] x0 y0 x1 y1
      lappend shapes [list [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
    }
  }
  return $shapes
}

proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc overlaps {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The detailed router accepts a wire that ends on a block pin under an obstruction of the pin's
# layer, which other routers take for a short to the blockage, so the wires are also checked against
# the abstract's obstructions with the clearance that the abstract is written for.
source flow/abstract_check.tcl
set origin [$instance getOrigin]
set obstructions {}
foreach box [$master getObstructions] {
  lassign $origin x y
  dict lappend obstructions [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

# Each net must be one connected piece of wire that overlaps both its top port and the block's pin.
set routed 0
set blocked 0
foreach net $signals {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name has no wire"
    continue
  }
  set terminals {}
  foreach bpin [[$net get1stBTerm] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend terminals [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set iterm [$instance findITerm $name]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign $origin x y
      lappend terminals [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  set groups [wire_shapes $wire]
  set pieces [lmap group $groups {list $group}]
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $pieces] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $pieces] && !$merged} {incr j} {
        set joined 0
        foreach a [concat {*}[lindex $pieces $i]] {
          foreach b [concat {*}[lindex $pieces $j]] {
            if {[touches $a $b]} {
              set joined 1
              break
            }
          }
          if {$joined} {
            break
          }
        }
        if {$joined} {
          lset pieces $i [concat [lindex $pieces $i] [lindex $pieces $j]]
          set pieces [lreplace $pieces $j $j]
          set merged 1
        }
      }
    }
  }
  set reached 0
  foreach terminal $terminals {
    foreach shape [concat {*}[concat {*}$pieces]] {
      if {[overlaps $terminal $shape]} {
        incr reached
        break
      }
    }
  }
  set near ""
  foreach shape [concat {*}$groups] {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} {
      continue
    }
    set clearance [obstruction_clearance [$tech findLayer $layer]]
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction ox0 oy0 ox1 oy1
      if {$ox0 < $x1 + $clearance && $ox1 > $x0 - $clearance && $oy0 < $y1 + $clearance && $oy1 > $y0 - $clearance} {
        set near "$layer wire ($x0 $y0 $x1 $y1) within $clearance of the obstruction ($obstruction)"
        break
      }
    }
    if {$near ne ""} {
      break
    }
  }
  if {$near ne ""} {
    incr blocked
    if {$blocked <= 10} {
      puts "soc_route: $name: $near"
    }
  }
  if {[llength $pieces] != 1 || $reached != 2 || [llength $terminals] != 2 || [$net getITermCount] != 1 || [$net getBTermCount] != 1} {
    fail "$name: [llength $pieces] pieces of wire reach $reached of its [llength $terminals] terminals"
    continue
  }
  incr routed
}
puts "soc_route: $routed of [llength $signals] signal nets routed in one piece from the top port to the block pin"
puts "soc_route: $blocked signal nets with wire within the clearance of an obstruction of the block"
if {$blocked > 0} {
  fail "$blocked signal nets with wire over or next to an obstruction of the block"
}

# nothing but these nets routed
set others {}
foreach net [$block getNets] {
  if {[$net getName] in {VDD VSS}} {
    if {[$net getWire] ne "NULL"} {
      lappend others [$net getName]
    }
  } elseif {[$net getWire] ne "NULL" && [$net getITermCount] + [$net getBTermCount] != 2} {
    lappend others [$net getName]
  } elseif {[llength [$net getSWires]] > 0} {
    lappend others [$net getName]
  }
}
if {[llength [$block getNets]] != [llength $signals] + 2 || [llength $others] > 0} {
  fail "[llength [$block getNets]] nets, [llength $others] other nets routed: [lrange $others 0 4]"
}

# vias from Pad onto the block's M9 straps, each on a strap of its own net
set straps {}
foreach net {VDD VSS} {
  lassign $origin x y
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list M9 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}
foreach net {VDD VSS} {
  set landed 0
  set astray 0
  if {![dict exists $straps $net]} {
    fail "$net has no M9 strap in the abstract"
    continue
  }
  set other [dict get {VDD VSS VSS VDD} $net]
  set covered 0
  set clearance [obstruction_clearance [$tech findLayer M9]]
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "M9" || [[$via getTopLayer] getName] ne "Pad"} {
        continue
      }
      set cut [list M9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set own 0
      foreach strap [dict get $straps $net] {
        if {[overlaps $cut $strap]} {
          set own 1
        }
      }
      foreach strap [dict get $straps $other] {
        if {[overlaps $cut $strap]} {
          set own 0
          incr astray
        }
      }
      incr landed $own
      if {[dict exists $obstructions M9]} {
        foreach obstruction [dict get $obstructions M9] {
          lassign $obstruction ox0 oy0 ox1 oy1
          if {$ox0 < [$sbox xMax] + $clearance && $ox1 > [$sbox xMin] - $clearance && $oy0 < [$sbox yMax] + $clearance && $oy1 > [$sbox yMin] - $clearance} {
            incr covered
            break
          }
        }
      }
    }
  }
  puts "soc_route: $net, $landed vias from Pad onto its [llength [dict get $straps $net]] M9 straps, $covered within the clearance of an M9 obstruction"
  if {$landed == 0 || $astray > 0 || $covered > 0} {
    fail "$net: $landed vias onto its M9 straps, $astray onto the other supply's, $covered next to an obstruction"
  }
}

if {$failures > 0} {
  puts "soc_route: FAIL $failures faults with $abstract"
  exit 1
}
puts "soc_route: PASS $abstract"
