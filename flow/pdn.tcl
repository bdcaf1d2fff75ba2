# one supply pair for cells and memories
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# met1 rails and met4 straps, the straps centred between reserved tracks
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
# the grid builder counts the offset to the centre of the first strap
set strap_offset [expr {$::env(STRAP_ORIGIN) - $core_left}]
set strap_spacing [expr {$::env(STRAP_PITCH) / 2.0 - $::env(STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -spacing $strap_spacing -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}

# Straps stop short of the macros, so that met4 pins on their edges can leave
# straight. These blockages only steer the grid and go once it is built.
set met4 [[[ord::get_db] getTech] findLayer met4]
set keepout [expr {round($::env(STRAP_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set ::strap_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend ::strap_keepouts [odb::dbObstruction_create $block $met4 \
    [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
