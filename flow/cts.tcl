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
set dbu [$block getDefUnits]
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

# axi_aclk delayed at its root until its registers' mean arrival meets the core clock's
set balance_buffers 0
while 1 {
  set offset [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_aclk slow]}]
  puts [format "cts: axi_aclk mean arrival %.1f ps before core_clk" $offset]
  if {$offset < $clock_balance_limit} {
    break
  }
  if {$balance_buffers >= $clock_balance_buffers_max} {
    error "cts: axi_aclk still [format %.1f $offset] ps early after $balance_buffers buffers"
  }
  set port [$block findBTerm axi_aclk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 1.0}]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_balance_buffer -location $location \
    -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  incr balance_buffers
  estimate_parasitics -placement
}

# setup and hold at both corners together
source flow/repair_timing.tcl
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_unconstrained

write_db $build/4_cts.odb

estimate_parasitics -placement
set report_file $build/reports/4_cts.rpt
source flow/report.tcl
