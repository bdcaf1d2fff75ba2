set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(UTILIZATION_DB)
set verdicts $::env(UTILIZATION_VERDICTS)
set limit 46.0

proc verdict {word figure detail} {
  set out [open $::verdicts w]
  puts $out [join [list $word "routed utilization" $figure $detail] "\t"]
  close $out
  puts "$word routed utilization $figure $detail"
}

if {[catch {read_db $database} message]} {
  verdict FAIL - "cannot read $database: $message"
  exit 2
}

# the target is defined on the routed design, so a layout without wires is refused
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  verdict FAIL - "$database holds no routed net"
  exit 2
}

source $project/scripts/utilization.tcl
set figure [format "%.2f%%" $utilization_pct]
set detail [format "%s %.2f%%, %.0f um2 of cells (%.0f um2 of them taps, %.2f%% without) over %.0f um2 of core outside the macros" \
  [expr {$utilization_pct <= $limit ? "<=" : ">"}] $limit $cell_area $tap_area \
  [expr {100.0 * ($cell_area - $tap_area) / $free_area}] $free_area]
verdict [expr {$utilization_pct <= $limit ? "PASS" : "MISS"}] $figure $detail
