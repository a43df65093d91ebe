# a copy of the placed database or its netlist with one scan fault, named by FAULT
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# a flop fed straight by the flop before it and feeding the flop after it, halfway down the instance list
proc middle_flop {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
      lappend flops $inst
    }
  }
  foreach inst [lrange $flops [expr {[llength $flops] / 2}] end] {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![scan_flop [$driver getInst]]} {
      continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
        return [list [$driver getInst] $inst [$iterm getInst]]
      }
    }
  }
  error "scan_fault: no flop between two others on a chain"
}

proc tie_low {} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
  set net [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L] connect $net
  return $net
}

switch $::env(FAULT) {
  tied {
    # the chain cut in the middle: one scan input tied low, written as a netlist
    lassign [middle_flop] before flop after
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [tie_low]
    puts "scan_fault: scan input of [$flop getName] tied low"
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(BAD_NETLIST)
  }
  unchained {
    # one flop left out: the chain skips it, and its scan input is tied low
    lassign [middle_flop] before flop after
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [[$before findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [tie_low]
    puts "scan_fault: [$flop getName] taken off its chain"
    write_db $::env(BAD_DB)
  }
  joined {
    # chain 1 hung behind chain 0, which gives one chain of both lengths
    set out_buffer [[[[$block findBTerm "scan_out\[0\]"] getNet] getFirstOutput] getInst]
    set end_net [[$out_buffer findITerm A] getNet]
    # through the port buffer to the first scan input
    set first_load ""
    set net [[$block findBTerm "scan_in\[1\]"] getNet]
    for {set depth 0} {$depth < 4 && $first_load eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set first_load $iterm
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {$first_load eq ""} {
      error "scan_fault: scan_in\[1\] feeds no scan input through buffers"
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [tie_low]
    $first_load disconnect
    $first_load connect $end_net
    puts "scan_fault: chain 1 starts behind chain 0"
    write_db $::env(BAD_DB)
  }
  default {
    error "scan_fault: unknown fault $::env(FAULT)"
  }
}
