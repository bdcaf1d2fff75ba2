set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set final $project/build/flow/final
set database [setting CLOCK_DB $final/cpa_slice.odb]
set spef [setting CLOCK_SPEF $final/cpa_slice_slow.spef]
set regions_file [setting CLOCK_REGIONS $project/build/flow/results/sky130hd/cpa_slice/base/clock_regions.txt]
set kit [setting CLOCK_KIT $project/build/kit]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The insertion delay is the specification's limit. Port registers are held to
# the stricter reading of sign-off's bound, 2% of the period or 300 ps.
set insertion_limit 3.5
set skew_share 0.02
set skew_floor 0.3

# The release targets are printed beside the verdicts and leave the exit code
# alone.
set target_latest 3.20
set target_spread 0.30
set target_estimate 0.100
set target_tap 1.5

set passed 0
set failed 0
proc verdict {ok item {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS $item $detail"
  } else {
    incr ::failed
    puts "FAIL $item $detail"
  }
}
proc target {item figure limit met} {
  puts "TARGET $item $figure $limit [expr {$met ? "met" : "missed"}]"
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# slow corner only, with extracted wires
set libraries [list $cells/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libraries $kit/${macro}_TT_1p8V_25C.lib
}
foreach path [list $database $spef $platform/setRC.tcl {*}$libraries] {
  if {![file exists $path]} {
    verdict 0 inputs "$path does not exist"
    finish
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

# a deliberately broken copy for the check's own test
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

# the 100 MHz grade's period gives the port registers the tighter bound, 0.20 ns against 0.25 ns at 80 MHz
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC $project/constraints/func_100mhz.sdc]

# latency of a register clock pin, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# After an odd number of inverters the port's rising edge arrives as a fall,
# so a tree pin's late arrival is taken of that edge. Its rise there is the
# falling edge's, half a period later.
proc arrival {pin inverted} {
  if {$inverted eq ""} {
    return ""
  }
  set late [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $late]} {
    return ""
  }
  return $late
}

# Walk the clk tree from the port. Each branch carries its level, the tap
# above it and whether the port's rising edge arrives there inverted.
set registers [dict create]
foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    dict set registers [get_full_name $pin] $pin
  }
}
set leaves [dict create]
set macro_pins [dict create]
set other_sinks [dict create]
set tree [dict create]
set frontier [list [list [get_nets -of_objects [get_ports clk]] 0 "" 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach branch $frontier {
    lassign $branch net level tap inverted
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $registers $name]} {
        dict set leaves $name [list $level $tap $inverted]
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          dict set macro_pins $name [list $pin $level $tap]
        } else {
          dict set other_sinks $name [list $level $tap]
        }
        continue
      }
      set cell_name [get_full_name $cell]
      set below $tap
      if {[string match clk_tap_* $cell_name]} {
        set below [string range $cell_name 8 end]
      }
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_name [get_full_name $out]
        if {[dict exists $tree $out_name] || "clk" ni [lmap clock [get_property $out clocks] {get_full_name $clock}]} {
          continue
        }
        set senses [lsort -unique [lmap edge [get_timing_edges -from $pin -to $out] {get_property $edge sense}]]
        if {[llength $senses] == 0} {
          continue
        }
        if {$inverted eq "" || $senses ni {positive_unate negative_unate}} {
          set flip ""
        } else {
          set flip [expr {$senses eq "negative_unate" ? !$inverted : $inverted}]
        }
        dict set tree $out_name [list $out $cell_name [expr {$level + 1}] $below $tap $flip]
        # an open output gives the net NULL, not an empty list
        set out_net [get_nets -quiet -of_objects $out]
        if {$out_net ni {"" NULL}} {
          lappend next [list $out_net [expr {$level + 1}] $below $flip]
        }
      }
    }
  }
  set frontier $next
}

proc clock_times {registers macro_pins tree} {
  set times [dict create]
  dict for {name pin} $registers {
    dict set times $name [latency $pin]
  }
  dict for {name sink} $macro_pins {
    dict set times $name [latency [lindex $sink 0]]
  }
  dict for {name branch} $tree {
    dict set times $name [arrival [lindex $branch 0] [lindex $branch 5]]
  }
  return $times
}

# placement estimates first, then the extracted wires
source $platform/setRC.tcl
estimate_parasitics -placement
set estimated [clock_times $registers $macro_pins $tree]
read_spef $spef

# registers on the paths of the ports that have budgets in functional mode
set budget_ports [get_ports {cnv_* tu_* host_rx_* host_tx_*}]
set port_registers [dict create]
foreach port $budget_ports {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}

foreach clock {clk host_clk} {
  set period [get_property [get_clocks $clock] period]
  set times {}
  set port_times {}
  set missing 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    lappend times $time
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend port_times [list $time [get_full_name $pin]]
    }
  }
  if {[llength $times] == 0 || $missing > 0} {
    verdict 0 "$clock tree" "[llength $times] registers timed, $missing without a clock arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  verdict [expr {$latest <= $insertion_limit}] "$clock insertion" \
    [format "%d registers, mean %.3f ns, %.3f to %.3f ns, limit %.1f ns" [llength $times] $mean $earliest $latest $insertion_limit]

  set bound [expr {min($skew_share * $period, $skew_floor)}]
  if {[llength $port_times] == 0} {
    verdict 0 "$clock port registers" "no register on a port path"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 0 [lmap item $port_times {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
  verdict [expr {[lindex $worst 0] <= $bound}] "$clock port registers" \
    [format "%d registers, farthest %.3f ns from the mean (%s), bound %.3f ns" [llength $port_times] {*}$worst $bound]
}

set routed [clock_times $registers $macro_pins $tree]

# min, mean and max of a list of numbers
proc summary {values} {
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]]
}

proc cell_location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    return [cell_location [get_cells -of_objects $pin]]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# routed against estimated
set differences {}
set untimed {}
dict for {name pin} $registers {
  set late [dict get $routed $name]
  set early [dict get $estimated $name]
  if {$late eq "" || $early eq ""} {
    lappend untimed $name
    continue
  }
  lappend differences [list [expr {$late - $early}] $late $early $name]
}
set moved 0
foreach item $differences {
  if {abs([lindex $item 0]) > 1e-6} {
    incr moved
  }
}
verdict [expr {[dict size $registers] > 0 && [llength $untimed] == 0 && $moved > 0}] "clk estimate" \
  [format "%d registers, %d moved by the extracted wires, %d without an estimated or routed arrival%s" \
    [dict size $registers] $moved [llength $untimed] [expr {[llength $untimed] ? " ([lindex $untimed 0])" : ""}]]
set complete [expr {[dict size $registers] > 0 && [llength $untimed] == 0}]

if {[llength $differences] > 0} {
  set by_difference [lsort -real -decreasing -index 0 $differences]
  puts "clk routed minus estimated, highest five"
  foreach item [lrange $by_difference 0 4] {
    puts [format "  %+.3f ns  routed %.3f  estimated %.3f  %s" {*}$item]
  }
  puts "clk routed minus estimated, lowest five"
  foreach item [lreverse [lrange $by_difference end-4 end]] {
    puts [format "  %+.3f ns  routed %.3f  estimated %.3f  %s" {*}$item]
  }
  lassign [summary [lmap item $differences {lindex $item 0}]] difference_min difference_mean difference_max
  puts [format "clk routed minus estimated over %d registers: min %+.3f, max %+.3f, mean %+.3f ns" \
    [llength $differences] $difference_min $difference_max $difference_mean]
}

# latency by level
set unreached {}
set inverted_leaves {}
dict for {name pin} $registers {
  if {![dict exists $leaves $name]} {
    lappend unreached $name
  } elseif {[lindex [dict get $leaves $name] 2] ne "0"} {
    lappend inverted_leaves $name
  }
}
set by_level [dict create]
foreach item $differences {
  set name [lindex $item 3]
  if {[dict exists $leaves $name]} {
    dict lappend by_level [lindex [dict get $leaves $name] 0] $item
  }
}
set levels [lsort -integer [dict keys $by_level]]
set level_faults [concat $unreached $inverted_leaves]
verdict [expr {$complete && [llength $level_faults] == 0}] "clk levels" \
  [format "%d registers on levels %s, %d not reached from the clk port, %d of unknown or inverted polarity%s" \
    [dict size $leaves] [expr {[llength $levels] ? "[lindex $levels 0] to [lindex $levels end]" : "none"}] \
    [llength $unreached] [llength $inverted_leaves] \
    [expr {[llength $level_faults] ? " ([lindex $level_faults 0])" : ""}]]
puts "clk latency by level (ns)"
puts [format "  %5s %9s %11s %11s %9s %9s %9s" level registers "est mean" "routed mean" \
  "diff min" "diff mean" "diff max"]
foreach level $levels {
  set items [dict get $by_level $level]
  lassign [summary [lmap item $items {lindex $item 2}]] - estimated_mean -
  lassign [summary [lmap item $items {lindex $item 1}]] - routed_mean -
  lassign [summary [lmap item $items {lindex $item 0}]] lowest average highest
  puts [format "  %5d %9d %11.3f %11.3f %+9.3f %+9.3f %+9.3f" $level [llength $items] $estimated_mean $routed_mean \
    $lowest $average $highest]
}
if {[dict size $other_sinks] > 0} {
  puts "clk tree also ends at [dict size $other_sinks] other clock pins, first [lindex [dict keys $other_sinks] 0]"
}

# spread
if {$complete} {
  lassign [summary [lmap item $differences {lindex $item 1}]] earliest_register - latest_register
  set spread [expr {$latest_register - $earliest_register}]
  puts [format "clk spread %.3f ns, routed latency %.3f to %.3f ns over %d registers" $spread $earliest_register \
    $latest_register [llength $differences]]
}

# macros
set untimed_macros 0
puts "clk macro clock pins, not in the register figures"
foreach name [lsort [dict keys $macro_pins]] {
  set sink [dict get $macro_pins $name]
  set late [dict get $routed $name]
  set early [dict get $estimated $name]
  if {$late eq "" || $early eq ""} {
    incr untimed_macros
    puts "  $name level [lindex $sink 1] without an arrival"
    continue
  }
  puts [format "  %s level %d%s routed %.3f estimated %.3f ns" $name [lindex $sink 1] \
    [expr {[lindex $sink 2] ne "" ? " under clk_tap_[lindex $sink 2]" : ""}] $late $early]
}
verdict [expr {$untimed_macros == 0}] "clk macros" \
  "[dict size $macro_pins] clock pins listed, $untimed_macros without an arrival"

# region table
set regions [dict create]
set table_read 0
set number_pattern {-?(?:[0-9]+\.?[0-9]*|\.[0-9]+)}
set region_pattern [string map [list N $number_pattern] \
  {^\s*region\s+(\w+)\s+([A-Za-z]\w*)\s+(N)\s+(N)\s+(N)\s+(N)\s+([0-9]+)\s+(N)\s+(N)\s*$}]
if {![file exists $regions_file]} {
  verdict 0 "clk region table" "$regions_file does not exist"
} elseif {[catch {set channel [open $regions_file]; set text [read $channel]; close $channel} message]} {
  verdict 0 "clk region table" "$regions_file cannot be read: $message"
} else {
  set table_read 1
  set faults 0
  set number 0
  foreach line [split $text \n] {
    incr number
    set entry [string trim $line]
    if {$entry eq "" || [string index $entry 0] eq "#"} {
      continue
    }
    if {![regexp $region_pattern $entry -> name zone x1 y1 x2 y2 sinks tap_x tap_y]} {
      verdict 0 "clk region table" "line $number unparsed: $entry"
      incr faults
    } elseif {[dict exists $regions $name]} {
      verdict 0 "clk region table" "line $number names region $name again, first on line [dict get $regions $name line]"
      incr faults
    } elseif {$x1 >= $x2 || $y1 >= $y2} {
      verdict 0 "clk region table" "line $number gives region $name an empty box"
      incr faults
    } else {
      dict set regions $name [dict create zone $zone box [list $x1 $y1 $x2 $y2] sinks $sinks tap [list $tap_x $tap_y] \
        line $number]
    }
  }
  if {[dict size $regions] == 0} {
    verdict 0 "clk region table" "no region in $regions_file"
  } elseif {$faults == 0} {
    verdict 1 "clk region table" "[dict size $regions] regions in $regions_file"
  }
}

# taps and the registers under them
set taps [dict create]
dict for {out_name branch} $tree {
  lassign $branch - cell_name - below
  if {[string match clk_tap_* $cell_name]} {
    dict set taps $below $out_name
  }
}
set members [dict create]
dict for {name leaf} $leaves {
  dict lappend members [lindex $leaf 1] $name
}

# regions
set outside {}
foreach region [dict keys $regions] {
  set tap_cell [get_cells -quiet clk_tap_$region]
  if {$tap_cell eq ""} {
    verdict 0 "clk region $region" "no tap cell clk_tap_$region"
    continue
  }
  if {![dict exists $taps $region]} {
    verdict 0 "clk region $region" "clk_tap_$region is not on the clk tree"
    continue
  }
  if {![dict exists $members $region]} {
    verdict 0 "clk region $region" "clk_tap_$region drives no register"
    continue
  }
  set tap_pin [dict get $taps $region]
  set tap_routed [dict get $routed $tap_pin]
  set tap_estimated [dict get $estimated $tap_pin]
  set names [dict get $members $region]
  set times [lmap name $names {dict get $routed $name}]
  if {$tap_routed eq "" || $tap_estimated eq "" || "" in $times} {
    verdict 0 "clk region $region" "an arrival is missing at $tap_pin or at one of its [llength $names] registers"
    continue
  }
  lassign [summary $times] earliest mean latest
  lassign [summary [lmap time $times {expr {$time - $tap_routed}}]] leaf_min leaf_mean leaf_max
  lassign [dict get $regions $region box] x1 y1 x2 y2
  set strays 0
  foreach name $names {
    lassign [pin_location [dict get $registers $name]] x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      incr strays
      lappend outside [format "%s of region %s at (%.1f, %.1f)" $name $region $x $y]
    }
  }
  set tap_edge [expr {[lindex [dict get $tree $tap_pin] 5] ? "fall" : "rise"}]
  verdict 1 "clk region $region" [format "%d registers (%d in the table), %d outside the box,\
    latency %.3f / %.3f / %.3f ns, tap %s routed %.3f estimated %.3f ns, leaf %.3f / %.3f / %.3f ns" \
    [llength $names] [dict get $regions $region sinks] $strays $earliest $mean $latest $tap_edge $tap_routed \
    $tap_estimated $leaf_min $leaf_mean $leaf_max]
}

set untapped [expr {[dict exists $members ""] ? [llength [dict get $members ""]] : 0}]
if {$table_read} {
  verdict [expr {$untapped == 0}] "clk registers under no tap" "$untapped of [dict size $leaves] registers"
} else {
  puts "clk registers under no tap: $untapped of [dict size $leaves]"
}
puts "clk registers outside their region's box: [llength $outside]"
foreach stray [lrange $outside 0 4] {
  puts "  $stray"
}

# top tree
set problems {}
set top_cells [get_cells -quiet {clk_top_* clk_tap_*}]
puts "clk top tree, [llength $top_cells] cells (arrival of the edge launched by the port's rise)"
foreach cell $top_cells {
  set cell_name [get_full_name $cell]
  lassign [cell_location $cell] x y
  set found 0
  dict for {out_name branch} $tree {
    lassign $branch - owner level below above inverted
    if {$owner ne $cell_name} {
      continue
    }
    incr found
    set late [dict get $routed $out_name]
    set early [dict get $estimated $out_name]
    if {$late eq "" || $early eq ""} {
      lappend problems "$out_name has no arrival"
      set figures "without an arrival"
    } else {
      set figures [format "%s routed %.3f estimated %.3f ns" [expr {$inverted ? "fall" : "rise"}] $late $early]
    }
    if {$above ne ""} {
      lappend problems "$cell_name lies below clk_tap_$above"
    }
    puts [format "  %s %s at (%.1f, %.1f) level %d, %s" $cell_name [get_property $cell ref_name] $x $y $level $figures]
  }
  if {$found == 0} {
    lappend problems "$cell_name is not on the clk tree"
    puts [format "  %s %s at (%.1f, %.1f) not on the clk tree" $cell_name [get_property $cell ref_name] $x $y]
  }
}
if {$table_read} {
  foreach region [dict keys $taps] {
    if {![dict exists $regions $region]} {
      lappend problems "clk_tap_$region has no line in the region table"
    }
  }
}
set tap_routed [lmap pin [dict values $taps] {dict get $routed $pin}]
set tap_estimated [lmap pin [dict values $taps] {dict get $estimated $pin}]
set latest_tap ""
if {[dict size $taps] > 0 && "" ni $tap_routed && "" ni $tap_estimated} {
  lassign [summary $tap_routed] earliest_tap - latest_tap
  lassign [summary $tap_estimated] earliest_tap_estimated - latest_tap_estimated
  puts [format "clk pin to tap over %d taps: routed %.3f to %.3f ns, estimated %.3f to %.3f ns" [dict size $taps] \
    $earliest_tap $latest_tap $earliest_tap_estimated $latest_tap_estimated]
}
if {[dict size $taps] == 0} {
  lappend problems "no clk_tap_* cell on the clk tree"
}
if {[llength $problems] > 3} {
  set problems [list {*}[lrange $problems 0 2] "[expr {[llength $problems] - 3}] more"]
}
verdict [expr {[llength $problems] == 0}] "clk top tree" \
  [expr {[llength $problems] ? [join $problems "; "] : "[dict size $taps] taps, [llength $top_cells] cells"}]

# release targets
if {$complete} {
  target clk_latest_register [format %.3f $latest_register] [format %.3f $target_latest] \
    [expr {$latest_register <= $target_latest}]
  target clk_spread [format %.3f $spread] [format %.3f $target_spread] [expr {$spread <= $target_spread}]
  set widest [expr {max(abs($difference_min), abs($difference_max))}]
  target clk_routed_minus_estimated [format %.3f $widest] [format %.3f $target_estimate] \
    [expr {$widest <= $target_estimate}]
} else {
  foreach {item limit} [list clk_latest_register $target_latest clk_spread $target_spread \
    clk_routed_minus_estimated $target_estimate] {
    target $item none [format %.3f $limit] 0
  }
}
if {$latest_tap ne ""} {
  target clk_latest_tap [format %.3f $latest_tap] [format %.3f $target_tap] [expr {$latest_tap <= $target_tap}]
} else {
  target clk_latest_tap none [format %.3f $target_tap] 0
}

report_clock_skew
finish
