source flow/settings.tcl
source flow/clock_source.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$ram.lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# outline
set ratio [expr {($die_y1 - $die_y0) / double($die_x1 - $die_x0)}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail "outline is [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um, height over width [format %.3f $ratio], not $aspect_ratio"
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$used / $core_area}]
# the band holds the placed database to the outline's derivation. The final layout's figure is reported
# only, since the tree, hold repair and port buffers add cells inside the fixed outline.
lassign $utilization_range low high
if {$stage eq "place" && ($utilization < $low || $utilization > $high)} {
  fail [format "utilization %.2f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
if {$unplaced > 0 && $stage ne "floorplan"} {
  fail "$unplaced instances are not placed"
}

# keep-out square with its margin
set half [expr {round(($keepout_size / 2.0 + $keepout_margin) * $dbu)}]
set centre_x [expr {$die_x0 + round($keepout_x_fraction * ($die_x1 - $die_x0))}]
set centre_y [expr {$die_y0 + round($keepout_y_fraction * ($die_y1 - $die_y0))}]
set ko_x0 [expr {$centre_x - $half}]
set ko_y0 [expr {$centre_y - $half}]
set ko_x1 [expr {$centre_x + $half}]
set ko_y1 [expr {$centre_y + $half}]
proc in_keepout {box} {
  global ko_x0 ko_y0 ko_x1 ko_y1
  return [expr {[$box xMin] < $ko_x1 && [$box xMax] > $ko_x0 && [$box yMin] < $ko_y1 && [$box yMax] > $ko_y0}]
}
set keepout_text "keep-out ([um $ko_x0] [um $ko_y0]) to ([um $ko_x1] [um $ko_y1])"

set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] instances in the $keepout_text: [lrange $intruders 0 9]"
}
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    fail "row [$row getName] crosses the $keepout_text"
  }
}

set low_layers {M1 M2 M3 M4}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_keepout $sbox]} {
        continue
      }
      if {[$sbox isVia]} {
        fail "grid via of [$net getName] at ([um [$sbox xMin]] [um [$sbox yMin]]) in the $keepout_text"
      } elseif {[[$sbox getTechLayer] getName] in $low_layers} {
        fail "[[$sbox getTechLayer] getName] shape of [$net getName] at ([um [$sbox xMin]] [um [$sbox yMin]]) in the $keepout_text"
      }
    }
  }
}

# routed signal wires on M1 to M4, once there are any
set routed 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set layer ""
  set previous {}
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq {}} {
        set previous $point
      }
      lassign $previous x0 y0
      lassign $point x1 y1
      if {$layer in $low_layers && min($x0, $x1) < $ko_x1 && max($x0, $x1) > $ko_x0 && min($y0, $y1) < $ko_y1 && max($y0, $y1) > $ko_y0} {
        fail "$layer wire of [$net getName] in the $keepout_text"
        break
      }
      set previous $point
    }
    set op [$decoder next]
  }
}
odb::delete_dbWireDecoder $decoder

# the blockages that keep placement and routing out
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0 && [$box xMax] >= $ko_x1 && [$box yMax] >= $ko_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the $keepout_text"
}
foreach layer $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0 && [$box xMax] >= $ko_x1 && [$box yMax] >= $ko_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no $layer routing blockage covers the $keepout_text"
  }
}

# pins on their edges
proc pin_edge {name} {
  if {$name in {core_clk core_rst_n axi_aclk} || [string match scan_* $name]} {
    return south
  }
  if {[string match primitive_* $name]} {
    return west
  }
  if {[string match copy0_* $name]} {
    return east_north
  }
  if {[string match copy1_* $name]} {
    return east_south
  }
  if {[string match axi_* $name]} {
    return north
  }
  return ""
}
set mid_y [expr {($die_y0 + $die_y1) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $name]
  if {$edge eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      switch $edge {
        west {set ok [expr {[$box xMin] == $die_x0}]}
        north {set ok [expr {[$box yMax] == $die_y1}]}
        south {set ok [expr {[$box yMin] == $die_y0}]}
        east_north {set ok [expr {[$box xMax] == $die_x1 && [$box yMin] >= $mid_y}]}
        east_south {set ok [expr {[$box xMax] == $die_x1 && [$box yMax] <= $mid_y}]}
      }
      if {!$ok} {
        fail "port $name at ([um [$box xMin]] [um [$box yMin]]) is off its $edge edge"
      }
    }
  }
}

# macros: R0 or MY, pin edge facing a logic channel, never the die edge
set channel [expr {round($macro_channel * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, not R0 or MY"
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set east_pins 0
  foreach x $pin_x {
    if {$x > $centre} {
      incr east_pins
    }
  }
  if {$east_pins != 0 && $east_pins != [llength $pin_x]} {
    fail "macro $name has pins on both vertical edges"
    continue
  }
  if {$east_pins > 0} {
    set front_x0 [$box xMax]
    set front_x1 [expr {[$box xMax] + $channel}]
  } else {
    set front_x0 [expr {[$box xMin] - $channel}]
    set front_x1 [$box xMin]
  }
  if {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]} {
    fail "macro $name has its pin edge within [um $channel] um of the die edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "macro [$other getName] blocks the channel in front of the pins of $name"
    }
  }
}

# signal and clock routing layers in the flow settings
proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "unknown layer $name"
  }
  return [$layer getRoutingLevel]
}
lassign $signal_layer_limit limit_low limit_high
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign $range bottom top
  if {[layer_level $bottom] < [layer_level $limit_low] || [layer_level $top] > [layer_level $limit_high]} {
    fail "$kind routing on $bottom to $top leaves $limit_low to $limit_high"
  }
}
if {[lindex $signal_layers 1] ne $limit_high} {
  fail "signal routing stops at [lindex $signal_layers 1], not $limit_high"
}

# scan chains: one domain each, within the limit, every scan flop on exactly one
proc scan_loads {net} {
  # scan inputs and ports reached from a net through buffers and inverters
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 1} {
  if {$stage ne "floorplan"} {
    fail "scan chains are not stitched: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
  } else {
    puts "check_floorplan: note: scan chains not stitched yet, not judged"
  }
} else {
  set on_chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail "port scan_in\[$chain\] is missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set ended ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set ended [$load getName]
        break
      }
      set flop [$load getInst]
      if {[dict exists $on_chains [$flop getName]]} {
        fail "flop [$flop getName] is on chain $chain and chain [dict get $on_chains [$flop getName]]"
        break
      }
      dict set on_chains [$flop getName] $chain
      incr length
      dict set domains [clock_source [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends at '$ended', not scan_out\[$chain\]"
    }
    set domains [dict keys $domains]
    if {[llength $domains] != 1} {
      fail "chain $chain crosses clock domains: $domains"
    } elseif {$chain ni [dict get $scan_domain_chains [lindex $domains 0]]} {
      fail "chain $chain runs on [lindex $domains 0], which the plan gives chains [dict get $scan_domain_chains [lindex $domains 0]]"
    }
    if {$length > $scan_chain_limit} {
      fail "chain $chain has $length flops, over $scan_chain_limit"
    }
    puts "check_floorplan: chain $chain: $length flops on $domains"
  }
  if {[dict size $on_chains] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops are on no chain"
  }
}

# crossing registers of both clocks inside their box under the north edge
source flow/crossings.tcl
if {$stage ne "floorplan"} {
  set group [$block findGroup crossing_group]
  if {$group eq "NULL" || [llength [$group getInsts]] == 0} {
    fail "no crossing registers in the group crossing_group"
  } else {
    lassign [lmap value [crossing_box] {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
    set outside 0
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $box_x0 || [$box xMax] > $box_x1 || [$box yMin] < $box_y0 || [$box yMax] > $box_y1} {
        if {$outside < 5} {
          fail "crossing register [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is outside ([um $box_x0], [um $box_y0]) to ([um $box_x1], [um $box_y1])"
        }
        incr outside
      }
    }
    if {$outside > 5} {
      fail "[expr {$outside - 5}] more crossing registers outside their box"
    }
    puts "check_floorplan: [llength [$group getInsts]] crossing registers, $outside outside their box"
  }
}

puts [format "check_floorplan: utilization %.2f%%, %d macros, %d routed nets, %d scan flops" [expr {100 * $utilization}] [llength $macros] $routed $scan_flops]
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
