# a copy of a database with spares and the one fault that FAULT names
source flow/settings.tcl
source flow/clock_source.tcl
source flow/spare_record.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc spare_of {role cell_kind} {
  foreach inst [by_name [spare_insts]] {
    set record [spare_record $inst]
    if {[dict get $record role] eq $role && [string match $cell_kind [dict get $record kind]]} {
      return $inst
    }
  }
  error "spare_fault: no $role spare of kind $cell_kind"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# a register moved so that its centre lands on x y in um
proc move_register {inst x y} {
  set box [$inst getBBox]
  set origin_x [expr {round($x * $::dbu - ([$box xMax] - [$box xMin]) / 2.0)}]
  set origin_y [expr {round($y * $::dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setLocation $origin_x $origin_y
  puts [format "spare_fault: %s moved to %.2f %.2f" [$inst getName] $x $y]
}

# group centres and the clocks of their flops
set centres {}
foreach inst [spare_insts] {
  set record [spare_record $inst]
  set group [dict get $record group]
  dict lappend centres $group [centre_of $inst]
  if {[dict get $record role] eq "flop"} {
    dict lappend clocks $group [clock_source [$inst findITerm CLK]]
  }
}
set groups {}
dict for {group points} $centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [lsort -unique [dict get $clocks $group]]]
}

proc registers_of {clock} {
  set found {}
  foreach inst [by_name [[ord::get_db_block] getInsts]] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [spare_record $inst] eq ""
        && [clock_source [$inst findITerm CLK]] eq $clock} {
      lappend found $inst
    }
  }
  return $found
}

switch $::env(FAULT) {
  signal_input {
    # the spare and its tie net are held, so the hold is lifted for the edit and set again
    set inst [spare_of logic nand*]
    set iterm [$inst findITerm A]
    set tie_net [$iterm getNet]
    set signal_net [[[lindex [registers_of core_clk] 0] findITerm D] getNet]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $signal_net
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts "spare_fault: [$inst getName]/A moved from [$tie_net getName] to [$signal_net getName]"
  }
  master {
    set inst [spare_of logic inverter_fast]
    set old [[$inst getMaster] getName]
    regsub {_ASAP7_75t_L$} $old {_ASAP7_75t_R} new
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $new]
    $inst setDoNotTouch 1
    puts "spare_fault: [$inst getName] swapped from $old to $new"
  }
  dont_touch {
    set inst [spare_of logic nor*]
    $inst setDoNotTouch 0
    puts "spare_fault: [$inst getName] no longer dont_touch"
  }
  far_register {
    # the point of the core farthest from every group, on a 1 um grid
    set core [$block getCoreArea]
    set best {0 0 0}
    for {set x [expr {ceil([$core xMin] / double($dbu))}]} {$x <= [$core xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
      for {set y [expr {ceil([$core yMin] / double($dbu))}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + 1.0}]} {
        set nearest 1e9
        foreach group $groups {
          set nearest [expr {min($nearest, abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]))}]
        }
        if {$nearest > [lindex $best 0]} {
          set best [list $nearest $x $y]
        }
      }
    }
    lassign $best nearest x y
    if {$nearest <= $spare_reach + 1.0} {
      error "spare_fault: every point of the core lies within [expr {$spare_reach + 1.0}] um of a group"
    }
    move_register [lindex [registers_of core_clk] 0] $x $y
    puts [format "spare_fault: nearest group %.1f um away" $nearest]
  }
  other_clock {
    # an axi_aclk register onto a group with a core_clk flop alone, far from every axi_aclk flop
    set target {}
    foreach group $groups {
      lassign $group x y group_clocks
      if {"axi_aclk" in $group_clocks} {
        continue
      }
      set nearest 1e9
      foreach other $groups {
        if {"axi_aclk" in [lindex $other 2]} {
          set nearest [expr {min($nearest, abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]))}]
        }
      }
      if {$nearest > $spare_reach + 1.0} {
        set target [list $x $y]
        break
      }
    }
    if {$target eq {}} {
      error "spare_fault: no core_clk group lies farther than [expr {$spare_reach + 1.0}] um from every axi_aclk flop"
    }
    move_register [lindex [registers_of axi_aclk] 0] {*}$target
  }
  default {
    error "spare_fault: unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
