# The power recovery pass on the base's routed database, after the functional pass and its threshold
# repair. One step a session (POWER_STEP):
#   size  smaller drive strengths of the same function and threshold, no wider than the old cell, at
#         its origin; the nets of the resized cells lose their wires and get new guides from an
#         incremental global route (eco/route_rounds.sh routes them, eco/route_finish.tcl fills and
#         extracts);
#   vt    RVT twins of the same footprint and pin shapes for LVT and SLVT cells, registers included,
#         on the size step's extraction; no net or wire changes.
# Every change is judged at the revision's period (CLOCK_PERIOD_PS, 909 ps), since the revision's
# pass can only swap cells back: a cell changes only if every path through it keeps POWER_BAND_PS of
# setup slack at the slow corner with scan enable at 0. A change is undone if a hold endpoint at the
# fast corner, scan enable free, that the change reaches falls below POWER_HOLD_FLOOR_PS and below its
# own start, or if it leaves a slew, capacitance or fanout violation. The clock network, clock gates,
# delay cells, ties, macros, the cells between each port and its first or last register, those
# registers included, and the spares of the insertion record are left out, all found by query.
source flow/setup.tcl
source eco/power_common.tcl
source eco/power_clock_guard.tcl

set step $::env(POWER_STEP)
set start_db $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
set stage $::env(ECO_STAGE)
set band $::env(POWER_BAND_PS)
set hold_floor $::env(POWER_HOLD_FLOOR_PS)
set period $::env(CLOCK_PERIOD_PS)
set reports $build/reports
file mkdir $reports $build/eco
if {$step ni {size vt}} {
  error "power_recovery: POWER_STEP is $step, not size or vt"
}

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "power_recovery: step %s at %.1f ps, setup band %.1f ps, hold floor %.1f ps" $step $::core_period $band $hold_floor]

# ---- queries

proc sta_cell {inst} {
  return [get_cells [$inst getName]]
}

# worst setup slack of any path through the cell, in ps
proc setup_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta_cell $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst {corner kind} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}
}

proc leakage_uw {} {
  # the standard cells' leakage at the slow corner, in uW: it needs no activity
  set total 0.0
  foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    set power [sta::instance_power $inst [sta::find_scene slow]]
    set total [expr {$total + [lindex $power 2]}]
  }
  return [expr {1e6 * $total}]
}

# pins that break a slew, capacitance or fanout limit at either corner
proc electrical_violators {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text] {
    lappend pins $pin
  }
  if {[regexp -all {VIOLATED} $text] != [llength $pins]} {
    error "power_recovery: unread lines in the $kind report:\n$text"
  }
  return $pins
}

proc figures {label} {
  global band
  set_case_analysis 0 [get_ports scan_enable]
  set setup [worst slow max]
  set under [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $band]]
  unset_case_analysis [get_ports scan_enable]
  set hold [worst fast min]
  set electrical [lmap kind {slew capacitance fanout} {llength [electrical_violators $kind]}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set area [expr {$area / $dbu / $dbu}]
  set line [format "%s: setup %.1f ps (SS, %d endpoints under the band), hold %.1f ps (FF), slew/cap/fanout violations %d/%d/%d, logic cell area %.2f um2, leakage %.1f uW (SS)" \
    $label $setup $under $hold {*}$electrical $area [leakage_uw]]
  puts "power_recovery: $line"
  return $line
}

# the cells that the pass may change
proc candidates {} {
  global step
  set keep [dict merge [clock_network_insts] [port_cone_insts {scan_enable}]]
  # The size step's route remakes the wires of unchanged nets near the rerouted ones, clock nets too:
  # in r18 it moved the pin connections of 36 clock nets above the crossing registers' leaves and the
  # coupling of others, 1.0 ps of skew between the trees. Cells on nets within 1 um of those clock nets
  # keep their size; every net that r18's route moved lay within 1 um of a rerouted one.
  if {$step eq "size"} {
    set keep [dict merge $keep [crossing_clock_guard_insts 1.0]]
  }
  set spares [spare_names]
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      continue
    }
    if {[regexp {^(ICG|HB|TIE)} [$master getName]] || [dict exists $keep [$inst getName]] || [dict exists $spares [$inst getName]]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    lappend result $inst
  }
  return [list $result [dict size $keep] [dict size $spares]]
}

proc signal_terms {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# RVT twins first, then LVT for an SLVT cell: the same footprint and pin shapes
proc slower_twins {master} {
  global twin_cache
  set key [$master getName]
  if {![info exists twin_cache($key)]} {
    set twin_cache($key) [find_slower_twins $master]
  }
  return $twin_cache($key)
}
proc find_slower_twins {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set twins {}
  foreach suffix [expr {$flavour eq "SL" ? {R L} : {R}}] {
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_$suffix]
    if {$twin ne "NULL" && [pin_shapes $twin] eq [pin_shapes $master]} {
      lappend twins $twin
    }
  }
  return $twins
}

# smaller drives of the same function and threshold, smallest first: the same stem of the name and
# signal pins, allowed to the flow (no *xp* or *x1p* cell), no wider than the old cell
proc smaller_masters {master} {
  global smaller_cache
  set key [$master getName]
  if {![info exists smaller_cache($key)]} {
    set smaller_cache($key) [find_smaller_masters $master]
  }
  return $smaller_cache($key)
}
proc find_smaller_masters {master} {
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> stem size f flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [$other getName] -> other_stem other_size other_f other_flavour]} {
        continue
      }
      if {$other_stem ne $stem || $other_flavour ne $flavour || $other_size >= $size} {
        continue
      }
      if {[$other getWidth] > [$master getWidth] || [signal_terms $other] ne [signal_terms $master]} {
        continue
      }
      lappend found [list $other $other_size]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

set changed [dict create]
proc change {inst master} {
  global changed
  set name [$inst getName]
  if {![dict exists $changed $name]} {
    dict set changed $name [[$inst getMaster] getName]
  }
  replace_cell [sta_cell $inst] [lindex [get_lib_cells */[$master getName]] 0]
  if {[[$inst getMaster] getName] eq [dict get $changed $name]} {
    dict unset changed $name
  }
}
proc undo {name} {
  global changed
  if {![dict exists $changed $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  change $inst [[ord::get_db] findMaster [dict get $changed $name]]
  return 1
}

# the changed cells that drive the cell's inputs
proc changed_input_drivers {inst} {
  global changed
  set names {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && [dict exists $changed [[$driver getInst] getName]]} {
        lappend names [[$driver getInst] getName]
      }
    }
  }
  return $names
}

# the changed cells that a path reaches: its own cells; the changed drivers of its cells' other inputs,
# whose slower transitions OpenSTA carries to the cells' outputs; and with_loads the changed loads of
# its nets, whose smaller input capacitance makes the path faster (hold)
proc changed_on_path {path_end with_loads} {
  global changed
  set names {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $changed [$inst getName]]} {
      lappend names [$inst getName]
    }
    if {[$iterm isInputSignal]} {
      lappend names {*}[changed_input_drivers $inst]
    }
    if {$with_loads && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[dict exists $changed $load_name]} {
          lappend names $load_name
        }
      }
    }
  }
  return [lsort -unique $names]
}

# the changed drivers one cell further back, behind the drivers of the path's side inputs: their
# slower transitions reach the path through those drivers, which carry them on
proc changed_behind_path {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach side [[$iterm getInst] getITerms] {
      if {![$side isInputSignal] || [$side getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$side getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend names {*}[changed_input_drivers [$driver getInst]]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# the changes that a path under the band gives back: those on it, or where it has none and has lost
# slack since the start, those one cell further back
proc changed_for_setup {path_end setup_start} {
  set names [changed_on_path $path_end 0]
  set name [get_full_name [get_property $path_end endpoint]]
  if {[llength $names] == 0 && (![dict exists $setup_start $name] || [get_property $path_end slack] < [dict get $setup_start $name] - 0.05)} {
    set names [changed_behind_path $path_end]
  }
  return $names
}

# ---- start

set before [figures "start"]
lassign [candidates] cells kept spares
puts "power_recovery: [llength $cells] candidate cells, $kept cells kept out (clock network, port cones, and in the size step the cells near the crossing registers' clock nets), $spares spare cells left out"

# hold endpoints near the floor before any change, scan enable free
set hold_start [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$hold_floor + 5.0}]] {
  dict set hold_start [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# setup endpoints under the band before any change, scan enable at 0
set_case_analysis 0 [get_ports scan_enable]
set setup_start [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $band] {
  dict set setup_start [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
unset_case_analysis [get_ports scan_enable]

if {$step eq "size"} {
  # fillers leave for the global router's incremental run, and come back in eco/route_finish.tcl
  remove_fillers
  global_route -start_incremental
}

# ---- changes in tiers of slack, the most slack first. Each tier changes every cell whose paths all
# keep the tier's slack, times the block again, and undoes this tier's changes on each path that fell
# under the band; a cell whose change was undone may take its next option at a lower tier.
set_case_analysis 0 [get_ports scan_enable]
set eligible {}
set option_count [dict create]
foreach inst $cells {
  set options [expr {$step eq "size" ? [smaller_masters [$inst getMaster]] : [slower_twins [$inst getMaster]]}]
  if {[llength $options] > 0} {
    lappend eligible [list $inst $options]
    dict set option_count [$inst getName] [llength $options]
  }
}
puts "power_recovery: [llength $eligible] candidate cells have a $step option"
set tiers {}
foreach tier {400 300 200 150 100 75 60 50 40 35 30 25 20} {
  if {$tier > $band} {
    lappend tiers $tier
  }
}
lappend tiers $band
set next_option [dict create]
set given_back [dict create]
set decided [dict create]
foreach tier $tiers {
  # the tier's cells, chosen on one timing of the block
  set batch {}
  foreach entry $eligible {
    lassign $entry inst options
    set name [$inst getName]
    if {[dict exists $decided $name]} {
      continue
    }
    set index [expr {[dict exists $next_option $name] ? [dict get $next_option $name] : 0}]
    if {$index >= [llength $options]} {
      dict set decided $name 1
      continue
    }
    if {[setup_through $inst] >= $tier} {
      lappend batch [list $inst [lindex $options $index]]
      dict set next_option $name [expr {$index + 1}]
    }
  }
  set pending [dict create]
  foreach entry $batch {
    lassign $entry inst master
    change $inst $master
    dict set pending [$inst getName] 1
  }
  # each path under the band gives back every other change of this tier on it, and is timed again,
  # until no path is under the band
  set undone 0
  while {1} {
    set found 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $band] {
      set index 0
      foreach name [changed_on_path $path_end 0] {
        if {![dict exists $pending $name]} {
          continue
        }
        if {$index % 2 == 0} {
          undo $name
          dict unset pending $name
          dict set given_back $name 1
          # In the Vt step a cell with no further twin tries its last one again at the lower tiers,
          # since it often fits once the other changes on its paths are decided. Release 1.3 gave back
          # 10,615 changes in the tiers, and an LVT cell has no other twin. The size step keeps one
          # try an option, because each change there adds nets to its route.
          if {$step eq "vt" && [dict get $next_option $name] >= [dict get $option_count $name]} {
            dict incr next_option $name -1
          }
          incr found
        }
        incr index
      }
    }
    incr undone $found
    if {$found == 0} {
      break
    }
  }
  dict for {name value} $pending {
    dict set decided $name 1
  }
  puts [format "power_recovery: tier %.0f ps, %d cells changed, %d of them undone, %d changed in all" \
    $tier [llength $batch] $undone [dict size $changed]]
}

# ---- checks: hold, electrical rules and setup, until nothing is undone
set electrical_rules [dict create driver 0 input_driver 0 load 0]
set driver_nets [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set undone 0
  unset_case_analysis [get_ports scan_enable]
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_floor] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $hold_start $name] && [get_property $path_end slack] >= [dict get $hold_start $name] - 0.05} {
      continue
    }
    foreach changed_name [changed_on_path $path_end 1] {
      incr undone [undo $changed_name]
    }
  }
  set hold_undone $undone
  # electrical: each violating net is judged on the changes as this round found them. Its changed
  # driver goes back, which a slower threshold made weaker; else the changed drivers of that driver's
  # inputs, whose slower transitions it passes on; else the net's changed loads. A load's RVT twin has
  # the smaller input capacitance, so its change is the last suspect. Judged pin by pin instead, a net's
  # loads went back as soon as its driver had gone back for another of its pins (release 1.3: 491 of
  # the 508 changes undone for slew).
  set violating [dict create]
  foreach pin [concat [electrical_violators slew] [electrical_violators capacitance] [electrical_violators fanout]] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set drivers {}
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
    if {[llength $drivers] == 0} {
      error "power_recovery: no driver found for the violating pin $pin"
    }
    dict set violating [expr {$net eq "NULL" ? [[$iterm getInst] getName] : [$net getName]}] [list $net $drivers]
  }
  set suspects [dict create]
  dict for {key entry} $violating {
    lassign $entry net drivers
    set names {}
    foreach driver $drivers {
      if {[dict exists $changed [$driver getName]]} {
        lappend names [$driver getName]
      }
    }
    set rule driver
    if {[llength $names] > 0 && $net ne "NULL"} {
      dict set driver_nets $key $net
    }
    if {[llength $names] == 0} {
      set rule input_driver
      foreach driver $drivers {
        lappend names {*}[changed_input_drivers $driver]
      }
    }
    if {[llength $names] == 0 && $net ne "NULL"} {
      set rule load
      foreach other [$net getITerms] {
        if {[dict exists $changed [[$other getInst] getName]]} {
          lappend names [[$other getInst] getName]
        }
      }
    }
    foreach name $names {
      if {![dict exists $suspects $name]} {
        dict set suspects $name $rule
      }
    }
  }
  dict for {name rule} $suspects {
    if {[undo $name]} {
      incr undone
      dict incr electrical_rules $rule
    }
  }
  set electrical_undone [expr {$undone - $hold_undone}]
  # setup: an endpoint under the band that the pass slowed
  set_case_analysis 0 [get_ports scan_enable]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $band] {
    foreach changed_name [changed_for_setup $path_end $setup_start] {
      incr undone [undo $changed_name]
    }
  }
  puts "power_recovery: check round $round, $undone changes undone ($hold_undone for hold, $electrical_undone electrical, [expr {$undone - $hold_undone - $electrical_undone}] setup)"
  if {$undone == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_enable]
if {$undone != 0} {
  error "power_recovery: the checks still undo changes after six rounds"
}
set after [figures "after [dict size $changed] changes"]
set retried_kept 0
dict for {name value} $given_back {
  if {[dict exists $changed $name]} {
    incr retried_kept
  }
}
puts "power_recovery: $retried_kept changes kept at a lower tier after a give-back"

# the changed loads kept on nets whose driver went back, which the pin by pin rule gave back too
set loads_kept 0
dict for {key net} $driver_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $changed [[$iterm getInst] getName]]} {
      incr loads_kept
    }
  }
}
puts [format "power_recovery: electrical undos %d of drivers, %d of their input drivers, %d of loads; %d changed loads kept on nets whose driver went back" \
  {*}[dict values $electrical_rules] $loads_kept]

# the base's own period: a change on a path under the base's band there is undone too
set ::core_period $::env(POWER_BASE_PERIOD_PS)
set base_band $::env(POWER_BASE_BAND_PS)
read_sdc_checked $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_enable]
set base_undone 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $base_band] {
  foreach changed_name [changed_on_path $path_end 0] {
    incr base_undone [undo $changed_name]
  }
}
unset_case_analysis [get_ports scan_enable]
puts [format "power_recovery: at %.1f ps, %d changes undone under %.1f ps" $::core_period $base_undone $base_band]
set band $base_band
set after_base [figures [format "at the base's period %.1f ps, after %d changes" $::core_period [dict size $changed]]]

# ---- records
set out [open $reports/$stage.changes w]
puts $out "# $stage: instance, master before, master after"
foreach name [lsort [dict keys $changed]] {
  puts $out "$name [dict get $changed $name] [[[$block findInst $name] getMaster] getName]"
}
close $out
set out [open $reports/$stage.rpt w]
puts $out [format "%s at %.1f ps: setup band %.1f ps, hold floor %.1f ps" $step $period $::env(POWER_BAND_PS) $hold_floor]
puts $out "[llength $cells] candidates, $kept cells kept out, $spares spare cells left out, [llength $eligible] with an option, [dict size $changed] changed"
puts $out "[dict size $given_back] cells given back in the tiers, $retried_kept of them changed at a lower tier"
puts $out [format "electrical undos: %d of drivers, %d of their input drivers, %d of loads; %d changed loads kept on nets whose driver went back" \
  {*}[dict values $electrical_rules] $loads_kept]
puts $out "before: $before"
puts $out "after: $after"
puts $out "$after_base ($base_undone undone there)"
close $out

if {$step eq "size"} {
  # the nets of the resized cells lose their wires; the router routes them from new guides
  set touched [dict create]
  dict for {name old} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  set out [open $build/eco/${stage}_touched_nets.txt w]
  puts $out [join [lsort [dict keys $touched]] "\n"]
  close $out
  puts "power_recovery: [dict size $touched] nets lose their wires"
  write_db $build/eco/${stage}_placed.odb
} else {
  write_db $build/$stage.odb
}
