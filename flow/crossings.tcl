# registers at the crossings between core_clk and axi_aclk, and their clock arrival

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
      foreach start [get_fanin -to [$path_end pin] -startpoints_only -flat] {
        set start_inst [get_full_name [$start instance]]
        if {[dict exists $register_pins $start_inst]} {
          dict set found $launch [dict get $register_pins $start_inst] 1
        }
      }
    }
  }
  set pins {}
  dict for {clock names} $found {
    dict set pins $clock [lsort [dict keys $names]]
  }
  return $pins
}

# {clock {pin name ps}}: clock arrival at the crossing registers of each clock at one corner, midway between early and late
proc crossing_arrivals {crossing corner} {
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
        dict set arrivals $clock $name [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    # a start point in the fan-in of a crossing can belong to the capturing clock: it is no crossing register
    if {![dict exists $arrivals $clock] || [dict size [dict get $arrivals $clock]] == 0} {
      error "crossings: no $clock crossing register has an arrival at $corner"
    }
  }
  return $arrivals
}

proc arrival_range {times} {
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
