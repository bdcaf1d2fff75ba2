global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[[ord::get_db] getTech] findLayer met4]
set die [$block getDieArea]
set half_width [expr {round(0.15 * $dbu)}]
set stop [expr {round($::env(RESERVED_TRACK_STOP) * $dbu)}]

# edges with met4 pins keep a free strip for pins caught under a track
proc edge_has_met4_pins {inst edge} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "met4"} {
          continue
        }
        set pin [$iterm getBBox]
        if {$edge eq "bottom" && [$pin yMin] == [$box yMin]} {
          return 1
        }
        if {$edge eq "top" && [$pin yMax] == [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] - ([edge_has_met4_pins $inst bottom] ? $stop : 0)}]
  set high [expr {[$box yMax] + ([edge_has_met4_pins $inst top] ? $stop : 0)}]
  lappend cuts [list [$box xMin] [$box xMax] $low $high]
}

set count 0
set origin [expr {round($::env(RESERVED_TRACK_ORIGIN) * $dbu)}]
set pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
for {set x $origin} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  set segments [list [list [$die yMin] [$die yMax]]]
  foreach cut $cuts {
    lassign $cut left right low high
    if {$x + $half_width <= $left || $x - $half_width >= $right} {
      continue
    }
    set next {}
    foreach segment $segments {
      lassign $segment y1 y2
      if {$high <= $y1 || $low >= $y2} {
        lappend next $segment
        continue
      }
      if {$low > $y1} {
        lappend next [list $y1 $low]
      }
      if {$high < $y2} {
        lappend next [list $high $y2]
      }
    }
    set segments $next
  }
  foreach segment $segments {
    lassign $segment y1 y2
    odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2
    incr count
  }
}
utl::info FLW 931 "$count met4 blockages on the reserved tracks"
