# slice1 one met4 pitch east of its place, on the site grid but off the 3.68 um pitch
set inst [$block findInst slice1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(0.92 * $dbu)}] $y
$inst setPlacementStatus FIRM
