source flow/settings.tcl

set work $::env(SCAN_WORK)
set models $::env(SCAN_MODELS)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "scan_shift: FAIL $message"
  incr failures
}

# sequential cells are those the kit models in its SEQ file; clock gates are no flops
set sequential {}
foreach file [glob -directory $models asap7sc7p5t_SEQ_*.v] {
  set channel [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)_ASAP7_75t_R\M} [read $channel]] {
    lappend sequential $name
  }
  close $channel
}
if {[llength $sequential] == 0} {
  error "scan_shift: no sequential cell models in $models"
}
proc cell_kind {master} {
  global sequential
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return other
  }
  if {$base ni $sequential} {
    return logic
  }
  if {[string match ICG* $base]} {
    return clock_gate
  }
  return flop
}

# netlist as written from the database, without fill, taps and endcaps, which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# kit flavours other than R get a wrapper around the R model. Flop outputs get 1 ps, because the models
# have none and a flop behind more clock buffers could otherwise take its neighbour's new value.
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
  }
}
set cells [open $work/cells.v w]
puts $cells "`timescale 1ns/1ps"
dict for {name master} $used {
  set ports {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  set kind [cell_kind $master]
  if {[$master isBlock]} {
    # macros are black boxes; shift never reaches them
    set widths {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set bit -1
      if {![regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
        set base [$mterm getName]
      }
      set width [expr {$bit + 1}]
      if {[dict exists $widths $base]} {
        set width [expr {max($width, [lindex [dict get $widths $base] 1])}]
      }
      dict set widths $base [list [string tolower [$mterm getIoType]] $width]
    }
    puts $cells "module $name ([join [dict keys $widths] {, }]);"
    dict for {base entry} $widths {
      lassign $entry direction width
      if {$width > 0} {
        puts $cells "  $direction \[[expr {$width - 1}]:0\] $base;"
      } else {
        puts $cells "  $direction $base;"
      }
    }
    puts $cells "endmodule"
    continue
  }
  if {$kind eq "other"} {
    error "scan_shift: no model for cell $name"
  }
  puts $cells "module $name ([join $ports {, }]);"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      puts $cells "  [string tolower [$mterm getIoType]] [$mterm getName];"
    }
  }
  if {[llength $ports] == 0} {
    puts $cells "endmodule"
    continue
  }
  set connections {}
  foreach port $ports {
    if {$kind eq "flop" && $port in $outputs} {
      puts $cells "  wire ${port}_model;"
      puts $cells "  assign #0.001 $port = ${port}_model;"
      lappend connections ".$port\(${port}_model\)"
    } else {
      lappend connections ".$port\($port\)"
    }
  }
  # the kit's model of the cell's function, under the suffix that scripts/scan_shift.sh gives it
  regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_R_kit} model
  puts $cells "  $model kit ([join $connections {, }]);"
  puts $cells "endmodule"
}
close $cells

# scan inputs and scan_out ports behind a net, through buffers and inverters, each with its inversion count
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lassign $current net inversions
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[cell_kind [$inst getMaster]] eq "flop"} {
        if {$pin eq "SI"} {
          lappend found [list $iterm $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# chains as stitched, from each scan_in port
set flops {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} {
    lappend flops [$inst getName]
  }
}
set on_chain {}
set arguments {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "port scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set ended ""
  while {$length <= [llength $flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] load path_inversions
    incr inversions $path_inversions
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "flop [$flop getName] is on chain $chain and chain [dict get $on_chain [$flop getName]]"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$ended', not scan_out\[$chain\]"
  }
  if {$length > $scan_chain_limit} {
    fail "chain $chain has $length flops, over $scan_chain_limit"
  }
  incr total $length
  puts "scan_shift: chain $chain in the database: $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}] at scan_out"
  lappend arguments "+length$chain=$length" "+invert$chain=[expr {$inversions % 2}]"
}

set missing {}
foreach name $flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of [llength $flops] flops are on no chain: [lrange $missing 0 4]"
}
puts "scan_shift: [llength $flops] flops, $total on chains"

set channel [open $work/chains.args w]
puts $channel [join $arguments " "]
close $channel
if {$failures > 0} {
  exit 1
}
