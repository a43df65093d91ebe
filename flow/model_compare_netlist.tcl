source flow/checks.tcl
source flow/port_timing.tcl
set platform $::env(PLATFORM_DIR)
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set logs $::env(VIEW_LOGS)
set_thread_count $::env(THREADS)

source flow/corner_libraries.tcl
read_corner_libraries $platform $corner
read_db $::env(VIEW_BUILD)/6_final.odb

# The constraints give the clocks, the case analysis and the loads. Their driving cells, uncertainty
# and port delays are left out, as in the models, and their derates are kept for the passes below.
set derates {}
foreach command {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay set_timing_derate} {
  rename $command sdc_$command
}
foreach command {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay} {
  proc $command {args} {}
}
proc set_timing_derate {args} {
  lappend ::derates $args
}
set ::core_period $::env(VIEW_PERIOD_PS)
read_sdc_checked $::env(FUNC_SDC)
foreach command {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
if {[llength $derates] == 0} {
  error "model compare: $::env(FUNC_SDC) sets no derate"
}

# the conditions as read, for the model's session
set conditions $logs/model_compare_$corner.sdc
write_sdc -no_timestamp $conditions.full
set stream [open $conditions.full]
set lines [split [read $stream] "\n"]
close $stream
file delete $conditions.full
set stream [open $conditions w]
foreach line $lines {
  if {![string match "current_design *" $line]} {
    puts $stream $line
  }
}
close $stream

# loads are set before the parasitics are read, which a later load would not see
set sources [port_timing_conditions]
read_spef $::env(VIEW_DIR)/$name.spef
set passes {}
dict set passes none [port_timing_figures $sources]
write_port_timing $logs/model_compare_${corner}_netlist.txt [dict get $passes none]
puts "model compare: $logs/model_compare_${corner}_netlist.txt"

# the constraints' derates on cells and nets, then the memories' own on top
foreach pass {cells all} {
  foreach arguments $derates {
    if {[string is double -strict [lindex $arguments end]] == ($pass eq "cells")} {
      set_timing_derate {*}$arguments
    }
  }
  dict set passes $pass [port_timing_figures $sources]
  write_port_timing $logs/model_compare_${corner}_derated_$pass.txt [dict get $passes $pass]
  puts "model compare: $logs/model_compare_${corner}_derated_$pass.txt"
}

# the worst arc of each kind without derates, and what the derates make of it and of every arc
set report [open $logs/model_derates_$corner.txt w]
puts $report "$name at $corner: port arcs of the netlist without derates (none), with 5% on cells and nets (cells) and with the memories' 10% too (all), in ps"
puts $report [format "%-6s %-20s %-9s %-5s %10s %10s %10s %8s %8s" kind port clock edge none cells all change memories]
foreach kind {setup hold max min} {
  set worst {}
  set largest_cells {0 -}
  set largest_memories {0 -}
  dict for {port entry} [dict get $passes none] {
    lassign $entry direction rows
    if {$rows in {clock none}} {
      continue
    }
    dict for {key pair} $rows {
      if {[lindex $key 0] ne $kind} {
        continue
      }
      foreach rf {rise fall} {
        set values {}
        foreach pass {none cells all} {
          lappend values [dict get [lindex [dict get $passes $pass $port] 1] $key $rf]
        }
        lassign $values none cells all
        if {$worst eq "" || ($kind eq "min" ? $none < [lindex $worst 3] : $none > [lindex $worst 3])} {
          set worst [list $port [lindex $key 1] $rf $none $cells $all]
        }
        if {abs($cells - $none) > abs([lindex $largest_cells 0])} {
          set largest_cells [list [expr {$cells - $none}] $port]
        }
        if {abs($all - $cells) > abs([lindex $largest_memories 0])} {
          set largest_memories [list [expr {$all - $cells}] $port]
        }
      }
    }
  }
  if {$worst eq ""} {
    error "model compare: no $kind arc for the derates' report"
  }
  lassign $worst port clock rf none cells all
  puts $report [format "%-6s %-20s %-9s %-5s %10.3f %10.3f %10.3f %8.3f %8.3f  largest change %.3f at %s, of the memories %.3f%s" \
    $kind $port $clock $rf $none $cells $all [expr {$cells - $none}] [expr {$all - $cells}] {*}$largest_cells \
    [lindex $largest_memories 0] [expr {[lindex $largest_memories 1] eq "-" ? "" : " at [lindex $largest_memories 1]"}]]
}
close $report
