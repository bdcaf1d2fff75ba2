set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 941 "no scan_en net"
}

# each plain flop becomes its mux-D twin, which has the same pins plus SCD and SCE
set swapped 0
set added_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    utl::error FLW 942 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
  set added_area [expr {$added_area + [$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 943 [format "%d flops swapped for scan flops, %.0f um2 added" $swapped \
  [expr {$added_area / double($dbu * $dbu)}]]
