if {![info exists ::env(SKEW_DB)] || ![file exists $::env(SKEW_DB)]} {
  puts "clock_skew: FAIL no database in SKEW_DB"
  exit 1
}
if {![info exists ::env(FUNC_SDC)]} {
  set ::env(FUNC_SDC) constraints/vps_func.sdc
}
source flow/setup.tcl
read_db $::env(SKEW_DB)
set block [ord::get_db_block]
set skew_limit 30.0

# a tree has buffers between each clock port and its sinks
foreach port {core_clk axi_aclk} {
  set buffers 0
  set direct 0
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$net eq [[$block findBTerm $port] getNet]} {
        incr direct
      }
    }
  }
  if {$buffers == 0} {
    puts "clock_skew: FAIL no clock tree on $port: $direct pins hang on the port net and no buffer is in its network"
    exit 1
  }
}

# parasitics: the layout's own extraction once routed, else placement estimates
set ::clock_tree_built 1
read_constraints
regsub {\.odb$} $::env(SKEW_DB) {.spef} spef
if {[info exists ::env(SKEW_SPEF)]} {
  set spef $::env(SKEW_SPEF)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "clock_skew: parasitics from $spef"
} elseif {$routed} {
  puts "clock_skew: FAIL the database is routed and no parasitics were found at $spef (set SKEW_SPEF)"
  exit 1
} else {
  estimate_parasitics -placement
  puts "clock_skew: parasitics estimated from placement"
}

# the tree's own balance: delays without the derates of the constraints
unset_timing_derate
set corners {slow fast}

# propagated arrival of the rising clock at a pin, midway between early and late, {corner {clock seconds}}
proc clock_arrival {pin} {
  set sides {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \((clock \w+)\)} [$path tag] -> corner clock kind]} {
        continue
      }
      if {$kind ne "clock prop"} {
        $paths finish
        error "clock_skew: $clock is not propagated at [get_full_name $pin]"
      }
      dict set sides $corner $clock $side [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  set found {}
  dict for {corner clocks} $sides {
    dict for {clock times} $clocks {
      if {[dict exists $times min] && [dict exists $times max]} {
        dict set found $corner $clock [expr {([dict get $times min] + [dict get $times max]) / 2}]
      }
    }
  }
  return $found
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] $pin
}
proc register_clock_pin {pin} {
  global register_clock_pins
  set inst [get_full_name [$pin instance]]
  foreach name {CLK clk} {
    if {[dict exists $register_clock_pins $inst/$name]} {
      return [dict get $register_clock_pins $inst/$name]
    }
  }
  return ""
}

# crossing pairs: every register of the other clock in the fan-in of a crossing endpoint
set pairs {}
set arrivals {}
set left_out 0
foreach {launch capture} {axi_aclk core_clk core_clk axi_aclk} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    set capture_pin ""
    if {[$path_end is_check] && ![$path_end is_gated_clock]} {
      set capture_pin [register_clock_pin [$path_end pin]]
    }
    if {$capture_pin eq ""} {
      incr left_out
      continue
    }
    set capture_name [get_full_name $capture_pin]
    foreach start [get_fanin -to [$path_end pin] -startpoints_only -flat] {
      set launch_pin [register_clock_pin $start]
      if {$launch_pin eq ""} {
        continue
      }
      set launch_name [get_full_name $launch_pin]
      foreach {name pin} [list $launch_name $launch_pin $capture_name $capture_pin] {
        if {![dict exists $arrivals $name]} {
          dict set arrivals $name [clock_arrival $pin]
        }
      }
      if {[dict exists $arrivals $launch_name [lindex $corners 0] $launch]} {
        dict set pairs "$launch_name $capture_name" [list $launch $capture]
      }
    }
  }
}
if {[dict size $pairs] == 0} {
  puts "clock_skew: FAIL no register pair crosses between core_clk and axi_aclk"
  exit 1
}

# The configuration unit's spare flops are taken as crossing registers, each paired with every crossing register of the
# other clock, since a later metal-only change can make any of them one and cannot add a clock delay.
set crossing_names {}
dict for {pair clocks} $pairs {
  foreach name $pair clock $clocks {
    dict set crossing_names $clock $name 1
  }
}
set spare_pins [spare_crossing_pins]
foreach {clock other} {core_clk axi_aclk axi_aclk core_clk} {
  if {![dict exists $spare_pins $clock]} {
    puts "clock_skew: FAIL no $clock spare flop of the configuration unit in the insertion record"
    exit 1
  }
  foreach name [dict get $spare_pins $clock] {
    if {![dict exists $register_clock_pins $name]} {
      puts "clock_skew: FAIL spare flop clock pin $name is no register clock pin"
      exit 1
    }
    dict set arrivals $name [clock_arrival [dict get $register_clock_pins $name]]
    foreach register [dict keys [dict get $crossing_names $other]] {
      dict set pairs "$register $name" [list $other $clock]
    }
  }
}

set failures 0
foreach corner $corners {
  set worst 0.0
  set worst_pair ""
  set ranges {}
  dict for {pair clocks} $pairs {
    lassign $pair launch_name capture_name
    lassign $clocks launch capture
    foreach {name clock} [list $launch_name $launch $capture_name $capture] {
      if {![dict exists $arrivals $name $corner $clock]} {
        puts "clock_skew: FAIL no $clock arrival at $name at the $corner corner"
        exit 1
      }
      set time [expr {1e12 * [dict get $arrivals $name $corner $clock]}]
      dict set ranges $clock $name $time
    }
    set skew [expr {1e12 * ([dict get $arrivals $capture_name $corner $capture] - [dict get $arrivals $launch_name $corner $launch])}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pair "$launch_name ($launch) to $capture_name ($capture)"
    }
  }
  dict for {clock times} $ranges {
    set values [dict values $times]
    puts [format "clock_skew: %s corner, %d %s crossing registers, arrival %.1f to %.1f ps" $corner [llength $values] $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  dict for {clock names} $spare_pins {
    set values [lmap name $names {dict get $ranges $clock $name}]
    puts [format "clock_skew: %s corner, %d %s spare flops among them, arrival %.1f to %.1f ps" $corner [llength $values] $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "clock_skew: %s corner, worst skew %.1f ps over %d pairs, %s" $corner $worst [dict size $pairs] $worst_pair]
  if {abs($worst) > $skew_limit} {
    puts [format "clock_skew: FAIL %s corner skew %.1f ps between the trees, over %.0f ps" $corner $worst $skew_limit]
    incr failures
  }
}
puts "clock_skew: $left_out crossing endpoints that are no register (ports, clock gates) left out"
if {$failures > 0} {
  exit 1
}
puts "clock_skew: PASS"
