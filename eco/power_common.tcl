# Queries that the power recovery pass, the threshold repair and the revision's pass (eco/setup_vt.tcl)
# and scripts/slack_histogram.tcl share: the cells that the passes must leave as they are, found from
# the netlist, the constraints' clocks and the spare record, not by name.

# the cells reached from NETS, forward through their loads or backward through their drivers. STEP,
# given the pin by which the walk enters a cell, returns "through" to take the cell and go on from its
# other side, "end" to take it and stop there, or "skip"; the cells taken are added to INSTS.
proc walk_insts {nets direction step insts} {
  if {$direction eq "forward"} {
    set enter isInputSignal
    set leave isOutputSignal
  } elseif {$direction eq "backward"} {
    set enter isOutputSignal
    set leave isInputSignal
  } else {
    error "walk_insts: direction $direction is not forward or backward"
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm $enter]} {
        continue
      }
      set action [{*}$step $iterm]
      if {$action eq "skip"} {
        continue
      }
      set inst [$iterm getInst]
      dict set insts [$inst getName] 1
      if {$action eq "end"} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other $leave]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $insts
}

# the buffers, inverters and delay cells of a clock, and the clock gates that it enters by their clock
# pin (their one output is the gated clock)
proc clock_step {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    return through
  }
  if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    return through
  }
  return skip
}

# the buffers, inverters, delay cells and clock gates from each clock's source port to its sinks
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    error "clock_network_insts: no clock has a source port"
  }
  return [walk_insts $nets forward clock_step [dict create]]
}

# a register, clock gate or macro ends a port's cone
proc cone_step {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return end
  }
  return through
}

# the cells between each data port and its first or last register, those registers included: forward
# from the input ports through logic, and back from the output ports. The clock ports and the static
# test controls given in SKIP (scan enable) are left out, since their first registers are every
# register of the block.
proc port_cone_insts {skip} {
  set block [ord::get_db_block]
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
  set insts [walk_insts $forward forward cone_step [dict create]]
  return [walk_insts $backward backward cone_step $insts]
}

# every spare of the insertion record (flow/spare_record.tcl), whatever its dont_touch: no pass may
# resize, swap, buffer, move or remove one
proc spare_names {} {
  set names [dict create]
  foreach inst [spare_insts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# a master's footprint and pin shapes: a twin with the same list needs no new wiring
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
