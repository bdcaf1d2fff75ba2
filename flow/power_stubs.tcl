global block dbu spacing cut_pitch narrowing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via3 [$tech findVia M3M4_PR]
set spacing [expr {round(0.3 * $dbu)}]
set cut_pitch [expr {round(0.5 * $dbu)}]
set narrowing [expr {round(0.1 * $dbu)}]

source $::env(FLOW_SCRIPTS)/memory_rings.tcl

proc nearest_strap {net direction edge y1 y2} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      if {[$box yMin] > $y1 || [$box yMax] < $y2} {
        continue
      }
      if {$direction > 0 && [$box xMin] > $edge} {
        set distance [expr {[$box xMin] - $edge}]
      } elseif {$direction < 0 && [$box xMax] < $edge} {
        set distance [expr {$edge - [$box xMax]}]
      } else {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  return [lindex $best 1]
}

set stub_count 0
set removed_vias 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  # Every corner gets a stub into each ring, so that both met3 bands of a ring
  # are fed from both ends. Fed at one corner, the 683 um band of a 512x32
  # macro held over four fifths of the macro's static drop.
  foreach corner {{left bottom} {left top} {right bottom} {right top}} {
    lassign $corner side edge
    if {![corner_is_open $master $side $edge $spacing]} {
      continue
    }
    foreach net_name {vssd1 vccd1} {
      set net [$block findNet $net_name]
      lassign [ring_shape $master $net_name $edge] x1 y1 x2 y2
      set ring_width [expr {$y2 - $y1}]
      if {$side eq "left"} {
        set inner [expr {$x1 + $ring_width}]
        set outer 0
      } else {
        set inner [expr {$x2 - $ring_width}]
        set outer [$master getWidth]
      }
      lassign [to_die $inst $inner $y1] die_inner die_y1
      lassign [to_die $inst $outer $y2] die_outer die_y2
      set low_y [expr {min($die_y1, $die_y2)}]
      set high_y [expr {max($die_y1, $die_y2)}]
      set direction [expr {$die_outer > $die_inner ? 1 : -1}]
      set strap [nearest_strap $net $direction $die_outer $low_y $high_y]
      if {$strap eq ""} {
        utl::error FLW 921 "[$inst getName] $net_name: no strap beside the $side corner"
      }
      if {$direction > 0} {
        set stub [list $die_inner $low_y [$strap xMax] $high_y]
      } else {
        set stub [list [$strap xMin] $low_y $die_inner $high_y]
      }
      lassign $stub sx1 sy1 sx2 sy2

      # The router's checker merges the fence beside a ring into wide metal,
      # which wants 0.4 um, so each stub is 0.1 um narrower than its ring.
      set sy1 [expr {$sy1 + $narrowing}]
      set sy2 [expr {$sy2 - $narrowing}]

      # the other net's via stacks under the stub would short to it
      foreach other [$block getNets] {
        if {[$other getSigType] ni {POWER GROUND} || $other eq $net} {
          continue
        }
        foreach swire [$other getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia]} {
              continue
            }
            if {[overlaps [$wire xMin] [$wire xMax] [expr {$sx1 - $spacing}] [expr {$sx2 + $spacing}]] &&
                [overlaps [$wire yMin] [$wire yMax] [expr {$sy1 - $spacing}] [expr {$sy2 + $spacing}]]} {
              odb::dbSBox_destroy $wire
              incr removed_vias
            }
          }
        }
      }

      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $met3 $sx1 $sy1 $sx2 $sy2 STRIPE
      set via_x1 [expr {max($sx1, [$strap xMin])}]
      set via_x2 [expr {min($sx2, [$strap xMax])}]
      set columns [expr {max(1, int(($via_x2 - $via_x1 - round(0.4 * $dbu)) / $cut_pitch) + 1)}]
      set rows [expr {max(1, int(($sy2 - $sy1 - round(0.4 * $dbu)) / $cut_pitch) + 1)}]
      set start_x [expr {($via_x1 + $via_x2 - ($columns - 1) * $cut_pitch) / 2}]
      set start_y [expr {($sy1 + $sy2 - ($rows - 1) * $cut_pitch) / 2}]
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          odb::dbSBox_create $swire $via3 [expr {$start_x + $column * $cut_pitch}] \
            [expr {$start_y + $row * $cut_pitch}] STRIPE
        }
      }
      incr stub_count
      utl::info FLW 922 [format "stub %s %s %s %s: %.2f um to the strap at x %.2f" [$inst getName] \
        $net_name $side $edge [expr {($sx2 - $sx1) / double($dbu)}] [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]]
    }
  }
}
utl::info FLW 923 "$stub_count supply stubs into the memory rings, $removed_vias vias of the other net removed under them"
