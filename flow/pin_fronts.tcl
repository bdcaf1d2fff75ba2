# Each output's port buffer is inserted at its pin after the tree, and the
# legalizer puts it on the nearest free site. Where the logic fills the rows at
# the edge, that was up to 24 um off, and the Liberty model, which takes the
# buffer's wire to the pin into its pin capacitance, read up to 14 ps early.
# A placement blockage in front of each output keeps those sites free until
# port_buffers.tcl sources this again with ::pin_fronts_free set and takes it away.
# Fixed cells (taps and end caps) must not lie under a blockage, so each front
# leaves out the columns that they take.
proc pin_front_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set half [expr {round($::env(PIN_FRONT_WIDTH) * $dbu / 2.0)}]
  set depth [expr {round($::env(PIN_FRONT_DEPTH) * $dbu)}]
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      continue
    }
    set edges [list [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east \
      [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
      west {lappend boxes [list [$core xMin] [expr {$y - $half}] [expr {[$core xMin] + $depth}] [expr {$y + $half}]]}
      east {lappend boxes [list [expr {[$core xMax] - $depth}] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]]}
      south {lappend boxes [list [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [expr {[$core yMin] + $depth}]]}
      north {lappend boxes [list [expr {$x - $half}] [expr {[$core yMax] - $depth}] [expr {$x + $half}] [$core yMax]]}
    }
  }
  return $boxes
}

proc free_columns {block box} {
  lassign $box x1 y1 x2 y2
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
      lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
  }
  set pieces {}
  set start $x1
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low > $start} {
      lappend pieces [list $start $y1 $low $y2]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x2} {
    lappend pieces [list $start $y1 $x2 $y2]
  }
  return $pieces
}

set block [ord::get_db_block]
set record [file join $::env(RESULTS_DIR) pin_fronts.txt]
if {[info exists ::pin_fronts_free] && $::pin_fronts_free} {
  set handle [open $record]
  set pieces [regexp -all -inline {[^\n]+} [read $handle]]
  close $handle
  set freed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $pieces} {
      odb::dbBlockage_destroy $blockage
      incr freed
    }
  }
  if {$freed != [llength $pieces]} {
    utl::error FLW 874 "$freed of [llength $pieces] pin fronts found to free"
  }
  set ::pin_front_pieces $pieces
  utl::info FLW 873 "$freed pin fronts freed for the port buffers"
} else {
  set pieces {}
  foreach box [pin_front_boxes $block] {
    foreach piece [free_columns $block $box] {
      odb::dbBlockage_create $block {*}$piece
      lappend pieces $piece
    }
  }
  set handle [open $record w]
  puts $handle [join $pieces "\n"]
  close $handle
  utl::info FLW 872 "[llength $pieces] fronts of $::env(PIN_FRONT_WIDTH) by $::env(PIN_FRONT_DEPTH) um kept free before the output pins"
}
