proc stop {message} {
  puts "report_spares: FAIL $message"
  exit 1
}

if {![info exists ::env(REPORT_DB)] || ![file isfile $::env(REPORT_DB)]} {
  stop "no database in REPORT_DB"
}
set database $::env(REPORT_DB)
# the insertion record of the build that placed the spares, which outlives a deleted spare
if {[info exists ::env(SPARES_RECORD)]} {
  set record_file $::env(SPARES_RECORD)
} else {
  set record_file [file join [file dirname $database] reports 3_spares.tsv]
}
if {![file isfile $record_file]} {
  stop "no insertion record at $record_file (set SPARES_RECORD)"
}
if {[info exists ::env(SPARES_REPORT)]} {
  set report_file $::env(SPARES_REPORT)
} else {
  set report_file [file join [file dirname $database] reports 6_spares.txt]
}

source flow/settings.tcl
source flow/crossings.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# insertion record: {group kind} -> {name role master clock group_kind}
set expected {}
set groups {}
set channel [open $record_file]
set header [gets $channel]
if {$header ne "group\tkind\tanchor_x\tanchor_y\tcell\trole\tmaster\tclock"} {
  stop "$record_file does not start with the insertion record's header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 8 || ![regexp {^spare_\d+_(\w+)$} [lindex $fields 4] -> cell_kind]} {
    stop "unparsed line in $record_file: $line"
  }
  lassign $fields group group_kind anchor_x anchor_y name role master clock
  dict set expected [list $group $cell_kind] [list $name $role $master $clock $group_kind]
  dict set groups $group kind $group_kind
  dict set groups $group anchor [list $anchor_x $anchor_y]
}
close $channel
if {[dict size $expected] == 0} {
  stop "no spare in the insertion record $record_file"
}

# spares on the layout, by their property
set present {}
foreach inst [spare_insts] {
  set record [spare_record $inst]
  if {[catch {set key [list [dict get $record group] [dict get $record kind]]}]} {
    fail "[$inst getName] has an unreadable spare property: $record"
    continue
  }
  if {![dict exists $expected $key]} {
    fail "[$inst getName] (group [lindex $key 0], [lindex $key 1]) is not in the insertion record"
    continue
  }
  if {[dict exists $present $key]} {
    fail "[$inst getName] and [[dict get $present $key] getName] both claim group [lindex $key 0], [lindex $key 1]"
    continue
  }
  dict set present $key $inst
}
if {[dict size $present] == 0} {
  stop "no spare cell in $database"
}

# every recorded spare, with the master it was inserted with
dict for {key entry} $expected {
  lassign $entry name role master clock
  if {![dict exists $present $key]} {
    fail "$name (group [lindex $key 0], [lindex $key 1]) is missing"
    continue
  }
  set inst [dict get $present $key]
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    fail "[$inst getName] is $now, inserted as $master"
  }
  if {[dict get [spare_record $inst] master] ne $master} {
    fail "[$inst getName] has master [dict get [spare_record $inst] master] in its property, $master in the insertion record"
  }
  if {[dict get [spare_record $inst] role] ne $role} {
    fail "[$inst getName] has role [dict get [spare_record $inst] role], recorded as $role"
  }
}

# groups: cells, centre, tie nets
set members {}
dict for {key inst} $present {
  dict lappend members [lindex $key 0] [list [lindex $key 1] $inst]
}
dict for {group fields} $groups {
  set cells [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  dict set groups $group cells $cells
  set complete 1
  dict for {key entry} $expected {
    if {[lindex $key 0] == $group && ![dict exists $present $key]} {
      set complete 0
    }
  }
  dict set groups $group complete $complete
  set xs {}
  set ys {}
  set tie_nets {}
  set clocks {}
  foreach cell $cells {
    lassign $cell cell_kind inst
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
    set role [dict get [spare_record $inst] role]
    if {$role in {tie_high tie_low}} {
      set level [string range $role 4 end]
      set output [$inst findITerm [expr {$level eq "high" ? "H" : "L"}]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        fail "tie cell [$inst getName] drives no net"
        continue
      }
      dict set tie_nets $level $net
    }
    if {$role eq "flop"} {
      dict set clocks [clock_source [$inst findITerm CLK]] 1
    }
  }
  if {[llength $xs] > 0} {
    dict set groups $group centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  dict set groups $group tie_nets $tie_nets
  dict set groups $group clocks [dict keys $clocks]
}

# tie cells and tie nets
dict for {group fields} $groups {
  dict for {level net} [dict get $fields tie_nets] {
    if {![$net isDoNotTouch]} {
      fail "tie net [$net getName] of group $group is not dont_touch"
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "tie net [$net getName] of group $group reaches a port"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set record [spare_record $inst]
      if {[$iterm isOutputSignal] && ($record eq "" || [dict get $record role] ne "tie_$level")} {
        fail "tie net [$net getName] of group $group is also driven by [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# scan neighbours through buffers and hold buffers: {port name}, {pin inst/pin master pin} or {net name}
proc scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list net [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list net none]
}

proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list pin [$inst getName]/$pin [[$inst getMaster] getName] $pin]
      }
    }
  }
  return $loads
}

# each spare's pins and dont_touch
proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}
dict for {key inst} $present {
  set record [spare_record $inst]
  set role [dict get $record role]
  set name [$inst getName]
  set tie_nets [dict get $groups [lindex $key 0] tie_nets]
  if {$role ne "flop" && ![$inst isDoNotTouch]} {
    fail "$role spare $name is not dont_touch"
  }
  switch $role {
    logic {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL" || $net ni [dict values $tie_nets]} {
            fail "input $name/[$mterm getName] is on [net_name $net], not on a tie net of group [lindex $key 0]"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          fail "output $name/[$mterm getName] is not open: it drives net [$net getName]"
        }
      }
    }
    flop {
      set data_net [[$inst findITerm D] getNet]
      if {![dict exists $tie_nets low] || $data_net ne [dict get $tie_nets low]} {
        fail "input $name/D is on [net_name $data_net], not on the tie-low net of group [lindex $key 0]"
      }
      set enable_net [[$inst findITerm SE] getNet]
      if {[scan_source $enable_net] ne {port scan_enable}} {
        fail "input $name/SE is on [net_name $enable_net], which does not come from scan_enable"
      }
      lassign [scan_source [[$inst findITerm SI] getNet]] kind source master pin
      if {!($kind eq "port" && [string match scan_in* $source]) && !($kind eq "pin" && [string match SDFH* $master] && $pin eq "QN")} {
        fail "input $name/SI is not in a scan chain: it comes from $kind $source"
      }
      set loads [scan_loads [[$inst findITerm QN] getNet]]
      if {[llength $loads] == 0} {
        fail "output $name/QN reaches no SI pin or scan_out port"
      }
      foreach load $loads {
        lassign $load kind load_name master pin
        if {!($kind eq "port" && [string match scan_out* $load_name]) && !($kind eq "pin" && [string match SDFH* $master] && $pin eq "SI")} {
          fail "output $name/QN reaches $kind $load_name, outside the scan chain"
        }
      }
      set clock_pin [$inst findITerm CLK]
      set clock [clock_source $clock_pin]
      if {$clock ne [dict get $record clock]} {
        fail "spare flop $name is clocked by '$clock', recorded on [dict get $record clock]"
      }
      set gate [clock_gate_of $clock_pin]
      if {$gate ne ""} {
        fail "spare flop $name is behind the clock gate [$gate getName]"
      }
    }
  }
}

# registers and their clocks
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [spare_record $inst] ne ""} {
    continue
  }
  lappend registers [list [$inst getName] [clock_source [$inst findITerm CLK]] {*}[centre_of $inst]]
}
if {[llength $registers] == 0} {
  stop "no register in $database"
}

# every register within reach of a complete group with a flop of its clock
set complete_groups {}
dict for {group fields} $groups {
  if {[dict get $fields complete] && [dict exists $fields centre]} {
    lappend complete_groups [list $group {*}[dict get $fields centre] [dict get $fields clocks]]
  }
}
set farthest {}
foreach register $registers {
  lassign $register name clock x y
  set own 1e9
  set other_clocks {}
  foreach entry $complete_groups {
    lassign $entry group gx gy clocks
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$clock in $clocks} {
      set own [expr {min($own, $distance)}]
    } elseif {$distance <= $spare_reach} {
      lappend other_clocks {*}$clocks
    }
  }
  if {![dict exists $farthest $clock] || $own > [lindex [dict get $farthest $clock] 1]} {
    dict set farthest $clock [list $name $own]
  }
  if {$own <= $spare_reach} {
    continue
  }
  set distance_text [expr {$own < 1e9 ? [format "%.1f um" $own] : "any distance"}]
  if {[llength $other_clocks] > 0} {
    fail [format "register %s (%s) at %.1f %.1f has no group with a flop on its clock within %.0f um (nearest %s): the groups within reach carry only %s flops" \
      $name $clock $x $y $spare_reach $distance_text [join [lsort -unique $other_clocks] ", "]]
  } else {
    fail [format "register %s (%s) at %.1f %.1f is %s from the nearest complete group with a flop on its clock, over %.0f um, and no group is within reach" \
      $name $clock $x $y $distance_text $spare_reach]
  }
}

# units: the control units' register boxes, middle 80% in each direction as at insertion, else core
set units {}
foreach pattern $spare_control_units {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name clock x y
    if {[string match $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "no register matches the control unit $pattern"
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * [llength $xs])}]
  set high [expr {[llength $xs] - 1 - $low}]
  lappend units [list [string trim $pattern *.] [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
# The crossing box's groups belong to the configuration unit, whose registers' box may stop short of it. A box is
# widened by 1 um, since its lattice starts on its edges and a group's centre lies up to about 1 um from its anchor;
# where boxes nest (a scheduler's inside the seam units'), the smallest one holds the group.
set unit_margin 1.0
dict for {group fields} $groups {
  set unit core
  if {[dict get $fields kind] eq "crossing"} {
    set unit configuration
  } elseif {[dict exists $fields centre]} {
    lassign [dict get $fields centre] x y
    set smallest 1e9
    foreach entry $units {
      lassign $entry name x0 y0 x1 y1
      set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
      if {$x >= $x0 - $unit_margin && $x <= $x1 + $unit_margin && $y >= $y0 - $unit_margin && $y <= $y1 + $unit_margin
          && $box_area < $smallest} {
        set unit $name
        set smallest $box_area
      }
    }
  }
  dict set groups $group unit $unit
}

# spare area against the other standard cells, taps, fillers and decaps aside
set spare_area 0.0
dict for {key inst} $present {
  set spare_area [expr {$spare_area + [cell_area $inst]}]
}
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [spare_record $inst] ne ""} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set other_area [expr {$other_area + [cell_area $inst]}]
      break
    }
  }
}
set area_limit 0.02
set area_share [expr {$spare_area / $other_area}]
if {$area_share > $area_limit} {
  fail [format "spare area %.2f um2 is %.2f%% of the other cells' %.1f um2, over %.0f%%" $spare_area [expr {100 * $area_share}] \
    $other_area [expr {100 * $area_limit}]]
}

# master, location and orientation against a start database
set start_note ""
if {[info exists ::env(SPARES_START)] && $::env(SPARES_START) ne ""} {
  set start_file $::env(SPARES_START)
  if {![file isfile $start_file]} {
    stop "no start database at $start_file"
  }
  set start_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $start_db $start_file} message]} {
    stop "start database $start_file cannot be read: $message"
  }
  set start_chip [$start_db getChip]
  if {$start_chip eq "NULL" || [$start_chip getBlock] eq "NULL"} {
    stop "start database $start_file holds no block"
  }
  set start_spares {}
  foreach inst [[$start_chip getBlock] getInsts] {
    set property [odb::dbStringProperty_find $inst spare]
    if {$property ne "NULL"} {
      set record [$property getValue]
      dict set start_spares [list [dict get $record group] [dict get $record kind]] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  if {[dict size $start_spares] == 0} {
    stop "no spare cell in the start database $start_file"
  }
  set compared 0
  dict for {key inst} $present {
    if {![dict exists $start_spares $key]} {
      fail "[$inst getName] is not in the start database"
      continue
    }
    lassign [dict get $start_spares $key] master x y orient
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      fail [format "%s changed since the start: %s at %.3f %.3f %s, now %s at %.3f %.3f %s" [$inst getName] \
        $master [microns $x] [microns $y] $orient [lindex $now 0] [microns [lindex $now 1]] [microns [lindex $now 2]] [lindex $now 3]]
    }
    incr compared
  }
  dict for {key fields} $start_spares {
    if {![dict exists $present $key]} {
      fail "group [lindex $key 0], [lindex $key 1], is in the start database and not in this one"
    }
  }
  set start_note "$compared spares compared with $start_file"
}

# report: every group with its cells
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "spare cells of $database, insertion record $record_file"
puts $report "cell locations are origins in um, and distances are Manhattan between centres"
foreach group [lsort -integer [dict keys $groups]] {
  set fields [dict get $groups $group]
  set centre [expr {[dict exists $fields centre] ? [format "%.2f %.2f" {*}[dict get $fields centre]] : "none"}]
  set ties {}
  dict for {level net} [dict get $fields tie_nets] {
    lappend ties "$level [$net getName] ([expr {[llength [$net getITerms]] - 1}] loads, dont_touch [$net isDoNotTouch])"
  }
  puts $report ""
  puts $report [format "group %d, %s, unit %s, centre %s, anchor %.2f %.2f, %s, flops on %s" $group [dict get $fields kind] \
    [dict get $fields unit] $centre {*}[dict get $fields anchor] [expr {[dict get $fields complete] ? "complete" : "incomplete"}] \
    [expr {[llength [dict get $fields clocks]] > 0 ? [join [dict get $fields clocks] ", "] : "none"}]]
  puts $report "  tie nets: [expr {[llength $ties] > 0 ? [join $ties {; }] : {none}}]"
  foreach cell [lsort -index 0 [dict get $fields cells]] {
    lassign $cell cell_kind inst
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lassign [$inst getLocation] x y
    puts $report [format "  %-26s %-15s %-22s %8.3f %8.3f %-5s dont_touch %d  %s" [$inst getName] $cell_kind \
      [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] [$inst isDoNotTouch] [join $connections " "]]
  }
}
puts $report ""
puts $report "faults: [llength $failures]"
foreach message $failures {
  puts $report "  $message"
}
close $report

# summary
set kinds {}
dict for {key entry} $expected {
  dict set kinds [lindex $key 1] 0
}
dict for {key inst} $present {
  dict incr kinds [lindex $key 1]
}
set unit_groups {}
set unit_cells {}
foreach entry $units {
  dict set unit_groups [lindex $entry 0] 0
  dict set unit_cells [lindex $entry 0] 0
}
dict for {group fields} $groups {
  dict incr unit_groups [dict get $fields unit]
  dict incr unit_cells [dict get $fields unit] [llength [dict get $fields cells]]
}
puts "report_spares: $database, [dict size $groups] groups, [dict size $present] of [dict size $expected] recorded cells present"
set kind_counts {}
dict for {kind count} $kinds {
  lappend kind_counts "$kind $count"
}
puts "report_spares: cells by kind: [join $kind_counts {, }]"
foreach unit [lsort [dict keys $unit_groups]] {
  puts [format "report_spares: unit %-20s %3d groups, %4d cells" $unit [dict get $unit_groups $unit] [dict get $unit_cells $unit]]
}
puts [format "report_spares: spare area %.2f um2, %.2f%% of the other standard cells' %.1f um2 (limit %.0f%%)" $spare_area \
  [expr {100 * $area_share}] $other_area [expr {100 * $area_limit}]]
dict for {clock entry} $farthest {
  lassign $entry name distance
  puts [format "report_spares: %s registers, farthest %s at %s from a complete group with a flop on its clock (limit %.0f um)" \
    $clock $name [expr {$distance < 1e9 ? [format "%.1f um" $distance] : "no distance"}] $spare_reach]
}
if {$start_note ne ""} {
  puts "report_spares: $start_note"
}
puts "report_spares: groups and cells in $report_file"
if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 29] {
    puts "report_spares: FAIL $message"
  }
  puts "report_spares: FAIL [llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}][expr {[llength $failures] > 30 ? ", the first 30 above" : ""}], all in $report_file"
  exit 1
}
puts "report_spares: PASS"
