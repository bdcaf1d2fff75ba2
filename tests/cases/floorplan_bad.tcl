# one fault of each kind that the floorplan check must catch
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# settings: signals allowed onto met5
dict set ::settings MAX_ROUTING_LAYER met5

# macros: table0 one micron off its tile line, telem mirrored
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_lane\\\[0\\\]*u_table* $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $micron}]
  }
  if {[string match u_engine.u_telem* $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
  }
}

# rows: the strip west of the history memories taken out
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] < 32 * $micron} {
    odb::dbRow_destroy $row
  }
}

# keep-outs: the soft blockages gone
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# pins: host_clk onto a reserved track
set bpin [lindex [[$block findBTerm host_clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {round((0.46 + 3.68 * 400) * $micron)}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x - 150}] $y1 [expr {$x + 150}] $y2

# scan: a clk flop stitched behind a host_clk flop
set host_flop ""
set core_flop ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  if {$host_flop eq "" && [string match *host_if* [$inst getName]] && [string match *fifo* [$inst getName]]} {
    set host_flop $inst
  }
  if {$core_flop eq "" && [string match *u_lane* [$inst getName]]} {
    set core_flop $inst
  }
}
set scan_input [$core_flop findITerm SCD]
$scan_input disconnect
$scan_input connect [[$host_flop findITerm Q] getNet]
