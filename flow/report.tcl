set block [ord::get_db_block]
set dbu [$block getDefUnits]

set std_area 0.0
set macro_area 0.0
set cells 0
set vt_counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]

# functional view, as the constraints give it with scan held off
set_case_analysis 0 [get_ports scan_enable]

set out [open $report_file w]
puts $out [format "die %.3f x %.3f um, core %.1f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts $out [format "cells %d (taps and fill aside), cell area %.1f um2 with taps, macro area %.1f um2" $cells $std_area $macro_area]
puts $out [format "utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $out [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $out

report_design_area >> $report_file
tee -append -file $report_file {report_wns -digits 1}
tee -append -file $report_file {report_tns -digits 1}
set out [open $report_file a]
foreach corner {slow fast} {
  foreach {check kind} {setup max hold min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $kind]
    puts $out [format "worst %s slack, %s corner: %.1f ps" $check $corner [expr {$slack * 1e12}]]
  }
}
close $out
tee -append -file $report_file {report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -append -file $report_file {report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1}
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# clock tree: register arrival spread, mean offset between the clocks, slew at clock pins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $report_file a]
  foreach corner {slow fast} {
    set means {}
    foreach clock {core_clk axi_aclk} {
      set times {}
      dict for {pin corners} [dict get $arrivals $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $mean
      puts $out [format "clock %s, %s corner: %d register pins, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    puts $out [format "clock offset, %s corner: axi_aclk mean %.1f ps after core_clk" $corner [expr {[dict get $means axi_aclk] - [dict get $means core_clk]}]]
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "clock slew at register pins, slow corner: at most %.1f ps (%s)" $worst_slew $worst_pin]
  close $out
  tee -append -file $report_file {report_clock_skew -setup -digits 1}
  tee -append -file $report_file {report_clock_skew -hold -digits 1}
}
