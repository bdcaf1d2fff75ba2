# the SRAM pin buffers and ties keep the rows beside their pins
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && ([string match sram_pin_buffer* [$driver getName]] ||
          [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1")} {
        $driver setPlacementStatus FIRM
        incr fixed
      }
    }
  }
}
utl::info FLW 989 "$fixed SRAM pin buffers and ties fixed in place"
