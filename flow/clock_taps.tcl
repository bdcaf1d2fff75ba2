# tap arrivals from the leaf trees
# Each region's mean register latency is its tap's arrival plus the leaf
# tree's own latency. The top cells are sized one step at a time, so that each
# tap arrives at the latest region's mean minus its own leaf latency.
global tap_cells leaf_latency
set block [ord::get_db_block]
estimate_parasitics -placement

proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    } elseif {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend pins {*}[clock_pins $output]
    }
  }
  return $pins
}

proc tap_arrival {region} {
  return [get_property [get_pins "[$::tap_cells($region) getName]/Y"] arrival_max_rise]
}

array unset tap_cells
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.+)$} [$inst getName] - region]} {
    set tap_cells($region) $inst
  }
}
if {[array size tap_cells] == 0} {
  utl::error FLW 955 "no tap cells"
}
set latest 0
foreach region [lsort [array names tap_cells]] {
  set pins [clock_pins [[$tap_cells($region) findITerm Y] getNet]]
  if {[llength $pins] == 0} {
    utl::error FLW 956 "region $region clocks no register"
  }
  set sum 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set leaf_latency($region) [expr {$mean - [tap_arrival $region]}]
  set latest [expr {max($latest, $mean)}]
}

proc cost {target} {
  set sum 0
  set worst 0
  foreach region [array names ::tap_cells] {
    set mean [expr {[tap_arrival $region] + $::leaf_latency($region)}]
    set sum [expr {$sum + ($mean - $target) ** 2}]
    set worst [expr {max($worst, $mean)}]
  }
  return [list $sum $worst]
}

set sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinvlp_4}
set top_cells {}
foreach inst [$block getInsts] {
  if {[string match clk_top_* [$inst getName]] || [string match clk_tap_* [$inst getName]]} {
    lappend top_cells $inst
    $inst setDoNotTouch 0
  }
}
# The latest region is brought in first, as far as upsizing on its path
# goes, and the others are then sized toward it.
lassign [cost $latest] current worst
utl::info FLW 957 [format "regions' mean latency to %.3f ns, deviation %.4f ns2 before sizing" $latest $current]
set phase earlier
set steps 0
while {$steps < $::env(CLOCK_TAP_STEPS)} {
  set best ""
  set best_cost $current
  set best_worst $worst
  foreach inst $top_cells {
    set master [$inst getMaster]
    set index [lsearch $sizes [$master getName]]
    foreach step {-1 1} {
      set next [lindex $sizes [expr {$index + $step}]]
      if {$next eq "" || $index + $step < 0} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      lassign [cost $latest] trial trial_worst
      $inst swapMaster $master
      if {$phase eq "earlier" ? $trial_worst < $best_worst - 0.001 :
          $trial_worst <= $latest + 0.002 && $trial < $best_cost - 1e-5} {
        set best [list $inst $next]
        set best_cost $trial
        set best_worst $trial_worst
      }
    }
  }
  if {$best eq ""} {
    if {$phase eq "even"} {
      break
    }
    set phase even
    set latest $worst
    lassign [cost $latest] current worst
    continue
  }
  lassign $best inst next
  $inst swapMaster [[ord::get_db] findMaster $next]
  set current $best_cost
  set worst $best_worst
  incr steps
}

# resized cells back to legal places, then fixed again
foreach inst $top_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $top_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
utl::info FLW 958 [format "%d sizing steps, deviation %.4f ns2" $steps $current]
foreach region [lsort [array names tap_cells]] {
  utl::info FLW 959 [format "region %s: tap %s at %.3f ns, leaf %.3f ns, mean %.3f ns" $region \
    [[$tap_cells($region) getMaster] getName] [tap_arrival $region] $leaf_latency($region) \
    [expr {[tap_arrival $region] + $leaf_latency($region)}]]
}
