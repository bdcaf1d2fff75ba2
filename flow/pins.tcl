set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name value} [list die_left [$die xMin] die_bottom [$die yMin] die_right [$die xMax] \
    die_top [$die yMax] core_left [$core xMin] core_bottom [$core yMin] \
    core_right [$core xMax] core_top [$core yMax]] {
  set $name [expr {$value / double($dbu)}]
}

# ordered list
set edge_pins [dict create north {} east {} south {} west {}]
set edge ""
set stream [open $::env(PIN_ORDER)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[dict exists $edge_pins $line]} {
    set edge $line
  } elseif {$edge eq ""} {
    utl::error FLW 911 "pin $line comes before any edge name"
  } else {
    dict lappend edge_pins $edge $line
  }
}
close $stream

set listed {}
dict for {edge names} $edge_pins {
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 912 "pin $name is not a port of the design"
    }
    if {[dict exists $listed $name]} {
      utl::error FLW 913 "pin $name is listed twice"
    }
    dict set listed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    utl::error FLW 914 "port [$bterm getName] is missing from the pin order"
  }
}

# free stretches of each edge, between the macro places that face it
set margin 10.0
proc free_stretch {low high blocked} {
  set intervals [list [list $low $high]]
  foreach span $blocked {
    lassign $span cut_low cut_high
    set next {}
    foreach interval $intervals {
      lassign $interval a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend next $interval
        continue
      }
      if {$cut_low > $a} {
        lappend next [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend next [list $cut_high $b]
      }
    }
    set intervals $next
  }
  set best {}
  set best_length -1
  foreach interval $intervals {
    lassign $interval a b
    if {$b - $a > $best_length} {
      set best_length [expr {$b - $a}]
      set best $interval
    }
  }
  return $best
}

set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]
set blocked [dict create north {} south {} east {} west {}]
foreach key [array names macro_x] {
  set x1 [expr {$macro_x($key) - $margin}]
  set x2 [expr {$macro_x($key) + [width_of $key] + $margin}]
  set y1 [expr {$macro_y($key) - $margin}]
  set y2 [expr {$macro_y($key) + [height_of $key] + $margin}]
  dict lappend blocked [expr {$y1 > $core_middle_y ? "north" : "south"}] [list $x1 $x2]
  set side_reach [expr {$::env(MACRO_SIDE_ROWS) + $::env(RESERVED_TRACK_PITCH) + $margin}]
  if {$x2 >= $core_right - $side_reach} {
    dict lappend blocked east [list $y1 $y2]
  }
  if {$x1 <= $core_left + $side_reach} {
    dict lappend blocked west [list $y1 $y2]
  }
}

# legal tracks: met3 across the east and west edges, met4 up the north and
# south edges clear of the reserved tracks and the supply straps
set met4_pitch 0.92
set met4_offset 0.46
set met3_pitch 0.68
set met3_offset 0.34
proc met4_track_is_free {x} {
  set index [expr {round(($x - $::env(RESERVED_TRACK_ORIGIN)) / $::env(RESERVED_TRACK_PITCH))}]
  set reserved [expr {$::env(RESERVED_TRACK_ORIGIN) + $index * $::env(RESERVED_TRACK_PITCH)}]
  if {abs($x - $reserved) < 0.01} {
    return 0
  }
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set index [expr {round(($x - $::env(STRAP_ORIGIN)) / $half_pitch)}]
  set strap [expr {$::env(STRAP_ORIGIN) + $index * $half_pitch}]
  return [expr {abs($x - $strap) >= $::env(STRAP_WIDTH) / 2.0 + 0.45}]
}

set pin_depth 1.2
set pin_width 0.3
dict for {edge names} $edge_pins {
  if {$edge in {north south}} {
    lassign [free_stretch $core_left $core_right [dict get $blocked $edge]] low high
    set slots {}
    for {set k [expr {int(ceil(($low - $met4_offset) / $met4_pitch))}]} \
        {$met4_offset + $k * $met4_pitch <= $high} {incr k} {
      set x [expr {$met4_offset + $k * $met4_pitch}]
      if {[met4_track_is_free $x]} {
        lappend slots $x
      }
    }
    set layer met4
    set size [list $pin_width $pin_depth]
  } else {
    lassign [free_stretch $core_bottom $core_top [dict get $blocked $edge]] low high
    set slots {}
    for {set k [expr {int(ceil(($low - $met3_offset) / $met3_pitch))}]} \
        {$met3_offset + $k * $met3_pitch <= $high} {incr k} {
      lappend slots [expr {$met3_offset + $k * $met3_pitch}]
    }
    set layer met3
    set size [list $pin_depth $pin_width]
  }
  set count [llength $names]
  if {[llength $slots] < $count} {
    utl::error FLW 915 "$edge edge: $count pins, [llength $slots] free tracks"
  }
  set index 0
  foreach name $names {
    set position [lindex $slots [expr {int(([llength $slots] * (2 * $index + 1)) / (2 * $count))}]]
    switch $edge {
      north {set location [list $position [expr {$die_top - $pin_depth / 2.0}]]}
      south {set location [list $position [expr {$die_bottom + $pin_depth / 2.0}]]}
      east {set location [list [expr {$die_right - $pin_depth / 2.0}] $position]}
      west {set location [list [expr {$die_left + $pin_depth / 2.0}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  utl::info FLW 916 [format "%s edge: %d pins on %s from %.2f to %.2f" $edge $count $layer $low $high]
}
