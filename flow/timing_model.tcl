source flow/checks.tcl
set platform $::env(PLATFORM_DIR)
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_BUILD)/views
set_thread_count $::env(THREADS)

source flow/corner_libraries.tcl
read_corner_libraries $platform $corner

read_db $::env(VIEW_BUILD)/6_final.odb

# the model goes without driving cells, which write_timing_model counts into every arc of an input
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::core_period $::env(VIEW_PERIOD_PS)
read_sdc_checked $::env(FUNC_SDC)

# the parasitics after the output loads, which OpenSTA misses when they are set later
read_spef $views/$name.spef

# liberty names take no hyphen
set library [string map {- _} $name]_$corner
write_timing_model -library_name $library -cell_name $::env(DESIGN) $views/${name}_$corner.lib
puts "views: $views/${name}_$corner.lib"

# clock insertion of the tree as built, without the derates of the constraints
unset_timing_derate
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[dict exists $macros [get_property [$pin instance] ref_name]] ? "macros" : "registers"}]
  dict lappend sinks $kind $pin
}
set arrivals {}
dict for {kind pins} $sinks {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "views: [get_full_name $pin] has [llength $clocks] clocks"
    }
    dict lappend arrivals "[get_name $clocks] $kind" [get_property $pin arrival_max_rise]
  }
}
set report [open $::env(VIEW_BUILD)/logs/views/clock_insertion_$corner.txt w]
foreach key {{core_clk registers} {axi_aclk registers} {core_clk macros}} {
  if {![dict exists $arrivals $key]} {
    error "views: no $key pin has an arrival"
  }
  set times [dict get $arrivals $key]
  lassign $key clock kind
  puts $report [format "%-8s %-8s %-9s %6d %7.1f %7.1f %7.1f" $corner $clock $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $report

# The writer gives each output one clock-to-output table, the latest. The early model shifts each
# table by the netlist's earliest less latest arrival at the constraints' load, for hold at the
# SoC's receivers. Both paths end in the port's one driver, so the shift holds at other loads too,
# up to the driver's dependence on its input slew.
source flow/port_timing.tcl
set figures [port_timing_figures [port_timing_conditions]]
set stream [open $views/${name}_$corner.lib]
set lines [split [read $stream] "\n"]
close $stream
set written {}
set pin ""
set shifted 0
foreach line $lines {
  if {[regexp {^\s*library\s*\((\S+)\)} $line -> library_name]} {
    set line [string map [list "($library_name)" "(${library_name}_early)"] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set arc ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "(\S+)"} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> arc]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] && $arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
    if {![dict exists $figures $pin]} {
      error "views: $pin of the model is not a port of the netlist"
    }
    lassign [dict get $figures $pin] direction rows
    if {$direction ne "output" || ![dict exists $rows [list max $clock]] || ![dict exists $rows [list min $clock]]} {
      error "views: no latest and earliest arrival at $pin from $clock"
    }
    set rf [dict get {cell_rise rise cell_fall fall} $table]
    set shift [expr {[dict get $rows [list min $clock] $rf] - [dict get $rows [list max $clock] $rf]}]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    incr shifted
  }
  lappend written $line
}
set tables 0
dict for {port entry} $figures {
  lassign $entry direction rows
  if {$direction eq "output" && $rows ni {clock none}} {
    incr tables [expr {2 * [llength [lsearch -all -index 0 [dict keys $rows] max]]}]
  }
}
if {$shifted == 0 || $shifted != $tables} {
  error "views: $shifted clock-to-output tables shifted in $views/${name}_$corner.lib, $tables expected"
}
set stream [open $views/${name}_${corner}_early.lib w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "views: $views/${name}_${corner}_early.lib, $shifted clock-to-output tables at the earliest arrival"
