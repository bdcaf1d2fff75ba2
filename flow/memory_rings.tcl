proc overlaps {a1 a2 b1 b2} {
  return [expr {$a1 < $b2 && $b1 < $a2}]
}

# met3 ring shape of a supply pin along the bottom or top edge, in master coordinates
proc ring_shape {master net_name edge} {
  set best {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met3"} {
        continue
      }
      if {$best eq "" || ($edge eq "bottom" && [$box yMin] < [lindex $best 1]) ||
          ($edge eq "top" && [$box yMin] > [lindex $best 1])} {
        set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $best
}

# a corner is open where the LEF copy has no met3 obstruction across both rings
proc corner_is_open {master side edge spacing} {
  foreach net_name {vssd1 vccd1} {
    lassign [ring_shape $master $net_name $edge] x1 y1 x2 y2
    if {$side eq "left"} {
      set window [list 0 [expr {$y1 - $spacing}] $x1 [expr {$y2 + $spacing}]]
    } else {
      set window [list $x2 [expr {$y1 - $spacing}] [$master getWidth] [expr {$y2 + $spacing}]]
    }
    lassign $window wx1 wy1 wx2 wy2
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "met3"} {
        continue
      }
      if {[overlaps [$obstruction xMin] [$obstruction xMax] $wx1 $wx2] &&
          [overlaps [$obstruction yMin] [$obstruction yMax] $wy1 $wy2]} {
        return 0
      }
    }
  }
  return 1
}

# master coordinates to die coordinates
proc to_die {inst x y} {
  lassign [$inst getLocation] origin_x origin_y
  set master [$inst getMaster]
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {[$master getWidth] - $x}]
  }
  if {[$inst getOrient] in {MX R180}} {
    set y [expr {[$master getHeight] - $y}]
  }
  return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}
