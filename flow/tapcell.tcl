source $::env(FLOW_SCRIPTS)/memory_rings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
set reach [expr {round(($::env(STRAP_KEEPOUT) + $::env(STRAP_PITCH) + 2.0) * $dbu)}]

# No rows where the supply stubs run out of the memory corners, so that no rail
# of the other net needs a via under a stub.
set corridors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach corner {{left bottom} {left top} {right bottom} {right top}} {
    lassign $corner side edge
    if {![corner_is_open $master $side $edge [expr {round(0.3 * $dbu)}]]} {
      continue
    }
    lassign [ring_shape $master vssd1 $edge] - vss_low - vss_high
    lassign [ring_shape $master vccd1 $edge] - vcc_low - vcc_high
    set local_x [expr {$side eq "left" ? 0 : [$master getWidth]}]
    lassign [to_die $inst $local_x [expr {min($vss_low, $vcc_low)}]] edge_x y1
    lassign [to_die $inst $local_x [expr {max($vss_high, $vcc_high)}]] - y2
    if {$edge_x == [$box xMin]} {
      set x1 [expr {$edge_x - $reach}]
      set x2 $edge_x
    } else {
      set x1 $edge_x
      set x2 [expr {$edge_x + $reach}]
    }
    lappend corridors [list $x1 [expr {min($y1, $y2) - $margin}] $x2 [expr {max($y1, $y2) + $margin}]]
  }
}

# Rows stop a micron beyond the straps' keep-out around each macro, so that the
# last rail still lands on a strap. The tap command's own halo also cut whole
# rows off the strips above, below and beside the corner macros, so the rows
# are cut here and the tap command gets no halo.
set halo [expr {round(($::env(STRAP_KEEPOUT) + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend corridors [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

foreach corridor $corridors {
  lassign $corridor x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {![overlaps [$row_box yMin] [$row_box yMax] $y1 $y2] ||
        ![overlaps [$row_box xMin] [$row_box xMax] $x1 $x2]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    set left [$row_box xMin]
    set right [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set start [expr {$left + (($x2 - $left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($right - $start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}
utl::info FLW 971 "rows cut along [llength $corridors] supply stub corridors and macro halos"

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 14
