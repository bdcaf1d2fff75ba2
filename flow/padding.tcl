# one site each side of every cell with five or more signal pins, and of conb_1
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
    if {$signals >= $::env(PAD_MIN_SIGNAL_PINS) || [$master getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 961 "[llength $padded] cell types padded by one site"
