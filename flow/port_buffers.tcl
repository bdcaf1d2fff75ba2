# Sign-off wants a buffer at every switching port, with no logic on the port's
# net. Ports without one get a buffer at their pin, kept from later repairs.
# An output must be driven by the port buffer itself: the Liberty model takes
# the last cell's delay from its table at the external load alone, so a weak
# repair buffer some way from the pin (a buf_1 30 um off, on two host_tx
# ports) made the model's latest clock-to-output up to 59 ps early. A repair
# that sized a far scan_out buffer to the port buffer's own cell left that
# port without one, so the port buffer must also stand at the pin.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $::env(CLOCK_PORTS)} {
    continue
  }
  set iterms [$net getITerms]
  set logic 0
  foreach iterm $iterms {
    if {![regexp {__(buf|clkbuf|bufbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$logic == 0 && [llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {[$bterm getIoType] ne "OUTPUT"
        || ([[$driver getMaster] getName] eq $::env(PORT_BUFFER) && $distance <= $::env(PORT_BUFFER_REACH))} {
      continue
    }
  }
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $::env(PORT_BUFFER) \
      -location $location -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(PORT_BUFFER) \
      -location $location -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr buffered
}
utl::info FLW 985 "$buffered ports buffered"
