# The SRAM address and mask pins are held to 0.1 ns of slew. Each driven pin
# gets a buffer of its own placed at the pin and kept from later repairs, and
# each tied pin gets its tie cell moved beside it; the legalizer then puts both
# on the nearest row, which the floorplan leaves along every such edge.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set buffered 0
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y

    # tie cells, one per pin since the floorplan's tie repair separates them
    if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set outputs 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr outputs [expr {[llength [[$output getNet] getITerms]] - 1}]
        }
      }
      if {$outputs != 1} {
        utl::error FLW 988 "tie [$driver getName] of [$inst getName]/$pin drives $outputs pins"
      }
      $driver setLocation [expr {round($x)}] [expr {round($y)}]
      incr tied
      continue
    }
    if {![regexp {^(addr[01]|wmask0)\[\d+\]$} $pin]} {
      continue
    }

    set location [list [expr {$x / $units}] [expr {$y / $units}]]
    set buffer [insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $::env(SRAM_PIN_BUFFER) \
      -location $location -buffer_name sram_pin_buffer -net_name sram_pin_net]
    set_dont_touch $buffer
    # timing repair after the tree otherwise buffers the net between the buffer and the pin
    set_dont_touch [get_nets -of_objects [get_pins "[$inst getName]/$pin"]]
    incr buffered
  }
}
utl::info FLW 986 "$buffered SRAM address and mask pins buffered, $tied tie cells moved to their pins"
