global block dbu clock_of_net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
array unset clock_of_net

# clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_of_net
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($name) $root
  return $root
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc flop_clock {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$iterm getNet]]
}

# first stage of a synchronizer: a flop whose data comes from another clock's flop
proc is_first_stage {inst clock} {
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return [expr {[flop_clock [$iterm getInst]] ne $clock}]
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up the west half of a region in snaking bands, back down the east half
proc snake_order {insts} {
  set band [expr {round(20.0 * $::dbu)}]
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [centre $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach inst $insts {
      lassign [centre $inst] x y
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      set row [expr {$y / $band}]
      if {$half eq "east"} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $row $along $inst]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# flops by clock
set chains $::env(SCAN_CHAINS)
set host_chain $::env(SCAN_HOST_CHAIN)
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  switch [flop_clock $inst] {
    clk {lappend core_flops $inst}
    host_clk {lappend host_flops $inst}
    default {utl::error FLW 951 "[$inst getName]: clock not traced to clk or host_clk"}
  }
}

# core flops in vertical strips of equal count, west to east
set core_chains [expr {$chains - 1}]
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend sorted [lindex $item 1]
}
set total [llength $sorted]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * $total) / $core_chains}]
  set members($chain) [snake_order [lrange $sorted $start [expr {$end - 1}]]]
  set clock($chain) clk
  set start $end
}
set members($host_chain) [snake_order $host_flops]
set clock($host_chain) host_clk

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "no port $name"
  }
  return [$bterm getNet]
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $members($chain)
  if {[llength $flops] == 0} {
    utl::error FLW 953 "scan chain $chain is empty"
  }

  # the chain must not end on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  while {[is_first_stage [lindex $flops $last] $clock($chain)]} {
    incr last -1
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 [expr {$last - 1}]] \
      [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # scan_out was tied low until now
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 954 [format "scan chain %d on %s: %d flops, ends on %s" $chain $clock($chain) \
    [llength $flops] [[lindex $flops end] getName]]
}
global_connect
