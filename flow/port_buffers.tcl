# Sign-off wants a buffer at every switching port, with no logic on the port's
# net. Ports without one get a buffer at their pin, kept from later repairs.
# An output must be driven by the port buffer itself: the Liberty model takes
# the last cell's delay from its table at the external load alone, so a weak
# repair buffer some way from the pin (a buf_1 30 um off, on two host_tx
# ports) made the model's latest clock-to-output up to 59 ps early. A repair
# that sized a far scan_out buffer to the port buffer's own cell left that
# port without one, so the port buffer must also stand at the pin.
set block [ord::get_db_block]
set ::pin_fronts_free 1
source $::env(FLOW_SCRIPTS)/pin_fronts.tcl
set ::pin_fronts_free 0

# An output's buffer goes on the free site of its front nearest the pin and
# stays there, so that the repairs' buffers cannot take the front first. A
# site is left free beside it for the placement padding.
proc place_at_front {inst pin_x pin_y} {
  set block [ord::get_db_block]
  set reach [expr {2 * ($::env(PIN_FRONT_DEPTH) + $::env(PIN_FRONT_WIDTH)) * [$block getDbUnitsPerMicron]}]
  set master [$inst getMaster]
  set best {}
  foreach piece $::pin_front_pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 - $x1 < [$master getWidth] || abs(($x1 + $x2) / 2 - $pin_x) + abs(($y1 + $y2) / 2 - $pin_y) > $reach} {
      continue
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y1 || [$box yMax] > $y2} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set low [expr {$origin + int(ceil(($x1 + $site - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($x2 - $site - [$master getWidth] - $origin) / double($site))) * $site}]
      if {$high < $low} {
        continue
      }
      for {set x $low} {$x <= $high} {incr x $site} {
        set taken 0
        foreach placed $::front_buffers {
          lassign $placed px1 py1 px2 py2
          if {$py1 == [$box yMin] && $x < $px2 + $site && $x + [$master getWidth] + $site > $px1} {
            set taken 1
            break
          }
        }
        if {$taken} {
          continue
        }
        set distance [expr {abs($x + [$master getWidth] / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    return 0
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::front_buffers [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  return 1
}

set ::front_buffers {}
set fronted 0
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
  if {[$bterm getIoType] eq "OUTPUT"} {
    set fronted [expr {$fronted + [place_at_front [$block findInst [get_full_name $buffer]] $x $y]}]
  }
  incr buffered
}
utl::info FLW 985 "$buffered ports buffered, $fronted outputs fixed in their pin's front"
