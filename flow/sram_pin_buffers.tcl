# The SRAM address and mask pins are held to 0.1 ns of slew. Drivers far from
# the macro left 29 of them 0.01 to 0.03 ns over once routed, so each pin gets
# a buffer of its own beside it, kept from later repairs.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0)\[\d+\]$} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / $units}] [expr {$y / $units}]]
    set buffer [insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $::env(SRAM_PIN_BUFFER) \
      -location $location -buffer_name sram_pin_buffer -net_name sram_pin_net]
    set_dont_touch $buffer
    incr buffered
  }
}
utl::info FLW 986 "$buffered SRAM address and mask pins buffered"
