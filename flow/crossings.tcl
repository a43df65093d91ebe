# registers at the crossings between core_clk and axi_aclk, and their clock arrival
source flow/clock_source.tcl
source flow/spare_record.tcl

# {clock {register clock pin name, ...}}: every register of one clock that launches into or captures from the other
proc crossing_clock_pins {} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set found {}
  foreach {launch capture} {axi_aclk core_clk core_clk axi_aclk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      if {![$path_end is_check] || [$path_end is_gated_clock]} {
        continue
      }
      set inst [get_full_name [[$path_end pin] instance]]
      if {![dict exists $register_pins $inst]} {
        continue
      }
      dict set found $capture [dict get $register_pins $inst] 1
      # the fan-in holds registers of the capturing clock too
      foreach start [get_fanin -to [$path_end pin] -startpoints_only -flat] {
        set start_inst [get_full_name [$start instance]]
        if {![dict exists $register_pins $start_inst]} {
          continue
        }
        set clock_pin [dict get $register_pins $start_inst]
        if {[clock_source [sta::sta_to_db_pin [get_pins $clock_pin]]] eq $launch} {
          dict set found $launch $clock_pin 1
        }
      }
    }
  }
  # the configuration unit's spare flops, which a late change may make crossing registers
  dict for {clock names} [spare_crossing_pins] {
    foreach name $names {
      dict set found $clock $name 1
    }
  }
  set pins {}
  dict for {clock names} $found {
    dict set pins $clock [lsort [dict keys $names]]
  }
  return $pins
}

# {clock {pin name ps}}: clock arrival at the crossing registers of each clock at one corner, midway between early and
# late, with a correction in ps added to the axi_aclk arrivals
proc crossing_arrivals {crossing corner {axi_correction 0.0}} {
  set latencies [::clock_arrival::latencies]
  set arrivals {}
  dict for {clock names} $crossing {
    set wanted {}
    foreach name $names {
      dict set wanted $name 1
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name $pin]
      if {[dict exists $wanted $name] && [dict exists $corners $corner]} {
        set correction [expr {$clock eq "axi_aclk" ? $axi_correction : 0.0}]
        dict set arrivals $clock $name [expr {1e12 * [dict get $corners $corner] + $correction}]
      }
    }
    # a start point in the fan-in of a crossing can belong to the capturing clock: it is no crossing register
    if {![dict exists $arrivals $clock] || [dict size [dict get $arrivals $clock]] == 0} {
      error "crossings: no $clock crossing register has an arrival at $corner"
    }
  }
  return $arrivals
}

# {instance name 1}: registers on port paths, whose clock the port budgets count from and no trim may move.
# The scan ports are left out, since scan enable reaches every flop and is held in the functional mode.
proc port_registers {} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend ports $port
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to $ports -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

proc on_port_path {port_registers pin_name} {
  return [dict exists $port_registers [get_full_name [[get_pins $pin_name] instance]]]
}

# {x0 y0 x1 y1} in um: the box for the crossing registers under the north edge, centred on the axi pins there
proc crossing_box {} {
  global crossing_region_width crossing_region_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die_top [[$block getDieArea] yMax]
  set centres {}
  foreach bterm [$block getBTerms] {
    if {![string match axi_* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $die_top} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength $centres] == 0} {
    error "crossings: no axi pin on the north edge"
  }
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set centre [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
  set x0 [expr {max($core_x0, $centre - $crossing_region_width / 2.0)}]
  set x1 [expr {min($core_x1, $x0 + $crossing_region_width)}]
  return [list $x0 [expr {$core_y1 - $crossing_region_height}] $x1 $core_y1]
}

# the clock gate that a register clock pin hangs behind, through clock buffers and inverters, or ""
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc arrival_range {times} {
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# spread of the crossing registers of both clocks at one corner: {first last}
proc crossing_spread {crossing corner} {
  set all_times {}
  dict for {clock times} [crossing_arrivals $crossing $corner] {
    lappend all_times {*}[dict values $times]
  }
  return [arrival_range $all_times]
}
