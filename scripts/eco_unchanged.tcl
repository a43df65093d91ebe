# compared nets, and layers that must hold shapes
set grid_nets {VDD VSS}
set required_layers {M1 M2 M5 M6}
set top_layer M7

proc fail {message} {
  puts "eco_unchanged: FAIL $message"
  exit 1
}

# both databases apart from the session's own
foreach variable {START_DB ECO_DB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail "no database in $variable"
  }
  set database($variable) [odb::dbDatabase_create]
  if {[catch {odb::read_db $database($variable) $::env($variable)} message]} {
    fail "$variable $::env($variable) cannot be read: $message"
  }
  set chip [$database($variable) getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$variable $::env($variable) holds no block"
  }
  set block($variable) [$chip getBlock]
}
set dbu [$block(START_DB) getDefUnits]
if {[$block(ECO_DB) getDefUnits] != $dbu} {
  fail "database units differ: $dbu in the start, [$block(ECO_DB) getDefUnits] in the revision"
}

proc microns {values} {
  set result {}
  foreach value $values {
    lappend result [expr {$value / double($::dbu)}]
  }
  return $result
}

# macros by name: master, origin, orientation, placement status
proc macros_of {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [concat [$master getName] [microns [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $macros
}

# grid shapes on M1 to M7 and vias up to M8, by net and layer, a via under its cut layer with its definition
proc grid_of {block} {
  set shapes [dict create]
  set top_level [[[[$block getDataBase] getTech] findLayer $::top_layer] getRoutingLevel]
  foreach net_name $::grid_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [microns [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set bottom [$via getBottomLayer]
          if {[$bottom getRoutingLevel] > $top_level} {
            continue
          }
          set layer [[$bottom getUpperLayer] getName]
          set shape [concat [$via getName] $box]
        } else {
          set layer [[$sbox getTechLayer] getName]
          if {[[$sbox getTechLayer] getRoutingLevel] > $top_level} {
            continue
          }
          set shape $box
        }
        dict incr shapes [list $net_name $layer $shape]
      }
    }
  }
  return $shapes
}

# macros
set start_macros [macros_of $block(START_DB)]
set eco_macros [macros_of $block(ECO_DB)]
if {[dict size $start_macros] == 0 || [dict size $eco_macros] == 0} {
  fail "no macros: [dict size $start_macros] in the start, [dict size $eco_macros] in the revision"
}
set macro_failures 0
foreach name [lsort -dictionary -unique [concat [dict keys $start_macros] [dict keys $eco_macros]]] {
  set start [expr {[dict exists $start_macros $name] ? [dict get $start_macros $name] : "missing"}]
  set eco [expr {[dict exists $eco_macros $name] ? [dict get $eco_macros $name] : "missing"}]
  if {$start eq $eco} {
    puts "eco_unchanged: macro $name $start unchanged"
  } else {
    puts "eco_unchanged: macro $name differs, start $start, revision $eco"
    incr macro_failures
  }
}

# groups of net and layer in tech layer order, the required ones always present
set start_shapes [grid_of $block(START_DB)]
set eco_shapes [grid_of $block(ECO_DB)]
set group_shapes [dict create]
foreach net_name $grid_nets {
  foreach layer $required_layers {
    dict set group_shapes [list $net_name $layer] {}
  }
}
foreach key [concat [dict keys $start_shapes] [dict keys $eco_shapes]] {
  dict lappend group_shapes [lrange $key 0 1] [lindex $key 2]
}
set layer_order [dict create]
foreach layer [[$database(START_DB) getTech] getLayers] {
  dict set layer_order [$layer getName] [dict size $layer_order]
}
set groups [lsort -command {apply {{a b} {
  set by_net [string compare [lindex $a 0] [lindex $b 0]]
  if {$by_net != 0} {
    return $by_net
  }
  return [expr {[dict get $::layer_order [lindex $a 1]] - [dict get $::layer_order [lindex $b 1]]}]
}}} [dict keys $group_shapes]]

# shapes compared as multisets, so a doubled shape also counts
set empty_layers 0
set shape_failures 0
foreach group $groups {
  lassign $group net_name layer
  set start_count 0
  set eco_count 0
  set differences {}
  foreach shape [lsort -unique [dict get $group_shapes $group]] {
    set key [list $net_name $layer $shape]
    set in_start [expr {[dict exists $start_shapes $key] ? [dict get $start_shapes $key] : 0}]
    set in_eco [expr {[dict exists $eco_shapes $key] ? [dict get $eco_shapes $key] : 0}]
    incr start_count $in_start
    incr eco_count $in_eco
    for {set i $in_eco} {$i < $in_start} {incr i} {
      lappend differences "eco_unchanged:   $net_name $layer missing in the revision: $shape"
    }
    for {set i $in_start} {$i < $in_eco} {incr i} {
      lappend differences "eco_unchanged:   $net_name $layer added in the revision: $shape"
    }
  }
  set line "eco_unchanged: grid $net_name $layer $start_count shapes in the start, $eco_count in the revision"
  if {[llength $differences] > 0} {
    puts "$line, [llength $differences] [expr {[llength $differences] == 1 ? "difference" : "differences"}]"
    puts [join $differences \n]
    incr shape_failures [llength $differences]
  } elseif {$layer in $required_layers && $start_count == 0} {
    puts "$line, empty"
    incr empty_layers
  } else {
    puts "$line, unchanged"
  }
}

set macro_count [dict size $start_macros]
set shape_count [tcl::mathop::+ 0 {*}[dict values $start_shapes]]
if {$macro_failures > 0 || $empty_layers > 0 || $shape_failures > 0} {
  puts "eco_unchanged: FAIL $macro_failures of $macro_count macros changed, $empty_layers required layers empty, $shape_failures grid shape differences"
  exit 1
}
puts "eco_unchanged: PASS $macro_count macros and $shape_count grid shapes of [join $grid_nets " and "] unchanged"
