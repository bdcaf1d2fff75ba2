# Clock tree ECO on the routed layout, run after the fill cells and before the
# metal fill, in place on 5_route.odb.
#
# The tree is balanced on estimated wires. Routed, its branches come out 0 to
# 290 ps later than estimated at the slow corner, and the latest registers sat
# at 3.50 ns against the 3.5 ns insertion limit: behind a level-3 inv_12 that
# drives a quarter of the die, and behind clkinv_2, clkbuf_1 and buf_1 cells
# that the builder used to pad free branches, whose delay moves most with the
# routed load. Reading the extracted slow corner, this stage takes the latest
# register's clock path and upsizes, by one size within its family, the tree
# cell on it that brings the latest register in most, and repeats until the
# latest register is at the target or no cell on its path helps. The cells are
# then legalized, their nets and those of any cell moved are routed again, and
# the fill cells are put back.

set results $::env(RESULTS_DIR)
set target $::env(CLOCK_ECO_TARGET)
set rounds $::env(CLOCK_ECO_ROUNDS)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $results/5_route.odb
file copy -force $results/5_route.odb $results/5_4_before_clock_eco.odb

set ::clock_tree_built 1
read_sdc $::env(CLOCK_ECO_SDC)

# the register latencies as the project's clock report reads them: slow corner,
# extracted wires, midway between early and late
proc extract {} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(CLOCK_ECO_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_clock_eco_slow.spef
  read_spef $::env(RESULTS_DIR)/5_4_clock_eco_slow.spef
}
extract

set sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend sinks $pin
  }
}
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc latest {} {
  set worst ""
  set value -1
  foreach pin $::sinks {
    set time [latency $pin]
    if {$time > $value} {
      set value $time
      set worst $pin
    }
  }
  return [list $value $worst]
}

# the tree cells from a register's clock pin up to the root
proc tree_path {pin} {
  set cells {}
  while {1} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_name $input] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $cells
}

# one size up within each family of tree cells
set larger [dict create]
foreach family {
  {buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16}
  {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  {inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16}
  {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
} {
  foreach small [lrange $family 0 end-1] big [lrange $family 1 end] {
    dict set larger sky130_fd_sc_hd__$small sky130_fd_sc_hd__$big
  }
}

# cells resized so far: name, routed master and new master
set swaps [dict create]
proc record_swap {name from to} {
  if {[dict exists $::swaps $name]} {
    set from [lindex [dict get $::swaps $name] 0]
  }
  dict set ::swaps $name [list $from $to]
}

lassign [latest] start start_pin
utl::info FLW 930 "clk latest register [format %.3f $start] ns ([get_full_name $start_pin]), target $target ns"
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [latest] value pin
  if {$value <= $target} {
    break
  }
  set best ""
  set best_value $value
  foreach cell [tree_path $pin] {
    set master [get_property $cell ref_name]
    if {![dict exists $larger $master]} {
      continue
    }
    replace_cell $cell [dict get $larger $master]
    set trial [lindex [latest] 0]
    replace_cell $cell $master
    if {$trial < $best_value - 0.001} {
      set best_value $trial
      set best $cell
    }
  }
  if {$best eq ""} {
    utl::info FLW 932 "no tree cell on the path of [get_full_name $pin] brings it in ([format %.3f $value] ns)"
    break
  }
  set master [get_property $best ref_name]
  replace_cell $best [dict get $larger $master]
  record_swap [get_full_name $best] $master [dict get $larger $master]
  utl::info FLW 933 "[get_full_name $best] $master to [dict get $larger $master]: latest [format %.3f $best_value] ns"
}

# region balance
# The taps were sized on estimated wires, and routed, the regions' mean
# latencies part again by their own wires. The top cells are sized once more,
# on the extracted wires: the latest region is brought in first, and the
# others are then sized toward it.
set block [ord::get_db_block]
set ladder {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinvlp_4}
proc region_pins {net} {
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
      lappend pins {*}[region_pins $output]
    }
  }
  return $pins
}
set leaf [dict create]
set top_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_tap_(.+)$} $name - region]} {
    set pins [region_pins [[$inst findITerm Y] getNet]]
    set sum 0
    foreach pin $pins {
      set sum [expr {$sum + [latency $pin]}]
    }
    dict set leaf $region [list [get_pins $name/Y] [expr {$sum / [llength $pins] - [latency [get_pins $name/Y]]}]]
  }
  if {[string match clk_top_* $name] || [string match clk_tap_* $name]} {
    lappend top_cells $name
  }
}
proc region_means {} {
  set means {}
  dict for {region item} $::leaf {
    lassign $item pin leaf_latency
    lappend means [expr {[latency $pin] + $leaf_latency}]
  }
  return $means
}
proc deviation {target} {
  set sum 0
  foreach mean [region_means] {
    set sum [expr {$sum + ($mean - $target) ** 2}]
  }
  return $sum
}
if {[dict size $leaf] > 0} {
  set means [region_means]
  set latest_mean [tcl::mathfunc::max {*}$means]
  set current [deviation $latest_mean]
  set worst $latest_mean
  utl::info FLW 927 [format "regions' mean latency %.3f to %.3f ns, deviation %.4f ns2" \
    [tcl::mathfunc::min {*}$means] $latest_mean $current]
  foreach name $top_cells {
    [$block findInst $name] setDoNotTouch 0
  }
  set phase earlier
  for {set step 0} {$step < $::env(CLOCK_ECO_BALANCE_STEPS)} {incr step} {
    set best ""
    set best_worst $worst
    set best_cost $current
    foreach name $top_cells {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set index [lsearch $ladder $master]
      foreach next [list [lindex $ladder [expr {$index - 1}]] [lindex $ladder [expr {$index + 1}]]] {
        if {$index < 0 || $next eq "" || $next eq $master} {
          continue
        }
        replace_cell $cell $next
        set trial [deviation $latest_mean]
        set trial_worst [tcl::mathfunc::max {*}[region_means]]
        replace_cell $cell $master
        if {$phase eq "earlier" ? $trial_worst < $best_worst - 0.001 :
            $trial_worst <= $latest_mean + 0.002 && $trial < $best_cost - 1e-5} {
          set best [list $name $master $next]
          set best_worst $trial_worst
          set best_cost $trial
        }
      }
    }
    if {$best eq ""} {
      if {$phase eq "even"} {
        break
      }
      set phase even
      set latest_mean $worst
      set current [deviation $latest_mean]
      continue
    }
    lassign $best name master next
    replace_cell [get_cells $name] $next
    record_swap $name $master $next
    set worst $best_worst
    set current $best_cost
  }
  foreach name $top_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  set means [region_means]
  utl::info FLW 928 [format "%d balance steps: regions' mean latency %.3f to %.3f ns, deviation %.4f ns2" $step \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $current]
}

if {[dict size $swaps] == 0} {
  utl::info FLW 934 "clock ECO: no change"
  utl::info FLW 939 "clock ECO done"
  exit
}

# Back to the routed cells, then the changes as an ECO: the cells are resized
# in the database, legalized with the rest held, and every net on a resized or
# moved cell is routed again.
dict for {name change} $swaps {
  [$block findInst $name] setDoNotTouch 0
  replace_cell [get_cells $name] [lindex $change 0]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental
dict for {name change} $swaps {
  replace_cell [get_cells $name] [lindex $change 1]
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  dict set touched $name 1
}
dict for {name change} $swaps {
  dict set touched $name 1
  if {[string match clk_top_* $name] || [string match clk_tap_* $name]} {
    [$block findInst $name] setPlacementStatus FIRM
    [$block findInst $name] setDoNotTouch 1
  }
}
set nets [dict create]
foreach name [dict keys $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 935 "[dict size $swaps] tree cells resized, [dict size $touched] cells resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
source $::env(FLOW_SCRIPTS)/clock_layers.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 936 "the clock ECO left unrouted nets"
}

extract
lassign [latest] value pin
utl::info FLW 937 "clk latest register after the ECO [format %.3f $value] ns ([get_full_name $pin])"
write_db $results/5_route.odb
utl::info FLW 939 "clock ECO done"
