set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project/flow/config.mk"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$project/flow/pin_order.txt"}]

set passed 0
set failed 0
proc verdict {ok item {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS $item $detail"
  } else {
    incr ::failed
    puts "FAIL $item $detail"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# flow settings
set settings [dict create]
if {[catch {open $config_file} stream]} {
  verdict 0 settings "cannot read $config_file"
  finish
}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
proc setting {name} {
  if {![dict exists $::settings $name]} {
    verdict 0 settings "$name is not set"
    finish
  }
  return [dict get $::settings $name]
}

if {[catch {read_db $database} message]} {
  verdict 0 database "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

# a deliberately broken copy for the check's own test
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc um {value} {
  return [expr {$value / $::dbu}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.001}]
}
proc on_pitch {value origin pitch} {
  set steps [expr {($value - $origin) / $pitch}]
  return [expr {abs($steps - round($steps)) * $pitch < 0.001}]
}

# routing layers
verdict [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"}] \
  layers "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict [expr {[setting MIN_CLK_ROUTING_LAYER] eq "met3"}] layers \
  "clock nets above the leaves from [setting MIN_CLK_ROUTING_LAYER]"
set top_level [[$tech findLayer met4] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] layers "$high_shapes pin or supply shapes above met4"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
verdict [on_pitch $die_width 0.92 3.68] outline [format "die width %.2f um is 3.68n + 0.92" $die_width]
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict [expr {[tcl::mathfunc::min {*}$insets] >= 5.0}] outline "core insets $insets um, at least 5"

# utilization
source $project/scripts/utilization.tcl
verdict [expr {$utilization_pct <= 46.0}] utilization [format "%.2f%% placed, at most the routed target of 46%%" $utilization_pct]

# macros
set tile [setting ROUTE_TILE]
set edge_offset [setting PIN_EDGE_OFFSET]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set slots {
  hist0  {u_engine\.u_hist\[0\]}        north west   MY
  telem  {u_engine\.u_telem}            north centre R0
  table0 {u_lane\[0\]\.u_lane\.u_table} north east   R0
  hist1  {u_engine\.u_hist\[1\]}        south west   R180
  state  {u_engine\.u_state}            south centre MX
  table1 {u_lane\[1\]\.u_lane\.u_table} south east   MX
}
set track_pitch [setting RESERVED_TRACK_PITCH]
set pin_row_reach [expr {round(10.0 * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach {key pattern row column orient} $slots {
  set found {}
  foreach inst $macros {
    if {[regexp "^${pattern}(\\.\[^.\]+)?\\.u_macro\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "macro $key" "[llength $found] instances match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set slot($key) $inst
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set pin_edge [expr {$row eq "north" ? $y1 : $y2}]
  verdict [expr {[$inst getOrient] eq $orient}] "macro $key" "orientation [$inst getOrient], port 0 toward the centre needs $orient"
  verdict [on_pitch $pin_edge $edge_offset $tile] "macro $key" [format "pin edge at %.3f um, 0.8 above a 6.9 um tile" $pin_edge]
  verdict [expr {[on_pitch $x1 0 0.005] && [on_pitch $y1 0 0.005]}] "macro $key" [format "origin %.3f %.3f on the 0.005 um grid" $x1 $y1]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $key" "placement status [$inst getPlacementStatus]"
  set core_left [um [$core xMin]]
  set core_right [um [$core xMax]]
  set core_bottom [um [$core yMin]]
  set core_top [um [$core yMax]]
  set side_rows [setting MACRO_SIDE_ROWS]
  set side_limit [expr {$side_rows + $track_pitch}]
  switch $column {
    west {
      set strip [expr {$x1 - $core_left}]
      verdict [expr {$strip >= $side_rows && $strip < $side_limit}] "macro $key" \
        [format "%.2f um of rows to the west core edge, %.1f to %.2f" $strip $side_rows $side_limit]
    }
    east {
      set strip [expr {$core_right - $x2}]
      verdict [expr {$strip >= $side_rows && $strip < $side_limit}] "macro $key" \
        [format "%.2f um of rows to the east core edge, %.1f to %.2f" $strip $side_rows $side_limit]
    }
    centre {
      set channel [expr {$row eq "north" ? [um [$die yMax]] - $y2 : $y1 - [um [$die yMin]]}]
      verdict [expr {$channel >= [setting PORT1_CHANNEL]}] "macro $key" [format "port-1 channel %.2f um to the die edge" $channel]
    }
  }
  if {$column ne "centre"} {
    set end_rows [setting MACRO_END_ROWS]
    set gap [expr {$row eq "north" ? $core_top - $y2 : $y1 - $core_bottom}]
    verdict [expr {$gap >= $end_rows && $gap < $end_rows + $tile}] "macro $key" \
      [format "%.2f um of rows to the %s core edge, %.1f to %.1f" $gap $row $end_rows [expr {$end_rows + $tile}]]
  }

  # address, mask and port-1 pins face rows, where their buffers and ties stand
  set far {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0|csb1)} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set best 1e9
    foreach row $row_boxes {
      lassign $row rx1 ry1 rx2 ry2
      set distance [expr {max($rx1 - $px, $px - $rx2, 0) + max($ry1 - $py, $py - $ry2, 0)}]
      set best [expr {min($best, $distance)}]
    }
    if {$best > $pin_row_reach} {
      lappend far $pin
    }
  }
  verdict [expr {[llength $far] == 0}] "macro $key" \
    [format "%d address, mask and port-1 pins more than %.1f um from a row %s" [llength $far] [um $pin_row_reach] [lrange $far 0 4]]
}
verdict [expr {[llength $macros] == 6}] macros "[llength $macros] macros in the design"

# channels between neighbours in a row, and their soft blockages
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach {west east} {hist0 telem telem table0 hist1 state state table1} {
  if {![info exists slot($west)] || ![info exists slot($east)]} {
    continue
  }
  set left [um [[$slot($west) getBBox] xMax]]
  set right [um [[$slot($east) getBBox] xMin]]
  set channel [expr {$right - $left}]
  verdict [expr {$channel >= [setting MACRO_CHANNEL]}] "channel $west $east" [format "%.2f um wide" $channel]
  if {$channel < 100.0} {
    set covered 0
    foreach box $soft {
      if {[um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01} {
        set covered 1
      }
    }
    verdict $covered "channel $west $east" "soft blockage over the channel"
  }
}

# reserved met4 tracks
set track_origin [setting RESERVED_TRACK_ORIGIN]
set track_pitch [setting RESERVED_TRACK_PITCH]
set track_stop [setting RESERVED_TRACK_STOP]
set met4 [$tech findLayer met4]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4} {
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set misplaced 0
set by_track [dict create]
foreach box $blockages {
  lassign $box x1 y1 x2 y2
  set centre [um [expr {($x1 + $x2) / 2.0}]]
  if {![on_pitch $centre $track_origin $track_pitch]} {
    incr misplaced
  }
  dict lappend by_track [expr {round($centre * 1000)}] [list $y1 $y2]
}
verdict [expr {$misplaced == 0}] "reserved tracks" "$misplaced met4 blockages off the reserved tracks"
set track_count 0
set gaps 0
for {set x $track_origin} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
  incr track_count
  set expected [list [list [$die yMin] [$die yMax]]]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $x && [um [$box xMax]] > $x} {
      set low [expr {[$box yMin] - round($track_stop * $dbu)}]
      set high [expr {[$box yMax] + round($track_stop * $dbu)}]
      set next {}
      foreach span $expected {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
          lappend next $span
          continue
        }
        if {$low > $a} {
          lappend next [list $a $low]
        }
        if {$high < $b} {
          lappend next [list $high $b]
        }
      }
      set expected $next
    }
  }
  set key [expr {round($x * 1000)}]
  set have [expr {[dict exists $by_track $key] ? [dict get $by_track $key] : {}}]
  foreach span $expected {
    lassign $span a b
    set covered 0
    foreach segment $have {
      lassign $segment c d
      if {$c <= $a && $d >= $b} {
        set covered 1
      }
    }
    if {!$covered} {
      incr gaps
    }
  }
}
verdict [expr {$gaps == 0}] "reserved tracks" "$gaps stretches of $track_count reserved tracks without a blockage"

# straps, stubs and pins clear of the reserved tracks
proc crosses_reserved {x1 x2} {
  set x1 [um $x1]
  set x2 [um $x2]
  set index [expr {int(floor(($x1 - $::track_origin) / $::track_pitch))}]
  for {set k $index} {$::track_origin + $k * $::track_pitch < $x2 + 0.15} {incr k} {
    set track [expr {$::track_origin + $k * $::track_pitch}]
    if {$x1 < $track + 0.15 && $x2 > $track - 0.15} {
      return 1
    }
  }
  return 0
}
set crossing 0
set near_macro 0
set keepout [expr {round([setting STRAP_KEEPOUT] * $dbu) - 1}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set top [[$box getTechVia] getTopLayer]
      } else {
        set top [[$box getBlockVia] getTopLayer]
      }
      if {$top ne $met4} {
        continue
      }
      if {[crosses_reserved [$box xMin] [$box xMax]]} {
        incr crossing
      }
      if {![$box isVia]} {
        foreach inst $macros {
          set mbox [$inst getBBox]
          if {[$box xMin] < [$mbox xMax] + $keepout && [$box xMax] > [$mbox xMin] - $keepout &&
              [$box yMin] < [$mbox yMax] + $keepout && [$box yMax] > [$mbox yMin] - $keepout} {
            incr near_macro
          }
        }
      }
    }
  }
}
verdict [expr {$crossing == 0}] "reserved tracks" "$crossing met4 supply shapes or vias on a reserved track"
verdict [expr {$near_macro == 0}] "keep-outs" "$near_macro met4 straps within [setting STRAP_KEEPOUT] um of a macro"

# pin sides and layers, as the ordered list gives them
set edge_of [dict create]
set edge ""
set stream [open $pin_order]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$line in {north east south west}} {
    set edge $line
  } else {
    dict set edge_of $line $edge
  }
}
close $stream
set wrong_side {}
set on_track {}
set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $edge_of $name]} {
    lappend unlisted $name
    continue
  }
  set side [dict get $edge_of $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        north {set ok [expr {[$box yMax] == [$die yMax] && $layer eq "met4"}]}
        south {set ok [expr {[$box yMin] == [$die yMin] && $layer eq "met4"}]}
        east {set ok [expr {[$box xMax] == [$die xMax] && $layer eq "met3"}]}
        west {set ok [expr {[$box xMin] == [$die xMin] && $layer eq "met3"}]}
      }
      if {!$ok} {
        lappend wrong_side $name
      }
      if {$layer eq "met4" && [crosses_reserved [$box xMin] [$box xMax]]} {
        lappend on_track $name
      }
    }
  }
}
verdict [expr {[llength $unlisted] == 0}] pins "[llength $unlisted] ports missing from the pin order [lrange $unlisted 0 4]"
verdict [expr {[llength $wrong_side] == 0}] pins "[llength $wrong_side] pins off their edge or layer [lrange $wrong_side 0 4]"
verdict [expr {[llength $on_track] == 0}] pins "[llength $on_track] met4 pins on a reserved track [lrange $on_track 0 4]"

# padding on cells with five or more signal pins
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= [setting PAD_MIN_SIGNAL_PINS]}]]
}
set crowded 0
dict for {y cells} $rows_of {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] - left_end left_padded
    lassign [lindex $cells $i] right_start - right_padded
    if {($left_padded || $right_padded) && $right_start - $left_end < $site_width} {
      incr crowded
    }
  }
}
verdict [expr {$crowded == 0}] padding "$crowded cells with five or more signal pins without a free site beside them"

# scan chains
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
proc flop_clock {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}
proc is_buffer {inst} {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals == 2 && [$inst findITerm A] ne "NULL"}]
}
# the next scan input or port behind a net, through buffers and inverters
proc scan_successor {net} {
  set queue [list $net]
  set visited 0
  while {[llength $queue] > 0 && [incr visited] < 200} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chains [setting SCAN_CHAINS]
set host_chain [setting SCAN_HOST_CHAIN]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set on_chains 0
set core_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "scan chain $chain" "no scan_in\[$chain\] net"
    continue
  }
  set clocks {}
  set length 0
  set last ""
  set step [scan_successor [$bterm getNet]]
  while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
    set last [lindex $step 1]
    incr length
    set clock [flop_clock $last]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set step [scan_successor [[$last findITerm Q] getNet]]
  }
  set end [lindex $step 1]
  incr on_chains $length
  verdict [expr {[lindex $step 0] eq "port" && $end eq "scan_out\[$chain\]"}] "scan chain $chain" "$length flops from scan_in\[$chain\] to [expr {$end eq {} ? {nowhere} : $end}]"
  set want [expr {$chain == $host_chain ? "host_clk" : "clk"}]
  verdict [expr {$clocks eq [list $want]}] "scan chain $chain" "clocks {$clocks}, expected $want alone"
  if {$last ne ""} {
    verdict [expr {![string match *meta* [$last getName]]}] "scan chain $chain" "ends on [$last getName]"
  }
  if {$chain != $host_chain} {
    lappend core_lengths $length
  }
}
verdict [expr {$on_chains == $scan_flops}] "scan chains" "$on_chains of $scan_flops scan flops on the chains"
if {[llength $core_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  verdict [expr {$longest - $shortest <= 1}] "scan chains" "clk chains of $shortest to $longest flops"
}
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict [expr {$fanout <= 64}] "scan chains" "scan_en port drives $fanout pins directly"

# supply grid
foreach net_name {vccd1 vssd1} {
  verdict [expr {![catch {check_power_grid -net $net_name} message]}] grid "check_power_grid -net $net_name"
}

finish
