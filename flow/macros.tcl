global block dbu tile edge_offset track_origin track_pitch catch_distance master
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

# Pin edges face the central channel, 0.8 um above a routing tile line. Rows
# start on multiples of their height, so a flush macro may stand up to one row
# short of the core edge, where no row fits.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach key {hist0 table0} {
  set height [height_of $key]
  set steps [expr {floor(($core_top - $height - $edge_offset) / $tile + 1e-6)}]
  set macro_y($key) [expr {$steps * $tile + $edge_offset}]
  if {$core_top - $macro_y($key) - $height >= $row_height} {
    utl::error FLW 903 "$key stands a row or more below the core top: move the core top"
  }
}
foreach key {hist1 table1} {
  set height [height_of $key]
  set steps [expr {ceil(($core_bottom + $height - $edge_offset) / $tile - 1e-6)}]
  set macro_y($key) [expr {$steps * $tile + $edge_offset - $height}]
  if {$macro_y($key) - $core_bottom >= $row_height} {
    utl::error FLW 904 "$key stands a row or more above the core bottom: move the core bottom"
  }
}

# telem and state keep a port-1 channel to the die edge
set height [height_of telem]
set steps [expr {floor(($die_top - $::env(PORT1_CHANNEL) - $height - $edge_offset) / $tile)}]
set macro_y(telem) [expr {$steps * $tile + $edge_offset}]
set height [height_of state]
set steps [expr {ceil(($::env(PORT1_CHANNEL) + $height - $edge_offset) / $tile)}]
set macro_y(state) [expr {$steps * $tile + $edge_offset - $height}]

# west and east macros flush with the core
foreach key {hist0 hist1} {
  set macro_x($key) $core_left
}
foreach key {table0 table1} {
  set macro_x($key) [expr {$core_right - [width_of $key]}]
}
foreach key {hist0 hist1 table0 table1} {
  if {[info exists macro($key)]} {
    place_at $macro($key) $macro_x($key) $macro_y($key) $macro_orient($key)
  }
}

# centre macros take the fewest caught pins within one track period of the channel
foreach {key neighbour} {telem hist0 state hist1} {
  set start [expr {$macro_x($neighbour) + [width_of $neighbour] + $::env(MACRO_CHANNEL)}]
  set best_x $start
  set best_count -1
  set macro_x($key) $start
  if {![info exists macro($key)]} {
    continue
  }
  for {set step 0} {$step * 0.01 < $track_pitch} {incr step} {
    set x [expr {$start + $step * 0.01}]
    place_at $macro($key) $x $macro_y($key) $macro_orient($key)
    set count [caught_pins $macro($key)]
    if {$best_count < 0 || $count < $best_count} {
      set best_count $count
      set best_x $x
    }
  }
  set macro_x($key) $best_x
  place_at $macro($key) $macro_x($key) $macro_y($key) $macro_orient($key)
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
