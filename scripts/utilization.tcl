# Standard cells (logic, scan, taps, clock tree, repair buffers and antenna
# diodes) over the core area outside the macros. Fill and decap cells are left
# out, and the channels, strips and halos around the macros count as core.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + $width * $height / ($dbu * $dbu)}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match *__fill* $name] || [string match *__decap* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  incr cell_count
}

set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
set utilization_pct [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization_pct %.2f (cells %d, cell area %.0f um2 with %.0f um2 of taps, core %.0f um2, macros %.0f um2)" \
  $utilization_pct $cell_count $cell_area $tap_area $core_area $macro_area]
