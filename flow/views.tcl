set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set name $::env(VIEW_NAME)
set views $::env(VIEW_BUILD)/views

read_db $::env(VIEW_BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# abstract
set lef_file $views/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The keep-out's square is cut out of the obstructions on the layers that the block leaves empty
# there (its own routing obstructions and the implants), so that the SoC can place its monitor in it.
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set open_layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $open_layers] == 0} {
  error "views: no routing obstruction over the keep-out"
}
set keepout [lindex [dict values $open_layers] 0]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    dict set open_layers [$layer getName] $keepout
  }
}
set die [$block getDieArea]
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc rect {x0 y0 x1 y1} {
  return "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}
set full [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set written {}
set layer ""
set in_obstruction 0
set cut 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$in_obstruction && [dict exists $open_layers $layer] && [lmap value [regexp -all -inline {[\d.]+} $line] {format %.3f $value}] eq $full} {
    lassign [dict get $open_layers $layer] x0 y0 x1 y1
    lappend written [rect [$die xMin] [$die yMin] [$die xMax] $y0]
    lappend written [rect [$die xMin] $y1 [$die xMax] [$die yMax]]
    lappend written [rect [$die xMin] $y0 $x0 $y1]
    lappend written [rect $x1 $y0 [$die xMax] $y1]
    incr cut
    continue
  }
  lappend written $line
}
if {$cut != [dict size $open_layers]} {
  error "views: the keep-out was cut from $cut of the [dict size $open_layers] layers [dict keys $open_layers]"
}
set stream [open $lef_file w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "views: $lef_file, keep-out open on [join [dict keys $open_layers] { }]"

# parasitics; the three corners' files hold one extraction, from the kit's only rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${name}_slow.spef
foreach corner {typical fast} {
  file copy -force $views/${name}_slow.spef $views/${name}_$corner.spef
}
puts "views: $views/${name}_slow.spef, typical and fast copied from it"
