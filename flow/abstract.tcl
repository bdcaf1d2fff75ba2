set lef_path $::env(VIEW_OUT)/cpa_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# The abstract blocks every layer in use over the whole die. On met4 it leaves
# each reserved track open where the layout keeps it free, so that the chip
# can route there: 0.45 um each side of the centre, room for a 0.3 um wire and
# its spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {round(0.45 * $dbu)}]
set columns [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met4"} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns $centre [list [$box yMin] [$box yMax]]
}
if {[dict size $columns] == 0} {
  utl::error FLW 995 "no reserved-track blockages in the database"
}

set rects {}
set left [$die xMin]
foreach centre [lsort -integer [dict keys $columns]] {
  set hole_left [expr {$centre - $clearance}]
  set hole_right [expr {$centre + $clearance}]
  if {$hole_left > $left} {
    lappend rects [list $left [$die yMin] $hole_left [$die yMax]]
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 [dict get $columns $centre]] {
    lassign $span low high
    if {$low > $bottom} {
      lappend rects [list $hole_left $bottom $hole_right $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    lappend rects [list $hole_left $bottom $hole_right [$die yMax]]
  }
  set left $hole_right
}
if {$left < [$die xMax]} {
  lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
}

set stream [open $lef_path]
set text [read $stream]
close $stream
set obs_start [string first "\n  OBS" $text]
set pattern {(\n\s*LAYER met4 ;\n)(\s*RECT[^\n]*\n)+}
set head [string range $text 0 $obs_start]
set tail [string range $text [expr {$obs_start + 1}] end]
set lines ""
foreach rect $rects {
  append lines [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}
if {![regsub $pattern $tail "\\1[string map {\\ \\\\ & \\&} $lines]" tail]} {
  utl::error FLW 996 "no met4 obstruction in $lef_path"
}
set stream [open $lef_path w]
puts -nonewline $stream "$head$tail"
close $stream
utl::info FLW 997 "[dict size $columns] reserved tracks left open on met4 in the abstract, [llength $rects] rectangles"
