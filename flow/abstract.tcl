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

# Each signal pin gets a hole in the obstruction of its layer, the pin and a
# spacing around it, so that the chip's wire can land on it from the edge.
proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$hx1 > $x1} {
      lappend pieces [list $x1 $y1 $hx1 $y2]
    }
    if {$hx2 < $x2} {
      lappend pieces [list $hx2 $y1 $x2 $y2]
    }
    set cx1 [expr {max($x1, $hx1)}]
    set cx2 [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} {
      lappend pieces [list $cx1 $y1 $cx2 $hy1]
    }
    if {$hy2 < $y2} {
      lappend pieces [list $cx1 $hy2 $cx2 $y2]
    }
  }
  return $pieces
}
set pin_spacing [expr {round(0.4 * $dbu)}]
set layer_rects [dict create met3 [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] met4 $rects]
set holes 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $layer_rects $layer]} {
        utl::error FLW 998 "pin [$bterm getName] on $layer, which the abstract does not open"
      }
      set hole [list [expr {[$box xMin] - $pin_spacing}] [expr {[$box yMin] - $pin_spacing}] \
        [expr {[$box xMax] + $pin_spacing}] [expr {[$box yMax] + $pin_spacing}]]
      dict set layer_rects $layer [subtract [dict get $layer_rects $layer] $hole]
      incr holes
    }
  }
}

set stream [open $lef_path]
set text [read $stream]
close $stream
set obs_start [string first "\n  OBS" $text]
set head [string range $text 0 $obs_start]
set tail [string range $text [expr {$obs_start + 1}] end]
foreach layer {met3 met4} {
  set pattern "(\\n\\s*LAYER $layer ;\\n)(\\s*RECT\[^\\n\]*\\n)+"
  set lines ""
  foreach rect [dict get $layer_rects $layer] {
    append lines [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }
  if {![regsub $pattern $tail "\\1[string map {\\ \\\\ & \\&} $lines]" tail]} {
    utl::error FLW 996 "no $layer obstruction in $lef_path"
  }
}
set stream [open $lef_path w]
puts -nonewline $stream "$head$tail"
close $stream
utl::info FLW 997 "[dict size $columns] reserved tracks left open on met4 and $holes pins cut free on met3 and met4 in the abstract"
