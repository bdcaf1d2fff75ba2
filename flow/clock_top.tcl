# designed top of the clk tree
global block dbu span zones nodes regions cells taps positions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

# zones between the macro rows
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows [dict create south {} north {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
  dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row {south north} {
  if {[llength [dict get $rows $row]] < 2} {
    utl::error FLW 940 "the $row macro row has fewer than two macros"
  }
}

proc widest_gap {boxes} {
  set boxes [lsort -integer -index 0 $boxes]
  set best {0 0}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set left [lindex $boxes [expr {$i - 1}] 2]
    set right [lindex $boxes $i 0]
    if {$right - $left > [lindex $best 1] - [lindex $best 0]} {
      set best [list $left $right]
    }
  }
  return $best
}

set channel_bottom [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]]
set channel_top [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 1}]]
lassign [widest_gap [dict get $rows south]] south_left south_right
lassign [widest_gap [dict get $rows north]] north_left north_right
set gap_left [expr {max($south_left, $north_left)}]
set gap_right [expr {min($south_right, $north_right)}]
set zones [dict create \
  channel [list [$core xMin] $channel_bottom [$core xMax] $channel_top] \
  north [list $gap_left $channel_top $gap_right [$core yMax]] \
  south [list $gap_left [$core yMin] $gap_right $channel_bottom]]
dict for {zone box} $zones {
  utl::info FLW 941 [format "zone %s: %.2f %.2f to %.2f %.2f um" $zone {*}[lmap value $box {microns $value}]]
}

# sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_pins $iterm
  } elseif {[string match *dlclkp* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
set gated 0
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 942 "clock gate [[$iterm getInst] getName] behind another gate"
      }
      incr gated
    }
  }
}
utl::info FLW 943 "clk: [llength $registers] free registers, [llength $gates] clock gates with $gated registers, [llength $macro_pins] macro clock pins"

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc zone_of {x y} {
  dict for {zone box} $::zones {
    if {[inside $box $x $y]} {
      return $zone
    }
  }
  return ""
}

# regions
# Each zone is halved along its longer side until no region is expected to
# hold more than the limit. The tree follows the halving with equal branches,
# while each cut between regions lies at the median of the sinks, within a
# quarter of the box of the middle, so that the regions hold similar counts.
set limit $::env(CLOCK_REGION_SINKS)
set zone_points [dict create channel {} north {} south {}]
set sink_pins $registers
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sink_pins $iterm
    }
  }
}
foreach iterm $sink_pins {
  lassign [location $iterm] x y
  set zone [zone_of $x $y]
  if {$zone eq ""} {
    utl::error FLW 944 "register [[$iterm getInst] getName] lies in no zone"
  }
  dict lappend zone_points $zone [list $x $y]
}

proc axis {box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
}

proc split {box axis cut} {
  lassign $box x1 y1 x2 y2
  if {$axis == 0} {
    return [list [list $x1 $y1 $cut $y2] [list $cut $y1 $x2 $y2]]
  }
  return [list [list $x1 $y1 $x2 $cut] [list $x1 $cut $x2 $y2]]
}

proc median_cut {box axis points} {
  set low [lindex $box $axis]
  set high [lindex $box [expr {$axis + 2}]]
  set middle [expr {($low + $high) / 2}]
  set values [lsort -integer [lmap point $points {lindex $point $axis}]]
  if {[llength $values] == 0} {
    return $middle
  }
  set median [lindex $values [expr {[llength $values] / 2}]]
  set reach [expr {($high - $low) / 4}]
  return [expr {min(max($median, $middle - $reach), $middle + $reach)}]
}

proc centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc points_in {box points} {
  lassign $box x1 y1 x2 y2
  set inside {}
  foreach point $points {
    lassign $point x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lappend inside $point
    }
  }
  return $inside
}

# leaves of a halving: pairs of tree box and region box
proc leaves {tree_box region_box points levels} {
  if {$levels == 0} {
    return [list [list $tree_box $region_box]]
  }
  set axis [axis $tree_box]
  set tree_halves [split $tree_box $axis [lindex [centre $tree_box] $axis]]
  set region_halves [split $region_box $axis [median_cut $region_box $axis $points]]
  set result {}
  foreach tree_half $tree_halves region_half $region_halves {
    lappend result {*}[leaves $tree_half $region_half [points_in $region_half $points] [expr {$levels - 1}]]
  }
  return $result
}

# nodes: name, parent, x, y
# Every node but the pin has the inverter that drives the wire from its
# parent to it. The last two halvings of a zone share one node with four
# branches, which saves a stage on every path.
set nodes {}
set regions {}
proc add_node {name parent x y} {
  lappend ::nodes [list $name $parent $x $y]
}

proc build_zone {zone tree_box region_box points levels parent} {
  set name "${zone}_[llength $::nodes]"
  add_node $name $parent {*}[centre $tree_box]
  if {$levels == 0} {
    set region "$zone[llength [lsearch -all -index 1 $::regions $zone]]"
    lappend ::regions [list $region $zone $region_box $name]
    return
  }
  if {$levels == 2} {
    foreach leaf [leaves $tree_box $region_box $points 2] {
      lassign $leaf tree_leaf region_leaf
      build_zone $zone $tree_leaf $region_leaf [points_in $region_leaf $points] 0 $name
    }
    return
  }
  set axis [axis $tree_box]
  set tree_halves [split $tree_box $axis [lindex [centre $tree_box] $axis]]
  set region_halves [split $region_box $axis [median_cut $region_box $axis $points]]
  foreach tree_half $tree_halves region_half $region_halves {
    build_zone $zone $tree_half $region_half [points_in $region_half $points] [expr {$levels - 1}] $name
  }
}

proc zone_depth {levels} {
  if {$levels <= 2} {
    return [expr {$levels == 0 ? 1 : 2}]
  }
  return [expr {1 + [zone_depth [expr {$levels - 1}]]}]
}

set depth 0
dict for {zone points} $zone_points {
  set levels [expr {int(ceil(log(max(1.0, [llength $points] / double($limit))) / log(2)))}]
  dict set zone_levels $zone $levels
  set depth [expr {max($depth, [zone_depth $levels])}]
}

# trunk from the pin to the centre of the cross, then one branch a zone
# Branches to shallower zones get repeaters, and the trunk one more where
# needed, so that every path has the same even count of inverters.
set pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {[$core yMin] + [units 2.72]}]
set centre_x [expr {($gap_left + $gap_right) / 2}]
set centre_y [expr {($channel_bottom + $channel_top) / 2}]
add_node pin "" $pin_x $pin_y
set parent pin
if {($depth + 2) % 2 != 0} {
  add_node trunk pin [expr {($pin_x + $centre_x) / 2}] [expr {($pin_y + $centre_y) / 2}]
  set parent trunk
}
add_node centre $parent $centre_x $centre_y
dict for {zone box} $zones {
  set parent centre
  lassign [centre $box] zone_x zone_y
  set repeaters [expr {$depth - [zone_depth [dict get $zone_levels $zone]]}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set share [expr {$i / double($repeaters + 1)}]
    set name "${zone}_repeater$i"
    add_node $name $parent [expr {round($centre_x + $share * ($zone_x - $centre_x))}] \
      [expr {round($centre_y + $share * ($zone_y - $centre_y))}]
    set parent $name
  }
  build_zone $zone $box $box [dict get $zone_points $zone] [dict get $zone_levels $zone] $parent
}
utl::info FLW 945 "[llength $regions] regions in [dict size $zones] zones, [expr {[llength $nodes] - 1}] branch inverters, [expr {$depth + 2 + ($depth % 2)}] inverters a path"

proc region_of {x y} {
  set best ""
  set best_distance ""
  foreach region $::regions {
    lassign [lindex $region 2] x1 y1 x2 y2
    set distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $region 0]
      set best_distance $distance
    }
  }
  return $best
}

# gate copies
# Each gate gets a copy for every cluster of its registers, of at most a
# fanout and a span and none across a region. A region's group of fewer than a
# few registers joins the gate's nearest cluster.
set group_minimum $::env(CLOCK_GATE_GROUP)
set fanout $::env(CLOCK_GATE_FANOUT)
set span [units $::env(CLOCK_GATE_SPAN)]

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc cluster_load {iterms} {
  set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
  set wire [expr {1.5 * [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  return [expr {[llength $iterms] * 0.0018 + $wire * $::env(CLOCK_TOP_WIRE_CAP)}]
}

proc clusters {iterms limit} {
  set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $limit && $width + $height <= $::span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}}} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clusters [lrange $sorted $half end] $limit]]
}

set copies 0
set buffers 0
set direct_load $::env(CLOCK_GATE_DIRECT_LOAD)
set buffer_load $::env(CLOCK_GATE_BUFFER_LOAD)
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
set region_gates [dict create]
set gate_registers [dict create]
foreach gate $gates {
  set groups [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [region_of {*}[location $iterm]] $iterm
    }
  }
  set kept [dict create]
  dict for {region group} $groups {
    if {[llength $group] >= $group_minimum} {
      dict set kept $region $group
    }
  }
  if {[dict size $kept] == 0} {
    set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
    dict set kept $largest [dict get $groups $largest]
  }
  dict for {region group} $groups {
    if {[dict exists $kept $region] && [dict get $kept $region] eq $group} {
      continue
    }
    lassign [centroid $group] x y
    set nearest ""
    dict for {candidate members} $kept {
      lassign [centroid $members] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $distance
      }
    }
    dict lappend kept $nearest {*}$group
  }
  set first 1
  dict for {region group} $kept {
    set index 0
    foreach cluster [clusters $group $fanout] {
      if {$first} {
        set copy $gate
        set net [[$gate findITerm GCLK] getNet]
        set first 0
      } else {
        set name "[$gate getName]_${region}_$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
          set pin_net [$iterm getNet]
          if {$pin_net ne "NULL" && [[$iterm getMTerm] getName] ni {CLK GCLK}} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
          }
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_${region}_$index"]
        [$copy findITerm GCLK] connect $net
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      lassign [centroid $cluster] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict lappend region_gates $region $copy
      dict set gate_registers [$copy getName] [llength $cluster]
      incr index

      # A gate holds the clock slew limit only on a small load, so a larger
      # cluster is driven through buffers beside the gate, each with a share
      # of the registers that it drives within the limit.
      set load [cluster_load $cluster]
      if {$load > $direct_load} {
        set parts [expr {int(ceil($load / $buffer_load))}]
        set size [expr {int(ceil([llength $cluster] / double($parts)))}]
        [$copy findITerm GCLK] disconnect
        set gate_net [odb::dbNet_create $block "clknet_gate_$buffers"]
        $gate_net setSigType CLOCK
        [$copy findITerm GCLK] connect $gate_net
        set part 0
        foreach share [clusters $cluster $size] {
          set buffer [odb::dbInst_create $block $buffer_master "clkbuf_gate_${buffers}_$part"]
          [$buffer findITerm A] connect $gate_net
          if {$part == 0} {
            set share_net $net
          } else {
            set share_net [odb::dbNet_create $block "[$net getName]_$part"]
            foreach iterm $share {
              $iterm disconnect
              $iterm connect $share_net
            }
          }
          [$buffer findITerm X] connect $share_net
          lassign [centroid $share] share_x share_y
          $buffer setLocation $share_x $share_y
          $buffer setPlacementStatus PLACED
          incr part
        }
        incr buffers
      }
    }
  }
}
utl::info FLW 946 "$copies clock gate copies, $buffers of all gates drive their registers through a buffer"

# cells of the top tree
# Sizes go from the taps up: the larger inverter where the branch wire and
# the inputs at its end load it beyond what the smaller one drives well.
set wire_capacitance $::env(CLOCK_TOP_WIRE_CAP)
set strong_load $::env(CLOCK_TOP_STRONG_LOAD)
set input_capacitance [dict create sky130_fd_sc_hd__clkinv_16 0.038 sky130_fd_sc_hd__clkinv_8 0.020]
set tap_names [dict create]
foreach region $regions {
  dict set tap_names [lindex $region 3] [lindex $region 0]
}
set children [dict create]
set positions [dict create]
foreach node $nodes {
  lassign $node name parent x y
  dict lappend children $parent $name
  dict set positions $name [list $x $y]
}
proc distance {from to} {
  lassign [dict get $::positions $from] x1 y1
  lassign [dict get $::positions $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set masters [dict create]
foreach node [lreverse $nodes] {
  lassign $node name parent
  if {$parent eq ""} {
    continue
  }
  if {[dict exists $tap_names $name]} {
    set inputs [dict get $input_capacitance sky130_fd_sc_hd__clkinv_16]
  } else {
    set inputs 0
    foreach child [dict get $children $name] {
      set inputs [expr {$inputs + [dict get $input_capacitance [dict get $masters $child]]}]
    }
  }
  set load [expr {[microns [distance $parent $name]] * $wire_capacitance + $inputs}]
  dict set masters $name [expr {$load > $strong_load ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkinv_8"}]
  dict set loads $name $load
}

proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "clknet_$name"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

set cells [dict create]
set taps [dict create]
set top_cells {}
foreach node $nodes {
  lassign $node name parent x y
  if {$parent eq ""} {
    continue
  }
  lassign [dict get $positions $parent] parent_x parent_y
  set cell [new_cell "clk_top_$name" [dict get $masters $name] $parent_x $parent_y]
  dict set cells $name $cell
  lappend top_cells [lindex $cell 0]
  if {[dict exists $cells $parent]} {
    [[lindex $cell 0] findITerm A] connect [lindex [dict get $cells $parent] 1]
  } else {
    [[lindex $cell 0] findITerm A] connect $clock_net
  }
  utl::info FLW 947 [format "clk_top_%s %s at %.1f %.1f um, %.0f um to its load, %.3f pF" $name \
    [dict get $masters $name] [microns $parent_x] [microns $parent_y] [microns [distance $parent $name]] [dict get $loads $name]]
  if {[dict exists $tap_names $name]} {
    set region [dict get $tap_names $name]
    set tap [new_cell "clk_tap_$region" sky130_fd_sc_hd__clkinv_16 $x $y]
    [[lindex $tap 0] findITerm A] connect [lindex $cell 1]
    [lindex $tap 1] rename "clk_region_$region"
    dict set taps $region $tap
    lappend top_cells [lindex $tap 0]
  }
}

# sinks onto the taps
proc tap_net {region} {
  return [lindex [dict get $::taps $region] 1]
}

set region_sinks [dict create]
foreach iterm $registers {
  set region [region_of {*}[location $iterm]]
  $iterm disconnect
  $iterm connect [tap_net $region]
  dict incr region_sinks $region
}
dict for {region copies_here} $region_gates {
  foreach copy $copies_here {
    set iterm [$copy findITerm CLK]
    $iterm disconnect
    $iterm connect [tap_net $region]
    dict incr region_sinks $region [expr {[dict get $gate_registers [$copy getName]] + 1}]
  }
}

# macro clock pins
# A port whose chip select is tied carries no read, so its clock pin takes a
# buffer of its own from the nearest region and is left out of the balancing.
proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

set feeds 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set port [string range [[$iterm getMTerm] getName] end end]
  lassign [location $iterm] x y
  set region [region_of $x $y]
  $iterm disconnect
  if {[tied [[$inst findITerm csb$port] getNet]]} {
    lassign [lindex [lsearch -inline -index 0 $regions $region] 2] x1 y1 x2 y2
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)] "clk_feed_$feeds"]
    $buffer setLocation [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_feed_$feeds"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect [tap_net $region]
    utl::info FLW 948 "[$inst getName] clk$port: port tied, fed from $region by clk_feed_$feeds"
    incr feeds
  } else {
    $iterm connect [tap_net $region]
    utl::info FLW 948 "[$inst getName] clk$port: on region $region"
  }
  dict incr region_sinks $region
}
global_connect

# legal places, then fixed
detailed_placement
foreach inst $top_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $top_cells {$inst getName}]

# region table for the clock report
set table [open $::env(RESULTS_DIR)/clock_regions.txt w]
puts $table "# region zone x1 y1 x2 y2 sinks tap_x tap_y (um)"
foreach region $regions {
  lassign $region name zone box node
  lassign [dict get $taps $name] inst
  lassign [$inst getLocation] tap_x tap_y
  set sinks [expr {[dict exists $region_sinks $name] ? [dict get $region_sinks $name] : 0}]
  if {$sinks == 0} {
    utl::error FLW 949 "region $name has no sinks"
  }
  puts $table [format "region %s %s %.2f %.2f %.2f %.2f %d %.2f %.2f" $name $zone \
    {*}[lmap value $box {microns $value}] $sinks [microns $tap_x] [microns $tap_y]]
  utl::info FLW 950 [format "region %s: %d sinks" $name $sinks]
}
close $table

# the top tree alone, before the leaf trees
# The clock's rising edge reaches a tap input through an odd count of
# inverters, so its arrival there is that of a falling edge.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
dict for {region tap} $taps {
  set pin [get_pins "[[lindex $tap 0] getName]/A"]
  lappend arrivals [list [get_property $pin arrival_max_fall] $region]
}
set arrivals [lsort -real -index 0 $arrivals]
utl::info FLW 952 [format "top tree alone: pin to tap inputs %.3f to %.3f ns (%s to %s)" \
  [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals 0 1] [lindex $arrivals end 1]]

# leaf trees
# With a list of nets the builder leaves the branches behind gates out of its
# balancing, so the nets behind the host_clk gates get their trees first and
# the tap nets next, where each gate counts with what lies behind it.
set gated_nets {}
foreach port $::env(CLOCK_PORTS) {
  if {$port eq "clk"} {
    continue
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
utl::info FLW 951 "trees behind [llength $gated_nets] clock gates"

set leaf_nets {}
dict for {region tap} $taps {
  lappend leaf_nets [[lindex $tap 1] getName]
}
foreach port $::env(CLOCK_PORTS) {
  if {$port ne "clk"} {
    lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
