# Every data input gets a zero input delay against each clock, and the paths between two clocks are
# cut, so that the required time of each launch at an input comes from its own clock's registers.
proc port_timing_conditions {} {
  set_propagated_clock [all_clocks]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
    foreach other [all_clocks] {
      if {$other ne $clock} {
        set_false_path -from $clock -to $other
      }
    }
  }
  return $sources
}

# Figures in ps for each port, clock and kind: setup and hold at an input as its data must arrive
# before and stay after the clock edge at the clock pin, and the latest (max) and earliest (min)
# arrival at an output after that edge. A port with none of them is listed as none.
proc port_timing_figures {sources} {
  sta::find_requireds
  set infinity 1e29
  set figures {}
  set unreached {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $sources $name]} {
      dict set figures $name [list $direction clock]
      continue
    }
    set pin [sta::find_pin $name]
    set values {}
    set unvisited 0
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\d+ \S+ ([v^])(min|max) (\S+) ([v^]) } $tag -> mark tag_side clock edge]} {
              error "port timing: unparsed tag at $name: $tag"
            }
            set from_input [expr {[string first " input $name " $tag] >= 0}]
            set clock_object [sta::find_clock $clock]
            if {$direction eq "input" && $from_input} {
              set required [$path required]
              if {$required == 0.0} {
                incr unvisited
                continue
              }
              if {abs($required) >= $infinity} {
                continue
              }
              if {$side eq "max"} {
                set value [expr {[$clock_object period] - $required}]
                set kind setup
              } else {
                set value $required
                set kind hold
              }
            } elseif {$direction eq "output"} {
              set value [expr {[$path arrival] - [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
              set kind [expr {$from_input ? "through_$side" : $side}]
            } else {
              continue
            }
            set key [list $kind $clock $rf]
            set larger [expr {$kind in {setup hold max through_max}}]
            if {![dict exists $values $key] || ($larger ? $value > [dict get $values $key] : $value < [dict get $values $key])} {
              dict set values $key $value
            }
          }
          $paths finish
        }
      }
    }

    if {$unvisited > 0} {
      lappend unreached $port
    }
    if {[dict size $values] == 0} {
      dict set figures $name [list $direction none]
      continue
    }
    set rows {}
    dict for {key value} $values {
      lassign $key kind clock rf
      dict set rows [list $kind $clock] $rf [format %.5f [expr {1e12 * $value}]]
    }
    dict set figures $name [list $direction $rows]
  }

  # A vertex that the required search never reached keeps a required of zero. It stands for no
  # arc only if no path from it ends at a check either.
  foreach port $unreached {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    if {[llength $ends] > 0} {
      error "port timing: [get_full_name $port] has [llength $ends] checked paths but no required time"
    }
  }
  return $figures
}

# one line for each port, kind and clock
proc write_port_timing {file figures} {
  set stream [open $file w]
  foreach name [lsort -dictionary [dict keys $figures]] {
    lassign [dict get $figures $name] direction rows
    if {$rows in {clock none}} {
      puts $stream [format "%-20s %-6s %-12s %-10s %12s %12s" $name $direction $rows - - -]
      continue
    }
    foreach key [lsort [dict keys $rows]] {
      lassign $key kind clock
      set pair [dict get $rows $key]
      foreach rf {rise fall} {
        if {![dict exists $pair $rf]} {
          dict set pair $rf -
        }
      }
      puts $stream [format "%-20s %-6s %-12s %-10s %12s %12s" $name $direction $kind $clock [dict get $pair rise] [dict get $pair fall]]
    }
  }
  close $stream
}
