# chains by location, each inside one clock domain
set block [ord::get_db_block]

source flow/clock_source.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  }
}

# each domain cut into vertical bands of equal count, each band walked up its west half and down its east half
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chains {}
dict for {domain members} $flops {
  if {![dict exists $scan_domain_chains $domain]} {
    error "scan: no chains planned for clock $domain"
  }
  set indices {}
  foreach index [dict get $scan_domain_chains $domain] {
    lappend indices [list $index [port_x "scan_in\[$index\]"]]
  }
  set indices [lsort -integer -index 1 $indices]
  set count [llength $indices]
  set members [lsort -integer -index 1 $members]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  if {$size > $scan_chain_limit} {
    error "scan: $domain needs chains of $size flops"
  }
  for {set band 0} {$band < $count} {incr band} {
    set slice [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 0]
    }
    lappend chains [list [lindex $indices $band 0] $domain $order]
  }
}

# ports keep their nets: each scan_out is driven by a buffer whose input moves to the chain's end
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tie_net [$block findNet scan_tie_low]
foreach chain $chains {
  lassign $chain index domain order
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan: port scan_in\[$index\] has no net"
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $net
    }
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $index in $domain, [llength $order] flops"
}

# the tie that held the scan inputs
if {[llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}
