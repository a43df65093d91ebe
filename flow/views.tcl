set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set name $::env(VIEW_NAME)
set views $::env(VIEW_BUILD)/views

read_db $::env(VIEW_BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# abstract
set lef_file $views/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The keep-out's square is cut out of the obstructions on the layers that the block leaves empty
# there (its own routing obstructions and the implants), so that the SoC can place its monitor in it.
set cutouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend cutouts [[$box getTechLayer] getName] $keepout
}
if {[dict size $cutouts] == 0} {
  error "views: no routing obstruction over the keep-out"
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    dict lappend cutouts [$layer getName] $keepout
  }
}
set keepout_layers [dict keys $cutouts]

# Each pin is cut out of its layer's obstruction with the clearance around it and up to the die
# edge, so that the SoC can reach it in line from outside the block.
set die [$block getDieArea]
source flow/abstract_check.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [obstruction_clearance $layer]
      set x0 [expr {[$box xMin] == [$die xMin] ? [$die xMin] : [$box xMin] - $clearance}]
      set y0 [expr {[$box yMin] == [$die yMin] ? [$die yMin] : [$box yMin] - $clearance}]
      set x1 [expr {[$box xMax] == [$die xMax] ? [$die xMax] : [$box xMax] + $clearance}]
      set y1 [expr {[$box yMax] == [$die yMax] ? [$die yMax] : [$box yMax] + $clearance}]
      dict lappend cutouts [$layer getName] [list $x0 $y0 $x1 $y1]
    }
  }
}

# The M9 straps are open from above for the SoC's vias from Pad. The M8 straps stay obstructed
# and are left out of the supply pins, because the SoC can reach them only through M9.
set supply_layer M9
set clearance [obstruction_clearance [$tech findLayer $supply_layer]]
foreach net {VDD VSS} {
  set straps 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        dict lappend cutouts $supply_layer [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "views: $net has no strap on $supply_layer"
  }
}

# die less cut-outs as slabs across one axis, each slab's free spans merged with the same spans of
# the slab before; the axis with fewer rectangles is kept
proc free_rectangles {die cutouts axis} {
  if {$axis eq "x"} {
    set swap {{x0 y0 x1 y1} {list $y0 $x0 $y1 $x1}}
    set die [apply $swap {*}$die]
    set cutouts [lmap cutout $cutouts {apply $swap {*}$cutout}]
  }
  lassign $die xmin ymin xmax ymax
  set cutouts [lmap cutout $cutouts {
    lassign $cutout x0 y0 x1 y1
    list [expr {max($x0, $xmin)}] [expr {max($y0, $ymin)}] [expr {min($x1, $xmax)}] [expr {min($y1, $ymax)}]
  }]
  set edges [list $ymin $ymax]
  foreach cutout $cutouts {
    lappend edges [lindex $cutout 1] [lindex $cutout 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set growing {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach cutout $cutouts {
      lassign $cutout x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top && $x1 > $x0} {
        lappend spans [list $x0 $x1]
      }
    }
    set free {}
    set x $xmin
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $xmax} {
      lappend free [list $x $xmax]
    }
    set next {}
    foreach span $free {
      if {[dict exists $growing $span]} {
        set index [dict get $growing $span]
        lset rectangles $index 3 $top
      } else {
        set index [llength $rectangles]
        lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $top]
      }
      dict set next $span $index
    }
    set growing $next
  }
  if {$axis eq "x"} {
    set rectangles [lmap rectangle $rectangles {apply $swap {*}$rectangle}]
  }
  return $rectangles
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# obstructions and supply pins rewritten
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set full [lmap value $die_box {microns $value}]
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set written {}
set section ""
set layer ""
set obstruction_layers {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set section [lindex $words 1]
  } elseif {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && $words eq "END"} {
    foreach layer $obstruction_layers {
      lappend written "    LAYER $layer ;"
      set cut [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
      set by_x [free_rectangles $die_box $cut x]
      set by_y [free_rectangles $die_box $cut y]
      foreach rectangle [expr {[llength $by_x] < [llength $by_y] ? $by_x : $by_y}] {
        lappend written "     RECT  [join [lmap value $rectangle {microns $value}] { }] ;"
      }
    }
    set section ""
    set layer ""
  } elseif {$section ne "" && $words eq [list END $section]} {
    set section ""
    set layer ""
  }
  if {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$section eq "OBS" && $layer ne ""} {
    if {[lindex $words 0] eq "LAYER"} {
      lappend obstruction_layers $layer
    } elseif {[lindex $words 0] eq "RECT" && [lmap value [lrange $words 1 4] {format %.3f $value}] ne $full} {
      error "views: the obstruction on $layer is not the whole die: $line"
    }
    continue
  }
  if {$section in {VDD VSS} && $layer eq "M8" && [lindex $words 0] in {LAYER RECT}} {
    continue
  }
  lappend written $line
}
foreach layer [dict keys $cutouts] {
  if {$layer ni $obstruction_layers} {
    error "views: cut-outs on $layer, which the abstract does not obstruct"
  }
}
set stream [open $lef_file w]
puts -nonewline $stream [join $written "\n"]
close $stream

# the abstract read back into a database of its own
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $check_db $lef_file
set master [$check_db findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "views: $lef_file holds no macro $::env(DESIGN)"
}
set faults [concat [pins_under_obstructions $master] [overlapping_obstructions $master]]
if {[llength $faults] > 0} {
  error "views: [llength $faults] faults in $lef_file, first [lindex $faults 0]"
}
set counts {}
foreach box [$master getObstructions] {
  dict incr counts [[$box getTechLayer] getName]
}
set m8 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M8"} {
        incr m8
      }
    }
  }
}
if {$m8 > 0} {
  error "views: $m8 pin shapes on M8"
}
puts "views: $lef_file, obstructions [join [lmap {layer count} $counts {format "%s %d" $layer $count}] {, }]"
puts "views: keep-out open on [join $keepout_layers { }], pins clear by [join [lmap layer {M4 M5 M9} {format "%s %d" $layer [obstruction_clearance [$tech findLayer $layer]]}] {, }] dbu"

# parasitics; the kit has one extraction rule set, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$name.spef
puts "views: $views/$name.spef"
