global block dbu tile edge_offset track_origin track_pitch catch_distance master macro macro_x macro_y macro_orient core_left core_right
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set tile $::env(ROUTE_TILE)
set edge_offset $::env(PIN_EDGE_OFFSET)
set track_origin $::env(RESERVED_TRACK_ORIGIN)
set track_pitch $::env(RESERVED_TRACK_PITCH)
set catch_distance $::env(CAUGHT_PIN_DISTANCE)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# met4 signal pins of a placed macro within catch_distance of a reserved track
proc caught_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set offset [expr {[lindex [$inst getLocation] 0] / double($::dbu)}]
        set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
        set low [expr {[$box xMin] / double($::dbu)}]
        set high [expr {[$box xMax] / double($::dbu)}]
        if {[$inst getOrient] in {MY R180}} {
          set left [expr {$offset + $width - $high}]
          set right [expr {$offset + $width - $low}]
        } else {
          set left [expr {$offset + $low}]
          set right [expr {$offset + $high}]
        }
        set index [expr {round(((($left + $right) / 2.0) - $::track_origin) / $::track_pitch)}]
        set track [expr {$::track_origin + $index * $::track_pitch}]
        set distance [expr {max($left - $track, $track - $right, 0.0)}]
        if {$distance < $::catch_distance} {
          incr count
        }
      }
    }
  }
  return $count
}

proc place_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
}

# the six macros, found by name
# port-0 pins turn toward the central channel, and the side pins toward the gaps
set macro_patterns {
  hist0  {u_engine\.u_hist\[0\]}        MY   sky130_sram_2kbyte_1rw1r_32x512_8
  telem  {u_engine\.u_telem}            R0   sky130_sram_1kbyte_1rw1r_32x256_8
  table0 {u_lane\[0\]\.u_lane\.u_table} R0   sky130_sram_2kbyte_1rw1r_32x512_8
  hist1  {u_engine\.u_hist\[1\]}        R180 sky130_sram_2kbyte_1rw1r_32x512_8
  state  {u_engine\.u_state}            MX   sky130_sram_1kbyte_1rw1r_32x256_8
  table1 {u_lane\[1\]\.u_lane\.u_table} MX   sky130_sram_2kbyte_1rw1r_32x512_8
}
set claimed {}
foreach {key pattern orient master_name} $macro_patterns {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "^${pattern}(\\.\[^.\]+)?\\.u_macro\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 902 "macro $key: [llength $found] instances match $pattern"
  }
  set master($key) [[ord::get_db] findMaster $master_name]
  set macro_orient($key) $orient
  if {[llength $found] == 0} {
    utl::warn FLW 901 "macro $key ($pattern) is not in the netlist; its place stays empty"
    continue
  }
  set macro($key) [lindex $found 0]
  lappend claimed [lindex $found 0]
  if {[[$macro($key) getMaster] getName] ne $master_name} {
    utl::error FLW 907 "macro $key is a [[$macro($key) getMaster] getName], not a $master_name"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $claimed $inst] < 0} {
    utl::error FLW 908 "macro [$inst getName] has no place in the floorplan"
  }
}

proc width_of {key} {
  upvar #0 master master
  return [expr {[$master($key) getWidth] / double($::dbu)}]
}
proc height_of {key} {
  upvar #0 master master
  return [expr {[$master($key) getHeight] / double($::dbu)}]
}

# Pin edges face the central channel, 0.8 um above a routing tile line. The
# corner macros stand clear of the core's top and bottom by a strip of rows,
# since their tied port-1 pins on those edges need a tie cell beside them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set end_rows $::env(MACRO_END_ROWS)
foreach key {hist0 table0} {
  set height [height_of $key]
  set steps [expr {floor(($core_top - $end_rows - $height - $edge_offset) / $tile + 1e-6)}]
  set macro_y($key) [expr {$steps * $tile + $edge_offset}]
}
foreach key {hist1 table1} {
  set height [height_of $key]
  set steps [expr {ceil(($core_bottom + $end_rows + $height - $edge_offset) / $tile - 1e-6)}]
  set macro_y($key) [expr {$steps * $tile + $edge_offset - $height}]
}

# telem and state keep a port-1 channel to the die edge
set height [height_of telem]
set steps [expr {floor(($die_top - $::env(PORT1_CHANNEL) - $height - $edge_offset) / $tile)}]
set macro_y(telem) [expr {$steps * $tile + $edge_offset}]
set height [height_of state]
set steps [expr {ceil(($::env(PORT1_CHANNEL) + $height - $edge_offset) / $tile)}]
set macro_y(state) [expr {$steps * $tile + $edge_offset - $height}]

# A strap that the keep-out around a macro cuts only in part is moved aside by
# the grid builder, which once put one on a reserved track, so both keep-out
# edges must fall between straps.
proc clear_of_straps {x width} {
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set reach [expr {$::env(STRAP_WIDTH) / 2.0 + 0.1}]
  foreach edge [list [expr {$x - $::env(STRAP_KEEPOUT)}] [expr {$x + $width + $::env(STRAP_KEEPOUT)}]] {
    set index [expr {round(($edge - $::env(STRAP_ORIGIN)) / $half_pitch)}]
    if {abs($edge - $::env(STRAP_ORIGIN) - $index * $half_pitch) < $reach} {
      return 0
    }
  }
  return 1
}

# The grid builder adds a strap of the missing net to any channel that lacks
# one, and such a strap once fell on a reserved track, so every strip beside a
# corner macro holds a whole strap of each net.
proc strip_holds_both {x1 x2} {
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set half_width [expr {$::env(STRAP_WIDTH) / 2.0}]
  set nets {}
  for {set k [expr {int(ceil(($x1 - $::env(STRAP_ORIGIN)) / $half_pitch))}]} \
      {$::env(STRAP_ORIGIN) + $k * $half_pitch <= $x2} {incr k} {
    set centre [expr {$::env(STRAP_ORIGIN) + $k * $half_pitch}]
    if {$centre - $half_width >= $x1 && $centre + $half_width <= $x2} {
      lappend nets [expr {$k % 2}]
    }
  }
  return [expr {[llength [lsort -unique $nets]] == 2}]
}

# fewest caught met4 pins within one track period, stepping away from start
proc best_x {key start direction} {
  upvar #0 macro macro macro_y macro_y macro_orient macro_orient
  if {![info exists macro($key)]} {
    return $start
  }
  set best_x $start
  set best_count -1
  for {set step 0} {$step * 0.01 < $::track_pitch} {incr step} {
    set x [expr {$start + $direction * $step * 0.01}]
    if {![clear_of_straps $x [width_of $key]]} {
      continue
    }
    set keepout $::env(STRAP_KEEPOUT)
    if {$key in {hist0 hist1} && ![strip_holds_both $::core_left [expr {$x - $keepout}]]} {
      continue
    }
    if {$key in {table0 table1} && ![strip_holds_both [expr {$x + [width_of $key] + $keepout}] $::core_right]} {
      continue
    }
    place_at $macro($key) $x $macro_y($key) $macro_orient($key)
    set count [caught_pins $macro($key)]
    if {$best_count < 0 || $count < $best_count} {
      set best_count $count
      set best_x $x
    }
  }
  if {$best_count < 0} {
    utl::error FLW 909 "macro $key: no place within a track period clear of the straps"
  }
  return $best_x
}

# Corner macros keep a strip of rows to the side core edges for the ties of
# their port-1 pins there. Rows within the tap halo of a macro are cut, and
# shorter rows get no taps, so the strip is the halo and a tapped row wide.
set side_rows $::env(MACRO_SIDE_ROWS)
foreach key {hist0 hist1} {
  set macro_x($key) [best_x $key [expr {$core_left + $side_rows}] 1]
}
foreach key {table0 table1} {
  set macro_x($key) [best_x $key [expr {$core_right - $side_rows - [width_of $key]}] -1]
}
foreach key {telem state} neighbour {hist0 hist1} {
  set macro_x($key) [best_x $key [expr {$macro_x($neighbour) + [width_of $neighbour] + $::env(MACRO_CHANNEL)}] 1]
}
foreach key {hist0 telem table0 hist1 state table1} {
  if {[info exists macro($key)]} {
    place_at $macro($key) $macro_x($key) $macro_y($key) $macro_orient($key)
  }
}

foreach key {hist0 telem table0 hist1 state table1} {
  if {![info exists macro($key)]} {
    continue
  }
  set inst $macro($key)
  $inst setPlacementStatus FIRM
  utl::info FLW 905 [format "%-6s %-40s %-4s x %9.3f y %9.3f caught met4 pins %d" \
    $key [[$inst getMaster] getName] $macro_orient($key) $macro_x($key) $macro_y($key) \
    [caught_pins $inst]]
}

# soft blockages over the narrow channels
proc soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.5 && $y2 - $y1 > 0.5} {
    set blockage [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
    utl::info FLW 906 [format "soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
  }
}
foreach {west east row} {hist0 telem north hist1 state south} {
  set x1 [expr {$macro_x($west) + [width_of $west]}]
  set x2 $macro_x($east)
  if {$row eq "north"} {
    soft_blockage $x1 [expr {min($macro_y($west), $macro_y($east))}] $x2 $core_top
  } else {
    set top [expr {max($macro_y($west) + [height_of $west], $macro_y($east) + [height_of $east])}]
    soft_blockage $x1 $core_bottom $x2 $top
  }
}
soft_blockage $macro_x(telem) [expr {$macro_y(telem) + [height_of telem]}] \
  [expr {$macro_x(telem) + [width_of telem]}] $core_top
soft_blockage $macro_x(state) $core_bottom \
  [expr {$macro_x(state) + [width_of state]}] $macro_y(state)

# soft blockages over the strips around the corner macros, which hold their
# port-1 ties and clock buffers rather than logic
foreach {key column row} {hist0 west north hist1 west south table0 east north table1 east south} {
  set x1 $macro_x($key)
  set x2 [expr {$x1 + [width_of $key]}]
  set y1 $macro_y($key)
  set y2 [expr {$y1 + [height_of $key]}]
  if {$column eq "west"} {
    set side_x1 $core_left
    set side_x2 $x1
  } else {
    set side_x1 $x2
    set side_x2 $core_right
  }
  if {$row eq "north"} {
    soft_blockage $side_x1 $y1 $side_x2 $core_top
    soft_blockage $x1 $y2 $x2 $core_top
  } else {
    soft_blockage $side_x1 $core_bottom $side_x2 $y2
    soft_blockage $x1 $core_bottom $x2 $y1
  }
}
