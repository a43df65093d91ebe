# the patch's commands and the report of the register inputs that it moves, for both steps of the
# functional pass
# the patch: one command a line
set commands {}
set patch [open $patch_file]
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lappend commands $line
}
close $patch
set endpoints {}
foreach line $commands {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "disconnect"} {
    lappend endpoints "[lindex $fields 1]/[lindex $fields 2]"
  }
}
if {[llength $endpoints] == 0} {
  error "functional: the patch moves no register input"
}

# setup at the slow corner and hold at the fast one, at each changed register's input
proc endpoint_report {label file} {
  global endpoints
  set out [open $file w]
  puts $out "# $label: worst path to each register input that the patch moves, scan enable at 0"
  puts $out [format "%-48s %12s %12s" endpoint "setup SS ps" "hold FF ps"]
  set_case_analysis 0 [get_ports scan_enable]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    # a path object lives only until the next search, so its slack is read at once
    set setup_ps [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0] slack]
    set hold_ps [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0] slack]
    if {$setup_ps < $worst_setup} {
      set worst_setup $setup_ps
      set worst_setup_pin $endpoint
    }
    if {$hold_ps < $worst_hold} {
      set worst_hold $hold_ps
      set worst_hold_pin $endpoint
    }
    puts $out [format "%-48s %12.1f %12.1f" $endpoint $setup_ps $hold_ps]
  }
  puts $out [format "worst %41s %12.1f %12.1f" "" $worst_setup $worst_hold]
  puts $out "\nworst setup path at the slow corner"
  close $out
  sta::redirect_file_append_begin $file
  report_checks -to [get_pins $worst_setup_pin] -path_delay max -corner slow -fields {fanout cap slew input_pins} -digits 1
  sta::redirect_file_end
  set out [open $file a]
  puts $out "\nworst hold path at the fast corner"
  close $out
  sta::redirect_file_append_begin $file
  report_checks -to [get_pins $worst_hold_pin] -path_delay min -corner fast -fields {fanout cap slew input_pins} -digits 1
  sta::redirect_file_end
  set figures [list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
                    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
  unset_case_analysis [get_ports scan_enable]
  set figures [lreplace $figures 1 1 [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
  puts [format "functional: %s, changed inputs worst setup %.1f ps (SS), hold %.1f ps (FF); design worst setup %.1f ps (SS), hold %.1f ps (FF)" \
    $label $worst_setup $worst_hold {*}$figures]
}

