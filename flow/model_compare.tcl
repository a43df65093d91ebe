source flow/port_timing.tcl
set design $::env(DESIGN)
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set logs $::env(VIEW_LOGS)
set tolerances [dict create setup $::env(MODEL_CHECK_TOLERANCE_PS) hold $::env(MODEL_CHECK_TOLERANCE_PS)]
foreach kind {max min through_max through_min} {
  dict set tolerances $kind $::env(MODEL_TOLERANCE_PS)
}
set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$::env(VIEW_DIR)/${name}_$corner.lib"}]
set early_model [expr {[info exists ::env(MODEL_EARLY_LIB)] ? $::env(MODEL_EARLY_LIB) : "$::env(VIEW_DIR)/${name}_${corner}_early.lib"}]

# a warning while reading the model, the top level or the conditions fails
proc read_quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "model compare: $message"
  }
  set faults [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $log]
  if {[llength $faults] > 0} {
    error "model compare: [llength $faults] warnings, first [lindex $faults 0]"
  }
}

# the late model for setup and the latest output, the early one for hold and the earliest output
read_quietly [list read_liberty -max $model]
read_quietly [list read_liberty -min $early_model]
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 2} {
  error "model compare: $model and $early_model hold [llength $cells] cells named $design, not one each"
}

# a top level with the model's ports, each bus by its range
set names {}
set declarations {}
set connections {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    error "model compare: port [get_name $port] of $model is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    if {![regexp {^(\S+)(\[\d+:\d+\])$} [$port bus_name] -> base range]} {
      error "model compare: unparsed bus [$port bus_name] in $model"
    }
  }
  lappend names [get_name $port]
  lappend declarations "  $direction $range [get_name $port];"
  lappend connections ".[get_name $port]([get_name $port])"
}
$ports finish
set wrapper $logs/model_compare_${corner}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${design}_model ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_quietly [list read_verilog $wrapper]
read_quietly [list link_design ${design}_model]

# the netlist session's clocks, case analysis and loads
read_quietly [list read_sdc $logs/model_compare_$corner.sdc]
set sources [port_timing_conditions]
set model_figures $logs/model_compare_${corner}_model.txt
write_port_timing $model_figures [port_timing_figures $sources]

# {port {direction {kind clock} {rise fall}}} from a figures file; a line that does not parse fails
proc read_figures {file} {
  set figures {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set number {-?\d+\.\d+|-}
    if {![regexp "^(\\S+) +(input|output|power|ground) +(setup|hold|max|min|through_max|through_min|none|clock) +(\\S+) +($number) +($number)\$" $line -> port direction kind clock rise fall]} {
      error "model compare: unparsed line in $file: $line"
    }
    if {[dict exists $figures $port] && [dict get $figures $port direction] ne $direction} {
      error "model compare: $port has two directions in $file"
    }
    dict set figures $port direction $direction
    dict set figures $port arcs [list $kind $clock] [list $rise $fall]
  }
  close $stream
  if {[dict size $figures] == 0} {
    error "model compare: no figures in $file"
  }
  return $figures
}
set netlist [read_figures $logs/model_compare_${corner}_netlist.txt]
set figures [read_figures $model_figures]

# each port, each of its arcs and both transitions against the netlist
set faults {}
set largest {}
set counts {}
set without {}
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $netlist] [dict keys $figures]]]] {
  if {![dict exists $figures $port]} {
    lappend faults "$port is missing from the model"
    continue
  }
  if {![dict exists $netlist $port]} {
    lappend faults "$port is missing from the netlist"
    continue
  }
  set netlist_direction [dict get $netlist $port direction]
  set model_direction [dict get $figures $port direction]
  set netlist_arcs [dict get $netlist $port arcs]
  set model_arcs [dict get $figures $port arcs]

  # The netlist's supply ports are plain inputs in the model. They must have no arc on either side.
  if {$netlist_direction in {power ground}} {
    if {$model_direction ne "input" || [dict keys $model_arcs] ne {{none -}} || [dict keys $netlist_arcs] ne {{none -}}} {
      lappend faults "$port: supply port with arcs, or a $model_direction in the model"
    }
    dict lappend counts supply $port
    continue
  }
  if {$netlist_direction ne $model_direction} {
    lappend faults "$port is an $netlist_direction in the netlist and an $model_direction in the model"
    continue
  }
  foreach key [lsort -unique [concat [dict keys $netlist_arcs] [dict keys $model_arcs]]] {
    lassign $key kind clock
    if {![dict exists $model_arcs $key]} {
      lappend faults "$port $kind $clock: no such arc in the model"
      continue
    }
    if {![dict exists $netlist_arcs $key]} {
      lappend faults "$port $kind $clock: no such arc in the netlist"
      continue
    }
    if {$kind in {none clock}} {
      dict lappend counts $kind $port
      continue
    }
    dict incr counts $kind
    foreach rf {rise fall} netlist_value [dict get $netlist_arcs $key] model_value [dict get $model_arcs $key] {
      if {$netlist_value eq "-" || $model_value eq "-"} {
        lappend faults "$port $kind $clock $rf: no figure in the [expr {$netlist_value eq "-" ? "netlist" : "model"}]"
        continue
      }
      set difference [expr {$model_value - $netlist_value}]
      if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
        dict set largest $kind [list $difference $port $clock $rf $netlist_value $model_value]
      }
      if {abs($difference) > [dict get $tolerances $kind]} {
        lappend faults [format "%s %s %s %s: model %.3f ps, netlist %.3f ps, %.3f ps apart" $port $kind $clock $rf $model_value $netlist_value $difference]
      }
    }
  }
}

# bus bits in ranges, for the list of ports without arcs
proc port_ranges {ports} {
  set ranges {}
  set previous {}
  foreach port $ports {
    if {[regexp {^(\S+)\[(\d+)\]$} $port -> base bit] && [llength $previous] == 3 && [lindex $previous 0] eq $base && $bit == [lindex $previous 2] + 1} {
      lset previous 2 $bit
      continue
    }
    if {[llength $previous] == 3} {
      lappend ranges [expr {[lindex $previous 1] == [lindex $previous 2] ? "[lindex $previous 0]\[[lindex $previous 1]\]" : "[lindex $previous 0]\[[lindex $previous 2]:[lindex $previous 1]\]"}]
    } elseif {[llength $previous] == 1} {
      lappend ranges [lindex $previous 0]
    }
    set previous [expr {[regexp {^(\S+)\[(\d+)\]$} $port -> base bit] ? [list $base $bit $bit] : [list $port]}]
  }
  if {[llength $previous] == 3} {
    lappend ranges [expr {[lindex $previous 1] == [lindex $previous 2] ? "[lindex $previous 0]\[[lindex $previous 1]\]" : "[lindex $previous 0]\[[lindex $previous 2]:[lindex $previous 1]\]"}]
  } elseif {[llength $previous] == 1} {
    lappend ranges [lindex $previous 0]
  }
  return $ranges
}

set report [open $logs/model_compare_$corner.txt w]
proc say {line} {
  puts $::report $line
  puts "model compare: $line"
}
say "$name at $corner: [file tail $model] and [file tail $early_model] against the netlist with its parasitics, tolerance [dict get $tolerances setup] ps on setup and hold, [dict get $tolerances max] ps on clock-to-output"
say [format "%-12s %5s %12s  %-20s %-9s %-5s %12s %12s" kind arcs difference port clock edge netlist model]
foreach kind {setup hold max min through_max through_min} {
  if {![dict exists $counts $kind]} {
    if {$kind in {setup hold max min}} {
      lappend faults "no $kind arc compared"
    }
    continue
  }
  lassign [dict get $largest $kind] difference port clock rf netlist_value model_value
  say [format "%-12s %5d %9.5f ps  %-20s %-9s %-5s %12.5f %12.5f" $kind [dict get $counts $kind] $difference $port $clock $rf $netlist_value $model_value]
}
foreach {kind label} {clock "clock ports" none "ports without arcs on both sides" supply "supply ports, plain inputs without arcs in the model"} {
  if {[dict exists $counts $kind]} {
    say "$label: [join [port_ranges [dict get $counts $kind]] {, }]"
  }
}
say "ports compared: [llength [lsort -unique [concat [dict keys $netlist] [dict keys $figures]]]]"
# the report keeps the first faults, the log all of them
foreach fault [lrange $faults 0 49] {
  say "FAIL $fault"
}
foreach fault [lrange $faults 50 end] {
  puts "model compare: FAIL $fault"
}
if {[llength $faults] > 50} {
  puts $report "FAIL and [expr {[llength $faults] - 50}] more in the log"
}
if {[llength $faults] > 0} {
  say "FAIL $name $corner: [llength $faults] faults"
  close $report
  exit 1
}
say "PASS $name $corner"
close $report
