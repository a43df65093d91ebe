# Standard cells by the worst setup slack at the slow corner of any path through them, in the
# functional mode with scan enable at 0, at the period CLOCK_PERIOD_PS. Reads a final database and
# its extraction (HIST_DB, HIST_SPEF) and writes a histogram by threshold flavour to HIST_OUT; the
# endpoints under HIST_ENDPOINT_PS follow it, each with its start point and the path's cell count.
# Clock tree cells, clock gates, fillers, taps and macros are left out of the histogram.
source flow/settings.tcl
source flow/checks.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set out_file $::env(HIST_OUT)
set endpoint_ps [expr {[info exists ::env(HIST_ENDPOINT_PS)] ? $::env(HIST_ENDPOINT_PS) : 10.0}]

source flow/corner_libraries.tcl
read_corner_libraries $platform slow
read_db $::env(HIST_DB)
set ::clock_tree_built 1
set ::core_period $::env(CLOCK_PERIOD_PS)
read_sdc_checked $::env(FUNC_SDC)
read_spef $::env(HIST_SPEF)
set_case_analysis 0 [get_ports scan_enable]

set bins {-1e9 0 10 20 30 40 50 75 100 150 200 300 400 1e9}
proc bin_of {slack} {
  global bins
  for {set i 1} {$i < [llength $bins]} {incr i} {
    if {$slack < [lindex $bins $i]} {
      return [expr {$i - 1}]
    }
  }
  return [expr {[llength $bins] - 2}]
}

# clock network: the buffers, inverters and clock gates from each clock's source port to its sinks
source eco/power_common.tcl
set clock_insts [clock_network_insts]
puts "slack_histogram: [dict size $clock_insts] clock network cells left out"

set counts [dict create]
set unconstrained [dict create]
set total 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[string match fakeram* $cell] || [string match FILLER* $cell] || [string match TAPCELL* $cell]
      || [string match DECAP* $cell] || [string match ICG* $cell]} {
    continue
  }
  set pins [get_pins -of_objects $inst]
  if {[dict exists $clock_insts [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
    error "slack_histogram: cell $cell of [get_full_name $inst] has no threshold flavour"
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  incr total
  if {$worst >= 1e29} {
    dict incr unconstrained $flavour
    continue
  }
  dict incr counts "$flavour [bin_of $worst]"
}

set out [open $out_file w]
puts $out [format "# standard cells by worst setup slack through them, SS, func mode, scan_enable 0, period %.1f ps" $::core_period]
puts $out [format "# database %s" $::env(HIST_DB)]
puts $out [format "%-18s %8s %8s %8s %8s %8s" "slack (ps)" SLVT LVT RVT all "all cum%"]
set cumulative 0
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
  set low [lindex $bins $i]
  set high [lindex $bins [expr {$i + 1}]]
  set label [expr {$low < -1e8 ? "< $high" : ($high > 1e8 ? ">= $low" : "$low to $high")}]
  set row {}
  set sum 0
  foreach flavour {SL L R} {
    set n [expr {[dict exists $counts "$flavour $i"] ? [dict get $counts "$flavour $i"] : 0}]
    lappend row $n
    incr sum $n
  }
  incr cumulative $sum
  puts $out [format "%-18s %8d %8d %8d %8d %8.1f" $label {*}$row $sum [expr {100.0 * $cumulative / $total}]]
}
set row [lmap flavour {SL L R} {expr {[dict exists $unconstrained $flavour] ? [dict get $unconstrained $flavour] : 0}}]
puts $out [format "%-18s %8d %8d %8d %8d" "no path" {*}$row [tcl::mathop::+ {*}$row]]
puts $out [format "%-18s %35d" "cells" $total]

puts $out "\n# endpoints under $endpoint_ps ps: slack, endpoint, start point, cells on the path"
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $endpoint_ps] {
  set points [get_property $path_end points]
  set cells 0
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  puts $out [format "%8.1f %-52s %-52s %3d" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] $cells]
}
close $out
puts "slack_histogram: $total cells, written to $out_file"
