# one site each side of every cell with five or more signal pins
# conb_1 and and2_0 are padded too, because their implant abutting o21ai_0, and3_1 or buf_1 breaks npc.2
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= $::env(PAD_MIN_SIGNAL_PINS) || [$master getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 961 "[llength $padded] cell types padded by one site"
