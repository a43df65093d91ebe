# an sdc name that matches nothing is an error, not a warning
proc read_sdc_checked {file} {
  tee -variable sdc_log [list read_sdc $file]
  set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_log]
  if {[llength $missing] > 0} {
    error "check: [llength $missing] names in $file match nothing: [join [lrange $missing 0 4] {; }]"
  }
}

# endpoints without a required time or clock. check_setup returns 1 when it finds nothing and 0 otherwise,
# and never raises an error, so only its report is read
proc check_unconstrained {} {
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  set count 0
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> number]} {
      incr count $number
    } elseif {[string trim $line] ne "" && ![string match " *" $line]} {
      error "check: unparsed check_setup line: $line"
    }
  }
  if {$count > 0} {
    puts $report
    error "check: $count unconstrained endpoints or unclocked register pins"
  }
  puts "check: no unconstrained endpoint"
}

# macros inside the core, on the manufacturing grid, R0 or MY, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name at ($x $y) is off the $grid dbu manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient], not R0 or MY"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] macro faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "check: [llength $macros] macros legal"
}

# every supply pin on a supply net of its kind, and both grids whole
proc check_supplies {} {
  global_connect
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] supply pins off their nets: [join [lrange $faults 0 9] {; }]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "check: power grid of $net is not connected ($message)"
    }
  }
  puts "check: supply pins and grids connected"
}
