# Queries that the power recovery pass and scripts/slack_histogram.tcl share: the cells that the pass
# must leave as they are, found from the netlist and the constraints' clocks, not by name.

# the buffers, inverters, delay cells and clock gates from each clock's source port to its sinks
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set insts [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  if {[llength $pending] == 0} {
    error "clock_network_insts: no clock has a source port"
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set insts [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set insts [$inst getName] 1
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $insts
}

# a register, clock gate or macro ends a port's cone
proc is_cone_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# the cells between each data port and its first or last register, those registers included: forward
# from the input ports through logic, and back from the output ports. The clock ports and the static
# test controls given in SKIP (scan enable) are left out, since their first registers are every
# register of the block.
proc port_cone_insts {skip} {
  set block [ord::get_db_block]
  set insts [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || [$bterm getName] in $skip} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set insts [$inst getName] 1
      if {[is_cone_end $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set insts [$inst getName] 1
      if {[is_cone_end $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $insts
}
