# One round of an ECO pass's detailed route (the functional pass, the power recovery pass's size step), in a session of its own (eco/route_rounds.sh
# runs the rounds). The placed database from eco/functional.tcl holds every unchanged net with its
# wires and guides, and the touched nets with new guides and no wires; the router routes what has no
# wires and may move any net that stands in its way, all of them checked against each other.
#
# On a routed database the router can stop with DRT-1231 (a pin without an access point) on a net that
# the patch did not touch. The round then names that net in the extra-nets file and exits with 3; the
# next round starts again from the placed database and routes the named nets from their guides too.
source flow/setup.tcl

# ROUTE_STAGE names the pass's files: 5_3 for the functional pass, 5_5_power_size for the power
# recovery pass's size step
set stage $::env(ROUTE_STAGE)
set placed $build/eco/${stage}_placed.odb
set routed $build/eco/${stage}_routed.odb
set extra_file $build/eco/${stage}_route_extra_nets.txt
set round $::env(ROUTE_ROUND)
set reports $build/reports

read_db $placed
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

set extra {}
if {[file exists $extra_file]} {
  set handle [open $extra_file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      lappend extra $name
    }
  }
  close $handle
}

# The router's first iteration works in boxes of seven gcells from the grid's origin. A point of an
# unchanged net's wire that lies on a box edge inside one of the net's own pins gives that pin to the
# box beyond the edge too, and the router stops with DRT-1231 when none of the pin's access points
# lies in that box. The base route leaves such points where its own first iteration split a net, so
# those nets are routed again from their guides in the first round.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set box_x [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set box_y [expr {7 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [lsearch -exact $extra [$net getName]] >= 0} {
    continue
  }
  set points {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    lappend points [list [$point getX] [$point getY] [odb::dbWirePath_layer_get $path]]
    while {[$path_iterator getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      lappend points [list [$point getX] [$point getY] [odb::dbWirePathShape_layer_get $shape]]
    }
  }
  set on_edge 0
  foreach point [lsort -unique $points] {
    lassign $point x y layer
    if {($x - [lindex $grid_x 0]) % $box_x != 0 && ($y - [lindex $grid_y 0]) % $box_y != 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      # a macro pin has access points along its whole edge
      if {![[[$iterm getInst] getMaster] isCore]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {$pin_layer eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set on_edge 1
          puts "route_incremental: [$net getName] has a wire point at ($x, $y) on [$layer getName] on a box edge inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$on_edge} {
    lappend extra [$net getName]
  }
}

foreach name $extra {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_incremental: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "route_incremental: net $name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_incremental: round $round, [llength $extra] unchanged nets routed again from their guides"

set drc_report $reports/${stage}_route_drc.rpt
file delete -force $drc_report
set route_log ""
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]} message]} {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"] {
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "route_incremental: detailed route failed: $message"
  }
  set added 0
  foreach pin [lsort -unique $pins] {
    # the name as the router prints it, or without the escapes of its brackets
    set clean $pin
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set clean [string map {\\[ [ \\] ]} $pin]
      set iterm [$block findITerm $clean]
    }
    if {$iterm eq "NULL"} {
      error "route_incremental: no pin $pin behind DRT-1231"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "route_incremental: pin $clean has no net"
    }
    set name [$net getName]
    if {[lsearch -exact $extra $name] >= 0} {
      error "route_incremental: $clean on $name has no access point although its net was routed again"
    }
    lappend extra $name
    incr added
    puts "route_incremental: $clean has no access point; its net $name is routed again in the next round"
  }
  set handle [open $extra_file w]
  puts $handle [join $extra "\n"]
  close $handle
  exit 3
}

# the router's own count of what it left
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route_incremental: round $round routed, $violations router violations, [llength $extra] unchanged nets routed again"
if {$violations > 0} {
  error "route_incremental: $violations router violations left"
}
write_db $routed
