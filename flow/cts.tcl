source flow/setup.tcl

read_db $build/3_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# macro clock pins leave the tree while it is built; the builder would give them a tree of their own
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

repair_clock_inverters
# the builder's own cluster sizes gave 20 ps less spread than 20 sinks in 40 um
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# The builder can hang a register that stands apart from the rest of its branch on an upper branch net:
# r08 clocked lanes[1].lane_unit.region_1[3]_reg from a buffer 127 um away, at 118 ps of slew at the
# typical corner. Such a register moves to the nearest leaf buffer behind the same clock gate or port.
source flow/crossings.tcl
proc branch_of {iterm} {
  set gate [clock_gate_of $iterm]
  return [expr {$gate eq "" ? [clock_source $iterm] : [$gate getName]}]
}
set dbu [$block getDefUnits]
set branch_leaves {}
set far_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver [$driver getInst]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set branch [branch_of $clock_pin]
  if {[string match clkbuf_leaf_* [$driver getName]]} {
    dict set branch_leaves $branch [$driver getName] [list [[$driver findITerm Y] getNet] $driver_x $driver_y]
  }
  if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_distance_limit * $dbu} {
    lappend far_pins [list $clock_pin $branch $x $y]
  }
}
foreach entry $far_pins {
  lassign $entry clock_pin branch x y
  set inst [$clock_pin getInst]
  if {![dict exists $branch_leaves $branch]} {
    error "cts: [$inst getName] stands more than $clock_sink_distance_limit um from its clock driver, and its branch $branch has no leaf buffer"
  }
  set best ""
  dict for {leaf entry} [dict get $branch_leaves $branch] {
    lassign $entry net leaf_x leaf_y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "cts: [$inst getName] moved to $best_leaf, %.1f um away" $best_distance]
}

# each macro gets a buffer of its own, fed like the nearest leaf buffer of its clock's register tree
proc ungated_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set leaf [$driver getInst]
    lassign [$leaf getLocation] x y
    dict lappend leaves [ungated_source $net] [list $leaf $x $y]
  }
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin clock
  if {![dict exists $leaves $clock]} {
    error "cts: no leaf buffer on the $clock register tree"
  }
  set inst [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate [dict get $leaves $clock] {
    lassign $candidate leaf x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # halfway, so that neither wire is long
  lassign [$best getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: [$inst getName] clocked beside [$best getName], %.1f um from the pin" [expr {$best_distance / double($dbu)}]]
}

# port budgets follow the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $::env(FUNC_SDC)

# axi_aclk delayed at its root until its latest crossing register meets the core clock's. Arrivals here are
# placement estimates, and axi_aclk's are corrected by the offset between them and the extracted trees.
set crossing [crossing_clock_pins]
dict for {clock names} $crossing {
  puts "cts: [llength $names] $clock crossing registers"
}
# The configuration unit's spare flops are trimmed like crossing registers, but never set the latest
# arrival that the rest are balanced to: one on a late leaf, 5.5 ps after the latest register in use on
# the first placement with spares, added a root buffer and 61 leaf delay buffers.
set spare_crossing {}
dict for {clock names} [spare_crossing_pins] {
  foreach name $names {
    dict set spare_crossing $name 1
  }
}
proc in_use {times} {
  global spare_crossing
  return [dict filter $times script {name time} {expr {![dict exists $spare_crossing $name]}}]
}

# a buffer at the root adds about 24 ps, so the loop stops within half a step of the core clock's
set balance_buffers 0
set step $crossing_step_estimate
while 1 {
  set arrivals [crossing_arrivals $crossing slow $crossing_axi_correction]
  lassign [arrival_range [dict values [in_use [dict get $arrivals core_clk]]]] core_first core_last
  lassign [arrival_range [dict values [in_use [dict get $arrivals axi_aclk]]]] axi_first axi_last
  puts [format "cts: crossing registers at the slow corner, core_clk %.1f to %.1f ps, axi_aclk %.1f to %.1f ps" \
    $core_first $core_last $axi_first $axi_last]
  if {$balance_buffers > 0} {
    set step [expr {$axi_last - $previous_last}]
  }
  if {$core_last - $axi_last < max($clock_balance_limit, $step / 2.0)} {
    break
  }
  set previous_last $axi_last
  if {$balance_buffers >= $clock_balance_buffers_max} {
    error "cts: axi_aclk crossing registers still [format %.1f [expr {$core_last - $axi_last}]] ps early after $balance_buffers buffers"
  }
  set port [$block findBTerm axi_aclk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 1.0}]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_balance_buffer -location $location \
    -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  incr balance_buffers
  estimate_parasitics -placement
}

# A gated branch can reach its crossing registers well before the free leaves of the same tree (r07: the
# core's active set 33 ps before its other crossing registers), which no root delay mends. Delay buffers
# ahead of the clock gate move the whole branch, one buffer a round, while the branch's latest register
# stays within the overshoot of the latest crossing register, which is held fixed.
set gates {}
dict for {clock names} $crossing {
  foreach name $names {
    set gate [clock_gate_of [sta::sta_to_db_pin [get_pins $name]]]
    if {$gate ne ""} {
      dict lappend gates $gate $name
    }
  }
}
set gate_buffers 0
set gate_step $crossing_gate_step_estimate
set times {}
dict for {clock clock_times} [crossing_arrivals $crossing slow $crossing_axi_correction] {
  set times [dict merge $times $clock_times]
}
set target [tcl::mathfunc::max {*}[dict values [in_use $times]]]
for {set round 1} {$round <= $crossing_gate_rounds} {incr round} {
  set moved {}
  dict for {gate names} $gates {
    set branch [lmap name $names {dict get $times $name}]
    set branch_first [tcl::mathfunc::min {*}$branch]
    set branch_last [tcl::mathfunc::max {*}$branch]
    if {$branch_first >= $target - $crossing_window || $branch_last + $gate_step > $target + $crossing_overshoot} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins "[$gate getName]/CLK"] \
      -buffer_cell $crossing_delay_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name crossing_gate_delay -net_name crossing_gate_delay_net
    dict set moved [$gate getName] $branch_last
    incr gate_buffers
  }
  puts [format "cts: gate round %d, %d clock gates delayed toward %.1f ps" $round [dict size $moved] $target]
  if {[dict size $moved] == 0} {
    break
  }
  estimate_parasitics -placement
  set times {}
  dict for {clock clock_times} [crossing_arrivals $crossing slow $crossing_axi_correction] {
    set times [dict merge $times $clock_times]
  }
  set added {}
  dict for {gate names} $gates {
    if {[dict exists $moved [$gate getName]]} {
      lappend added [expr {[tcl::mathfunc::max {*}[lmap name $names {dict get $times $name}]] - [dict get $moved [$gate getName]]}]
    }
  }
  set gate_step [tcl::mathfunc::max {*}$added]
  puts [format "cts: gate round %d, branches delayed by %.1f to %.1f ps" $round [tcl::mathfunc::min {*}$added] $gate_step]
}

# setup and hold at both corners together
source flow/repair_timing.tcl
detailed_placement

# crossing registers that the trees clock early get a delay buffer on their leaf net, a few registers
# a buffer, until every crossing register of either clock lies in one window below the latest. The latest
# is held fixed, and a register that its buffer would push past it is left where it is, as is a register on
# a port path, whose port budget counts from the mean arrival.
set port_registers [port_registers]
set arrivals [crossing_arrivals $crossing slow $crossing_axi_correction]
set used_times {}
dict for {clock times} $arrivals {
  lappend used_times {*}[dict values [in_use $times]]
}
lassign [arrival_range $used_times] first target
set step $crossing_step_estimate
set delay_buffers 0
for {set round 1} {$round <= $crossing_trim_rounds} {incr round} {
  set early {}
  set stuck 0
  dict for {clock times} $arrivals {
    dict for {name time} $times {
      if {$time >= $target - $crossing_window || [on_port_path $port_registers $name]} {
        continue
      }
      if {$time + $step > $target + $crossing_overshoot} {
        incr stuck
        continue
      }
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $x $name $time]
    }
  }
  puts [format "cts: round %d, %d leaf nets with crossing registers more than %.1f ps before %.1f ps, %d too close for a %.1f ps step" \
    $round [dict size $early] $crossing_window $target $stuck $step]
  if {[dict size $early] == 0} {
    break
  }
  set moved {}
  dict for {net entries} $early {
    set entries [lsort -integer -index 0 $entries]
    for {set start 0} {$start < [llength $entries]} {incr start $crossing_group_size} {
      set group [lrange $entries $start [expr {$start + $crossing_group_size - 1}]]
      set names {}
      foreach entry $group {
        lassign $entry x name time
        lappend names $name
        dict set moved $name $time
      }
      insert_buffer -net $net -load_pins [get_pins $names] -buffer_cell $crossing_delay_buffer \
        -buffer_name crossing_clock_delay -net_name crossing_clock_delay_net
      incr delay_buffers
    }
  }
  estimate_parasitics -placement
  set arrivals [crossing_arrivals $crossing slow $crossing_axi_correction]
  set added {}
  dict for {clock times} $arrivals {
    dict for {name time} $times {
      if {[dict exists $moved $name]} {
        lappend added [expr {$time - [dict get $moved $name]}]
      }
    }
  }
  set step [expr {[tcl::mathfunc::max {*}$added]}]
  puts [format "cts: round %d, %d registers delayed by %.1f to %.1f ps" $round [llength $added] \
    [tcl::mathfunc::min {*}$added] $step]
}
set arrivals [crossing_arrivals $crossing slow $crossing_axi_correction]
set all_times {}
dict for {clock times} $arrivals {
  lappend all_times {*}[dict values $times]
}
lassign [arrival_range $all_times] first last
puts [format "cts: %d root, %d clock gate and %d leaf delay buffers, crossing registers %.1f to %.1f ps at the slow corner" \
  $balance_buffers $gate_buffers $delay_buffers $first $last]
detailed_placement
estimate_parasitics -placement
set all_times {}
dict for {clock times} [crossing_arrivals $crossing slow $crossing_axi_correction] {
  lappend all_times {*}[dict values $times]
}
lassign [arrival_range $all_times] first last
puts [format "cts: crossing registers %.1f to %.1f ps at the slow corner once legal" $first $last]
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/4_cts.odb

estimate_parasitics -placement
set report_file $build/reports/4_cts.rpt
source flow/report.tcl
