proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design $::env(COMPLIANCE_DESIGN)
set report_path $::env(COMPLIANCE_REPORT)
set shown [env_or COMPLIANCE_SHOWN 20]
if {![file exists $design]} {
  puts "FAIL compliance: no design at $design"
  exit 2
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $::env(COMPLIANCE_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL compliance: $design holds no block"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set met4 [$tech findLayer met4]

# reserved met4 tracks
# Each track is reserved over the die outside the macros. Shapes within the stop
# distance of a macro edge with met4 pins are counted apart, since those pins can
# only be reached on met4 there, and they are a miss of the rule, not a pass.
set origin [expr {round([env_or RESERVED_TRACK_ORIGIN 0.46] * $dbu)}]
set pitch [expr {round([env_or RESERVED_TRACK_PITCH 3.68] * $dbu)}]
set stop [expr {round([env_or RESERVED_TRACK_STOP 1.0] * $dbu)}]
set half_width [expr {[$met4 getWidth] / 2}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set index [llength $macros]
  set edge_pins($index,south) {}
  set edge_pins($index,north) {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set on_met4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $met4} {
          set on_met4 1
        }
      }
    }
    if {!$on_met4} {
      continue
    }
    set pin [$iterm getBBox]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set entry [list [[$iterm getMTerm] getName] $net]
    if {[$pin yMin] == [$box yMin]} {
      lappend edge_pins($index,south) $entry
    }
    if {[$pin yMax] == [$box yMax]} {
      lappend edge_pins($index,north) $entry
    }
  }
  lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}

set track_count 0
for {set x [expr {[$die xMin] + $origin}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  set segments [list [list [$die yMin] [$die yMax]]]
  set track_strips {}
  set index 0
  foreach macro $macros {
    lassign $macro left right bottom top
    if {$x + $half_width <= $left || $x - $half_width >= $right} {
      incr index
      continue
    }
    if {[llength $edge_pins($index,south)] > 0} {
      lappend track_strips [list [expr {$bottom - $stop}] $bottom $index south]
    }
    if {[llength $edge_pins($index,north)] > 0} {
      lappend track_strips [list $top [expr {$top + $stop}] $index north]
    }
    set kept {}
    foreach segment $segments {
      lassign $segment y1 y2
      if {$top <= $y1 || $bottom >= $y2} {
        lappend kept $segment
        continue
      }
      if {$bottom > $y1} {
        lappend kept [list $y1 $bottom]
      }
      if {$top < $y2} {
        lappend kept [list $top $y2]
      }
    }
    set segments $kept
    incr index
  }
  set reserved($track_count) $segments
  set strips($track_count) $track_strips
  incr track_count
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc in_strip {track low high} {
  foreach strip $::strips($track) {
    lassign $strip a b index edge
    if {$low >= $a && $high <= $b} {
      return [list $index $edge]
    }
  }
  return {}
}

# the pins of one macro edge that a net reaches
proc pins_of {index edge net} {
  set names {}
  foreach entry $::edge_pins($index,$edge) {
    if {[lindex $entry 1] eq $net} {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

set track_faults {}
set strip_shapes {}
set met4_shapes 0
proc check_met4 {what net x1 y1 x2 y2} {
  global origin pitch half_width track_count reserved track_faults strip_shapes met4_shapes die
  incr met4_shapes
  set base [$die xMin]
  set first [expr {max(0, int(floor(double($x1 - $half_width - $base - $origin) / $pitch)) + 1)}]
  set last [expr {min($track_count - 1, int(ceil(double($x2 + $half_width - $base - $origin) / $pitch)) - 1)}]
  set hit {}
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$base + $origin + $track * $pitch}]
    if {$x2 <= $x - $half_width || $x1 >= $x + $half_width} {
      continue
    }
    foreach segment $reserved($track) {
      lassign $segment low high
      if {$y2 <= $low || $y1 >= $high} {
        continue
      }
      set strip [in_strip $track [expr {max($y1, $low)}] [expr {min($y2, $high)}]]
      set place [format "%s at (%.3f %.3f) (%.3f %.3f) on the track at x %.2f" $what \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2] [microns $x]]
      if {[llength $strip] == 0} {
        lappend track_faults $place
        return
      }
      set hit [list {*}$strip $net [pins_of {*}$strip $net] $place]
    }
  }
  if {[llength $hit] > 0} {
    lappend strip_shapes $hit
  }
}

proc via_met4 {what net via x y} {
  global met4
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $met4} {
      check_met4 $what $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $met4} {
        check_met4 "pin [$bterm getName]" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        via_met4 "special via of [$net getName]" [$net getName] $via $x $y
      } elseif {[$sbox getTechLayer] eq $met4} {
        check_met4 "special wire of [$net getName]" [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# routed wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      via_met4 "via of [$net getName]" [$net getName] $via $x $y
    } elseif {[$shape getTechLayer] eq $met4} {
      check_met4 "wire of [$net getName]" [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# clock nets above the leaf level
# the tree is followed from the clock ports through buffers, inverters and clock
# gates, and a net is above the leaf level when any of its loads carries the clock on
set clock_ports [env_or COMPLIANCE_CLOCKS {clk host_clk}]
set tree_nets {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL compliance: no clock port $port"
    exit 2
  }
  lappend pending [$bterm getNet]
}
set seen_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+|sdlclkp|dlclkp)_\d+$} $master]} {
      continue
    }
    if {$pin ni {A CLK}} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        set trunk 1
      }
    }
  }
  if {$trunk} {
    lappend tree_nets $net
  }
}

# Wire on another layer inside the connected cells, widened by this margin, is
# taken as pin access, since every trunk must drop to the pins of its buffers.
# Where the tree builder put two of the net's cells side by side, the router
# joins their pins by a short jog across both, which counts as access too.
proc covered {low high spans} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a > $low} {
      return 0
    }
    set low [expr {max($low, $b)}]
    if {$low >= $high} {
      return 1
    }
  }
  return [expr {$low >= $high}]
}
set access_margin [expr {round([env_or COMPLIANCE_ACCESS_MARGIN 0.5] * $dbu)}]
set clock_layers [env_or COMPLIANCE_CLOCK_LAYERS {met3 met4}]
set clock_faults {}
set clock_nets_faulty 0
set clock_wired 0
set access_segments 0
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$routed_nets > 0} {
      incr clock_nets_faulty
      lappend clock_faults "[$net getName]: not routed"
    }
    continue
  }
  incr clock_wired
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
      [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
  }
  set faulty 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in $clock_layers} {
      continue
    }
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set along {}
      set horizontal [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin]}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$horizontal && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          lappend along [list $x1 $x2]
        } elseif {!$horizontal && [$shape xMin] >= $x1 && [$shape xMax] <= $x2} {
          lappend along [list $y1 $y2]
        }
      }
      if {$horizontal} {
        set inside [covered [$shape xMin] [$shape xMax] $along]
      } else {
        set inside [covered [$shape yMin] [$shape yMax] $along]
      }
    }
    if {$inside} {
      incr access_segments
      continue
    }
    set faulty 1
    lappend clock_faults [format "%s: %s wire (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer \
      [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
      [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
  }
  incr clock_nets_faulty $faulty
}

# padding
# fill, decap and tap cells have no signal pins, so a site under one counts as free
set min_pins [env_or PAD_MIN_SIGNAL_PINS 5]
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
set signal_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set name [$master getName]
  if {![dict exists $signal_count $name]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
        incr count
      }
    }
    dict set signal_count $name $count
  }
  if {[dict get $signal_count $name] == 0} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [dict get $signal_count $name] [$inst getName]]
}

set padded_cells 0
set padding_faults {}
foreach y [lsort -integer [array names row_cells]] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x1 x2 pins name
    if {$pins < $min_pins} {
      continue
    }
    incr padded_cells
    set sides {}
    if {$index > 0} {
      set gap [expr {$x1 - [lindex $cells [expr {$index - 1}] 1]}]
      if {$gap < $site_width} {
        lappend sides [format "left %.2f um" [expr {$gap / double($dbu)}]]
      }
    }
    if {$index < $count - 1} {
      set gap [expr {[lindex $cells [expr {$index + 1}] 0] - $x2}]
      if {$gap < $site_width} {
        lappend sides [format "right %.2f um" [expr {$gap / double($dbu)}]]
      }
    }
    if {[llength $sides] > 0} {
      lappend padding_faults [format "%s at (%.2f %.2f), %s" $name \
        [expr {$x1 / double($dbu)}] [expr {$y / double($dbu)}] [join $sides ", "]]
    }
  }
}

# report
set out [open $report_path w]
puts $out "design $design"
puts $out [format "die %.2f x %.2f um, %d macros, %d routed nets" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [llength $macros] $routed_nets]
puts $out ""
puts $out [format "%-22s %18s %7s  %s" rule checked faults verdict]

# a rule whose every fault is of its listed kind is a miss, not a pass
set passed 0
set failed 0
set missed 0
set verdict_lines {}
set track_shapes [expr {[llength $track_faults] + [llength $strip_shapes]}]
set track_detail [format "shapes on reserved tracks of %d checked, %d in the strips at SRAM pin edges and %d elsewhere" \
  $met4_shapes [llength $strip_shapes] [llength $track_faults]]
foreach {rule checked faults listed judged detail} [list \
  "reserved met4 tracks" "$met4_shapes shapes" $track_shapes [llength $strip_shapes] 1 $track_detail \
  "clock layers" "$clock_wired of [llength $tree_nets] nets" $clock_nets_faulty 0 [expr {$routed_nets > 0}] \
    "faulty nets of [llength $tree_nets] in the tree" \
  "padding" "$padded_cells cells" [llength $padding_faults] 0 [expr {$padded_cells > 0}] "cells without padding of $padded_cells"] {
  if {!$judged} {
    set verdict "not judged"
    set word NONE
  } elseif {$faults == 0} {
    set verdict pass
    set word PASS
    incr passed
  } elseif {$faults == $listed} {
    set verdict MISS
    set word MISS
    incr missed
  } else {
    set verdict FAIL
    set word FAIL
    incr failed
  }
  lappend verdict_lines [join [list $word $rule $faults $detail] "\t"]
  puts $out [format "%-22s %18s %7d  %s" $rule $checked $faults $verdict]
}
puts $out ""
puts $out [format "%d reserved tracks at %.2f + %.2f k um, %d met4 shapes of nets, vias and pins checked" \
  $track_count [expr {$origin / double($dbu)}] [expr {$pitch / double($dbu)}] $met4_shapes]
puts $out [format "%d shapes on reserved tracks, %d in the %.2f um strips at SRAM met4 pin edges, %d elsewhere" \
  $track_shapes [llength $strip_shapes] [microns $stop] [llength $track_faults]]
puts $out [format "%d clock nets above the leaf level, %d with wire, %d pin access segments off %s" \
  [llength $tree_nets] $clock_wired $access_segments [join $clock_layers /]]
puts $out [format "%d cells with %d or more signal pins, site %.2f um" $padded_cells $min_pins \
  [expr {$site_width / double($dbu)}]]

# strip shapes by macro edge
if {[llength $strip_shapes] > 0} {
  foreach shape $strip_shapes {
    lassign $shape index edge net pins
    set key $index,$edge
    dict lappend strip_nets $key $net
    dict lappend strip_pins $key {*}$pins
    dict incr strip_count $key
  }
  puts $out ""
  puts $out "strip shapes by macro edge"
  puts $out [format "  %-36s %-6s %6s %5s %5s" macro edge shapes nets pins]
  foreach key [lsort -dictionary [dict keys $strip_count]] {
    lassign [split $key ,] index edge
    set name [string map {\\ {}} [lindex $macros $index 4]]
    set nets [lsort -unique [dict get $strip_nets $key]]
    set pins [lsort -unique -dictionary [dict get $strip_pins $key]]
    puts $out [format "  %-36s %-6s %6d %5d %5d" $name $edge [dict get $strip_count $key] [llength $nets] [llength $pins]]
    puts $out "    pins [join $pins { }]"
  }
}

set strip_places {}
foreach shape $strip_shapes {
  lappend strip_places [lindex $shape 4]
}
foreach {title items} [list "reserved tracks outside the strips" $track_faults "reserved tracks in the strips" $strip_places \
  "clock layers" $clock_faults "padding" $padding_faults] {
  if {[llength $items] == 0} {
    continue
  }
  puts $out ""
  puts $out "$title, first [expr {min($shown, [llength $items])}] of [llength $items]"
  foreach item [lrange $items 0 [expr {$shown - 1}]] {
    puts $out "  $item"
  }
}
puts $out ""
puts $out "$passed passed, $failed failed, $missed missed"
close $out

set verdicts_path [env_or COMPLIANCE_VERDICTS ""]
if {$verdicts_path ne ""} {
  set out [open $verdicts_path w]
  puts $out [join $verdict_lines "\n"]
  close $out
}

set file [open $report_path]
puts [read $file]
close $file
if {$failed > 0} {
  exit 1
}
