# spare groups after global placement, before the chains are stitched (specification, floorplan)
source flow/spare_record.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# where a group may not stand: macros with their halos, the keep-out with its margin, channel mouths
set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
set blocked {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set mouths 0
for {set first 0} {$first < [llength $macro_boxes]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macro_boxes]} {incr second} {
    lassign [lindex $macro_boxes $first] ax0 ay0 ax1 ay1
    lassign [lindex $macro_boxes $second] bx0 by0 bx1 by1
    # side by side: a vertical channel, mouths at its south and north ends
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    set gap_x0 [expr {min($ax1, $bx1)}]
    set gap_x1 [expr {max($ax0, $bx0)}]
    if {$high > $low && $gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 <= $macro_channel + 0.01} {
      foreach end [list $low $high] {
        lappend blocked [list $gap_x0 [expr {$end - $spare_mouth_depth}] $gap_x1 [expr {$end + $spare_mouth_depth}]]
        incr mouths
      }
    }
    # stacked: a horizontal channel, mouths at its west and east ends
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    set gap_y0 [expr {min($ay1, $by1)}]
    set gap_y1 [expr {max($ay0, $by0)}]
    if {$high > $low && $gap_y1 > $gap_y0 && $gap_y1 - $gap_y0 <= $macro_channel + 0.01} {
      foreach end [list $low $high] {
        lappend blocked [list [expr {$end - $spare_mouth_depth}] $gap_y0 [expr {$end + $spare_mouth_depth}] $gap_y1]
        incr mouths
      }
    }
  }
}

# a group's cells stand in rows round its anchor
set group_half_width [expr {$spare_row_width / 2.0 + 0.3}]
set group_half_height 0.6
proc group_fits {x y} {
  global core_box blocked group_half_width group_half_height
  lassign $core_box cx0 cy0 cx1 cy1
  set x0 [expr {$x - $group_half_width}]
  set y0 [expr {$y - $group_half_height}]
  set x1 [expr {$x + $group_half_width}]
  set y1 [expr {$y + $group_half_height}]
  if {$x0 < $cx0 + 0.5 || $y0 < $cy0 + 0.5 || $x1 > $cx1 - 0.5 || $y1 > $cy1 - 0.5} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# the nearest point where a group fits, within a reach, on a 0.2 um grid, or {}: a channel leaves
# 0.4 um round a group
proc nearest_fit {x y reach} {
  if {[group_fits $x $y]} {
    return [list $x $y]
  }
  set steps [expr {int($reach / 0.2)}]
  for {set ring 1} {$ring <= $steps} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
        set px [expr {$x + 0.2 * $dx}]
        set py [expr {$y + 0.2 * $dy}]
        if {[group_fits $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# registers after global placement: centre and clock
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
  set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
  lappend registers [list [$inst getName] [clock_source [$inst findITerm CLK]] $x $y]
}

# groups: {kind x y}, kind core (a core_clk flop), crossing (a flop of each clock, in the crossing box)
# or axi (a flop of each clock, outside it)
set groups {}
proc too_close {x y} {
  global groups spare_spacing
  foreach group $groups {
    lassign $group kind gx gy
    if {abs($x - $gx) + abs($y - $gy) < $spare_spacing} {
      return 1
    }
  }
  return 0
}

# the configuration unit's row across the crossing box
lassign [crossing_box] box_x0 box_y0 box_x1 box_y1
set crossing_y [expr {($box_y0 + $box_y1) / 2.0}]
for {set x [expr {$box_x0 + $spare_crossing_pitch / 2.0}]} {$x < $box_x1} {set x [expr {$x + $spare_crossing_pitch}]} {
  lappend groups [list crossing $x $crossing_y]
}
proc in_crossing_box {x y} {
  global box_x0 box_y0 box_x1 box_y1 group_half_width group_half_height
  return [expr {$x + $group_half_width > $box_x0 && $x - $group_half_width < $box_x1 &&
    $y + $group_half_height > $box_y0 && $y - $group_half_height < $box_y1}]
}

# lattices of diamonds, each point reaching its diamond: the control units' first, then the core's
proc add_lattice {x0 y0 x1 y1 reach} {
  global groups
  set added 0
  set row 0
  for {set y $y0} {$y <= $y1 + 0.001} {set y [expr {$y + $reach}]} {
    set start [expr {$x0 + ($row % 2) * $reach}]
    for {set x $start} {$x <= $x1 + 0.001} {set x [expr {$x + 2.0 * $reach}]} {
      set point [nearest_fit $x $y [expr {$reach / 2.0}]]
      if {$point eq {}} {
        continue
      }
      lassign $point px py
      if {[in_crossing_box $px $py] || [too_close $px $py]} {
        continue
      }
      lappend groups [list core $px $py]
      incr added
    }
    incr row
  }
  return $added
}
foreach pattern $spare_control_units {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name clock x y
    if {[string match $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches the control unit $pattern"
  }
  # the box of the middle 80% in each direction, so that a few registers placed far out don't widen it
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * [llength $xs])}]
  set high [expr {[llength $xs] - 1 - $low}]
  set x0 [lindex $xs $low]
  set y0 [lindex $ys $low]
  set x1 [lindex $xs $high]
  set y1 [lindex $ys $high]
  set added [add_lattice $x0 $y0 $x1 $y1 $spare_control_reach]
  puts [format "spares: %s, %d registers in %.1f %.1f %.1f %.1f, %d groups" $pattern [llength $xs] $x0 $y0 $x1 $y1 $added]
}
lassign $core_box cx0 cy0 cx1 cy1
set added [add_lattice $cx0 $cy0 $cx1 $cy1 $spare_lattice_reach]
puts "spares: $added groups on the core's lattice"

# a register still out of reach of a flop of its clock gets a group of its own beside it
proc reach_of {x y clock} {
  global groups
  set best 1e9
  foreach group $groups {
    lassign $group kind gx gy
    if {$clock eq "axi_aclk" && $kind eq "core"} {
      continue
    }
    set best [expr {min($best, abs($x - $gx) + abs($y - $gy))}]
  }
  return $best
}
set added 0
foreach register $registers {
  lassign $register name clock x y
  if {$clock ni {core_clk axi_aclk}} {
    error "spares: register $name on clock '$clock'"
  }
  if {[reach_of $x $y $clock] <= $spare_cover_reach} {
    continue
  }
  # the group goes to the middle of the registers of the same clock still out of reach round this one,
  # if it reaches this one from there
  set xs {}
  set ys {}
  foreach other $registers {
    lassign $other other_name other_clock other_x other_y
    if {$other_clock eq $clock && abs($other_x - $x) + abs($other_y - $y) <= $spare_cover_reach
        && [reach_of $other_x $other_y $clock] > $spare_cover_reach} {
      lappend xs $other_x
      lappend ys $other_y
    }
  }
  set middle_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set middle_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set point [nearest_fit $middle_x $middle_y [expr {$spare_cover_reach / 2.0}]]
  if {$point eq {} || abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $spare_cover_reach} {
    set point [nearest_fit $x $y $spare_cover_reach]
  }
  if {$point eq {}} {
    error [format "spares: no room for a group within %.1f um of %s at %.1f %.1f" $spare_cover_reach $name $x $y]
  }
  lassign $point px py
  if {[in_crossing_box $px $py]} {
    error "spares: $name is out of reach of the crossing box's groups"
  }
  lappend groups [list [expr {$clock eq "axi_aclk" ? "axi" : "core"}] $px $py]
  incr added
}
puts "spares: $added groups beside registers out of reach"

# the groups' cells, inputs on the group's own tie cells, flops on the clock ports' nets until the tree
set clock_nets {}
foreach clock {core_clk axi_aclk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set enable_net [[$block findBTerm scan_enable] getNet]
set scan_tie_net [$block findNet scan_tie_low]
set region_group [$block findGroup crossing_group]
set site_height 0.27
set record [open $build/reports/3_spares.tsv w]
puts $record "group\tkind\tanchor_x\tanchor_y\tcell\trole\tmaster\tclock"
set index 0
set counts {}
set held {}
foreach group $groups {
  lassign $group kind anchor_x anchor_y
  set prefix [format spare_%03d $index]
  set cells {}
  foreach role {tie_high tie_low} master [list $spare_tie_high $spare_tie_low] {
    lappend cells [list $role $role $master "" 0]
  }
  foreach {cell_kind master tie} $spare_logic {
    lappend cells [list $cell_kind logic $master $tie 0]
  }
  lappend cells [list flop_core flop $spare_flop core_clk [expr {$kind eq "crossing"}]]
  if {$kind ne "core"} {
    lappend cells [list flop_axi flop $spare_flop axi_aclk [expr {$kind eq "crossing"}]]
  }

  set tie_nets {}
  foreach level {high low} {
    # a net may not share its name with a cell, or the netlist doesn't compile
    dict set tie_nets $level [odb::dbNet_create $block ${prefix}_$level]
  }
  set cursor_x [expr {$anchor_x - $spare_row_width / 2.0}]
  set row_y [expr {$cy0 + round(($anchor_y - $cy0) / $site_height) * $site_height}]
  foreach cell $cells {
    lassign $cell cell_kind role master_name attachment crossing
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$cell_kind]
    set width [to_um [$master getWidth]]
    if {$cursor_x + $width > $anchor_x + $spare_row_width / 2.0 && $cursor_x > $anchor_x - $spare_row_width / 2.0} {
      set cursor_x [expr {$anchor_x - $spare_row_width / 2.0}]
      set row_y [expr {$row_y + $site_height}]
    }
    $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
    switch $role {
      tie_high {
        [$inst findITerm H] connect [dict get $tie_nets high]
      }
      tie_low {
        [$inst findITerm L] connect [dict get $tie_nets low]
      }
      logic {
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            [$inst findITerm [$mterm getName]] connect [dict get $tie_nets $attachment]
          }
        }
      }
      flop {
        [$inst findITerm D] connect [dict get $tie_nets low]
        [$inst findITerm CLK] connect [dict get $clock_nets $attachment]
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $scan_tie_net
      }
    }
    # Logic spares, ties and tie nets are held. Flops stay free, since the tree builder connects their clock pins and a
    # repair can't buffer a net with a dont_touch load; no repair resizes them, as every scan flop is dont_use.
    if {$role ne "flop"} {
      lappend held $inst
    }
    if {$kind eq "crossing"} {
      $region_group addInst $inst
    }
    set flop_clock [expr {$role eq "flop" ? $attachment : ""}]
    odb::dbStringProperty_create $inst spare [dict create group $index kind $cell_kind master $master_name role $role \
      clock $flop_clock crossing $crossing anchor [list $anchor_x $anchor_y]]
    puts $record [format "%d\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $index $kind $anchor_x $anchor_y [$inst getName] $role $master_name $flop_clock]
    dict incr counts $role
    dict incr counts "$role [expr {$role eq "logic" ? $cell_kind : $master_name}]"
  }
  lappend held {*}[dict values $tie_nets]
  incr index
}
close $record
# supplies first: global_connect passes over dont_touch cells
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

set kinds {}
foreach group $groups {
  dict incr kinds [lindex $group 0]
}
set area 0.0
foreach inst [spare_insts] {
  set master [$inst getMaster]
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "spares: %d groups (%s), %d cells, %.2f um2, %d channel mouths kept clear" [llength $groups] $kinds \
  [llength [spare_insts]] $area $mouths]
