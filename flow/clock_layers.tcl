# Clock nets above the leaf level are held to the clock layers for both
# routers, since the detailed router left the global routes of 538 of them.
set block [ord::get_db_block]
set pending {}
foreach port $::env(CLOCK_PORTS) {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set trunks {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        set trunk 1
      }
    }
  }
  if {$trunk} {
    lappend trunks $net
  }
}

if {[info exists ::env(NET_LAYERS_COMMAND)] && $::env(NET_LAYERS_COMMAND) ne ""} {
  {*}$::env(NET_LAYERS_COMMAND) $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $trunks
  utl::info FLW 991 "[llength $trunks] clock trunk nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
} else {
  utl::warn FLW 992 "no command to hold nets to layers: [llength $trunks] clock trunk nets follow set_routing_layers alone"
}
