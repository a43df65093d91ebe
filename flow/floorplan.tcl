source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# core sized from the synthesized area, with the scan swap and a repair margin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
    incr flops
  }
}
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
set planned_cells [expr {$cell_area * (1.0 + $::env(REPAIR_MARGIN)) + $flops * $scan_growth}]
set core_area [expr {($planned_cells + $macro_area) / $::env(UTILIZATION)}]

# die at 1.4:1 around that core: (w - 2m)(1.4w - 2m) = core area
set margin $core_margin
set b [expr {-2.0 * $margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
# width on 0.432 um, a common multiple of site and M5 pitch; height on two rows
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {round($aspect_ratio * $die_width / 0.54) * 0.54}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d flops, planned cells %.1f um2" $cell_area $macro_area $flops $planned_cells]
puts [format "floorplan: die %.3f x %.3f um from the synthesized area" $die_width $die_height]
# the outline is fixed at RTL freeze
lassign $frozen_die die_width die_height
puts [format "floorplan: die %.3f x %.3f um, fixed at RTL freeze" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# one tie cell for each constant load
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 1.0 $tie_library/$tie_cell/$tie_port
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# keep-out square with its margin
set keepout_x [expr {$keepout_x_fraction * $die_width}]
set keepout_y [expr {$keepout_y_fraction * $die_height}]
set cut_half [expr {$keepout_size / 2.0 + $keepout_margin}]
set cut_x0 [expr {$keepout_x - $cut_half}]
set cut_y0 [expr {$keepout_y - $cut_half}]
set cut_x1 [expr {$keepout_x + $cut_half}]
set cut_y1 [expr {$keepout_y + $cut_half}]

# macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc overlaps_cut {x0 y0 x1 y1} {
  global cut_x0 cut_y0 cut_x1 cut_y1
  return [expr {$x0 < $cut_x1 && $x1 > $cut_x0 && $y0 < $cut_y1 && $y1 > $cut_y0}]
}

# primitive store: west of centre, pins facing east toward the lanes
set store [macros_of fakeram_256x128]
lassign [macro_size [lindex $store 0]] store_width store_height
set west_strip [expr {max(12.0, 0.10 * $die_width)}]
set column_a [expr {$core_x0 + $west_strip}]
set column_b [expr {$column_a + $store_width + $macro_channel}]
set stack_height [expr {2.0 * $store_height + $macro_channel}]
set stack_y [expr {min(max($core_y0 + $macro_halo, $keepout_y - $stack_height / 2.0), $core_y1 - $macro_halo - $stack_height)}]
if {$stack_y < $core_y0} {
  error "floorplan: two store macros do not stack in a core of [format %.1f [expr {$core_y1 - $core_y0}]] um"
}
place_macro -macro_name [[lindex $store 0] getName] -orientation MY \
  -location [list $column_a $stack_y]
place_macro -macro_name [[lindex $store 1] getName] -orientation MY \
  -location [list $column_a [expr {$stack_y + $store_height + $macro_channel}]]

# third store macro in a second column, clear of the keep-out
set north_y [expr {$cut_y1 + $macro_channel}]
set south_y [expr {$cut_y0 - $macro_channel - $store_height}]
if {$north_y + $store_height <= $core_y1 - $macro_halo} {
  set store_b_y $north_y
} elseif {$south_y >= $core_y0 + $macro_halo} {
  set store_b_y $south_y
} else {
  error "floorplan: no room for the third store macro beside the keep-out"
}
place_macro -macro_name [[lindex $store 2] getName] -orientation MY \
  -location [list $column_b $store_b_y]
set store_east [expr {$column_b + $store_width}]

# region lists: two banks round the list manager, pins facing their channels
set lists [macros_of fakeram7_256x32]
lassign [macro_size [lindex $lists 0]] list_width list_height
set north_count [expr {[llength $lists] / 2}]
# the north bank stands east of the third store macro, the south bank east of the first column
set north_bank_x [expr {$store_east + $macro_channel}]
set south_bank_x $column_b
set centre_y [expr {$die_height / 2.0}]
set north_bank_y [expr {max($centre_y, $cut_y1) + $macro_channel}]
set south_bank_y [expr {min($centre_y, $cut_y0) - $macro_channel - $list_height}]

proc place_bank {macros x y} {
  global list_width macro_channel
  set orientation MY
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    # MY faces the next R0 across a channel, R0 backs onto the next MY
    if {$orientation eq "MY"} {
      set x [expr {$x + $list_width + $macro_channel}]
      set orientation R0
    } else {
      set x [expr {$x + $list_width}]
      set orientation MY
    }
  }
  return $x
}
set north_end [place_bank [lrange $lists 0 [expr {$north_count - 1}]] $north_bank_x $north_bank_y]
set south_end [place_bank [lrange $lists $north_count end] $south_bank_x $south_bank_y]
if {max($north_end, $south_end) > $core_x1 - 2.0 * $macro_channel} {
  error "floorplan: list banks reach the east edge"
}
if {$south_bank_y < $core_y0 + $macro_halo || $north_bank_y + $list_height > $core_y1 - $macro_halo} {
  error "floorplan: list banks do not fit the core height"
}

foreach inst [concat $store $lists] {
  set box [$inst getBBox]
  if {[overlaps_cut [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]} {
    error "floorplan: macro [$inst getName] overlaps the keep-out"
  }
  $inst setPlacementStatus FIRM
}

# rows cut over the keep-out before taps and grid
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  if {![overlaps_cut $row_x0 $row_y0 $row_x1 $row_y1]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([um $cut_x0] - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_origin [expr {$origin_x + (([um $cut_x1] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([um $row_x1] - $east_origin) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}

# taps, with rows cut round the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# placement and M1-M4 routing blockage over the keep-out
odb::dbBlockage_create $block [um $cut_x0] [um $cut_y0] [um $cut_x1] [um $cut_y1]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [um $cut_x0] [um $cut_y0] [um $cut_x1] [um $cut_y1]
}

source flow/scan_swap.tcl

# power grid: rails, sparse M5 and M6, main straps on M8 and M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries vias only, V6 and V7 at the wider cut pitch; four rows keep the stack's M6 and M7 pads
# under the 640 nm that M6 allows across its direction, where a full array under the 1.6 um M8 strap is 1.5 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name ram -macro -cells $rams -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
# the macros draw four fifths of the power: their straps reach M8 directly, or the path runs out over M6
# to the nearest core strap and drops 10%
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
pdngen

# no grid via in the keep-out, nor the via pads that stacks leave there
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x0 [expr {[$sbox xMin] / double($dbu)}]
      set y0 [expr {[$sbox yMin] / double($dbu)}]
      set x1 [expr {[$sbox xMax] / double($dbu)}]
      set y1 [expr {[$sbox yMax] / double($dbu)}]
      set inside [expr {$x0 >= $cut_x0 && $x1 <= $cut_x1 && $y0 >= $cut_y0 && $y1 <= $cut_y1}]
      if {([$sbox isVia] && [overlaps_cut $x0 $y0 $x1 $y1]) || $inside} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "floorplan: $removed grid shapes removed from the keep-out"
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pins by interface and edge
proc ports_matching {patterns {excluded {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $excluded} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set half_height [expr {$die_height / 2.0}]
set_io_pin_constraint -region left:* -group -order -pin_names [ports_matching primitive_*]
set_io_pin_constraint -region right:$half_height-$die_height -group -order -pin_names [ports_matching copy0_*]
set_io_pin_constraint -region right:0-$half_height -group -order -pin_names [ports_matching copy1_*]
set south_fixed {core_clk core_rst_n axi_aclk}
set_io_pin_constraint -region top:* -group -order -pin_names [ports_matching axi_* $south_fixed]
set scan_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_order scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region bottom:* -group -order -pin_names [concat $south_fixed scan_enable $scan_order]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
report_design_area
