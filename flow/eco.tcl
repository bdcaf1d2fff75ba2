set results $::env(RESULTS_DIR)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# cones to copy
set ::cone_master [dict create]
set ::cone_output [dict create]
set ::cone_inputs [dict create]
set ::driver_of [dict create]
set registers {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      dict set ::cone_master [lindex $fields 1] [lindex $fields 2]
      dict set ::cone_inputs [lindex $fields 1] {}
    }
    connect {
      lassign $fields - name pin net
      if {[string match @* $net] || [dict exists $::driver_of $net]} {
        dict lappend ::cone_inputs $name [list $pin [lrange $fields 3 end]]
      } else {
        dict set ::driver_of $net $name
        dict set ::cone_output $name [list $pin $net]
      }
    }
    register { lappend registers [lrange $fields 1 end] }
    default { utl::error FLW 1100 "unparsed line in $::env(ECO_CONES): $line" }
  }
}
close $file
if {[llength $registers] == 0} {
  utl::error FLW 1101 "$::env(ECO_CONES) names no register"
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

remove_fillers
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

# A net of the layout stands for every net behind it through buffers, which
# placement, repair and hold fixing added. Each cone cell is first looked for
# among the layout's cells: a cell of the same function on the same signals
# gives its output net, so that the reset bypass and the gates that the old
# cones share with the rest are not built twice.
proc family {master} {
  regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $master ""] ""
}
proc repeater {inst} {
  expr {[family [[$inst getMaster] getName]] in {buf clkbuf dlygate4sd1 dlygate4sd2 dlygate4sd3 clkdlybuf4s15
    clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50 dlymetal6s2s dlymetal6s4s dlymetal6s6s}}
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc root {net} {
  while {[set iterm [driver $net]] ne "" && [repeater [$iterm getInst]]} {
    set input ""
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set input [$other getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  return $net
}
proc tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc existing {inputs master} {
  set roots {}
  foreach input $inputs {
    lappend roots [lindex $input 0] [root [lindex $input 1]]
  }
  foreach net [tree [lindex $roots 1]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[family [[$inst getMaster] getName]] ne [family $master] || [dict exists $::added [$inst getName]]} {
        continue
      }
      set same 1
      foreach {pin signal} $roots {
        set other [$inst findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [root [$other getNet]] ne $signal} {
          set same 0
          break
        }
      }
      if {!$same} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          return [$other getNet]
        }
      }
    }
  }
  return ""
}
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "@port"} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 1103 "no port $name"
    }
    return [$port getNet]
  }
  if {$kind eq "@pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 1104 "no net on $name/$pin"
    }
    return [[$inst findITerm $pin] getNet]
  }
  if {![dict exists $::driver_of $kind]} {
    utl::error FLW 1102 "no cell drives $kind in $::env(ECO_CONES)"
  }
  return [build [dict get $::driver_of $kind]]
}
proc build {name} {
  if {[dict exists $::built $name]} {
    return [dict get $::built $name]
  }
  set block [ord::get_db_block]
  set master_name [dict get $::cone_master $name]
  set inputs {}
  foreach input [dict get $::cone_inputs $name] {
    lassign $input pin reference
    lappend inputs [list $pin [resolve $reference]]
  }
  set net [existing $inputs $master_name]
  if {$net ne ""} {
    incr ::reused
    dict set ::built $name $net
    return $net
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1105 "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set ::added $name $inst
  lassign [dict get $::cone_output $name] pin net_name
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $pin] connect $net
  foreach input $inputs {
    lassign $input pin input_net
    [$inst findITerm $pin] connect $input_net
  }
  dict set ::built $name $net
  return $net
}
set ::built [dict create]
set ::added [dict create]
set ::reused 0

# each changed register keeps its flop, scan pins and place, and takes the new cone at its data pin
set dead {}
foreach register $registers {
  lassign $register name pin new_net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 1106 "no register $name with pin $pin"
  }
  set net [resolve [list $new_net]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 1107 "$name/$pin from [$old getName] to [$net getName] ([[$inst getMaster] getName])"
  lappend dead $old
}
utl::info FLW 1108 "[dict size $::cone_master] cone cells: [dict size $::added] built, $::reused found in the layout"

# unloaded gates
# Antenna diodes load nothing, so they go with their net. Registers, macros and
# dont_touch cells stay even where nothing reads them.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 0
    }
  }
  return 1
}
set ::touched [dict create]
set removed {}
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[loads $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[string match *diode* [[$inst getMaster] getName]]} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  set kept 0
  foreach inst $drivers {
    if {![removable $inst]} {
      utl::warn FLW 1109 "[$inst getName] ([[$inst getMaster] getName]) drives nothing now, and stays"
      set kept 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $dead [$iterm getNet]] < 0} {
        lappend dead [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {!$kept && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    dict set touched [$net getName] 1
  }
}
foreach cell [lsort $removed] {
  utl::info FLW 1110 "removed $cell"
}

# New cells start at the mean of their drivers and loads. Ports and the loads
# of existing nets are left out, since they spread over the die.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc anchors {inst pass} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set new [expr {![dict exists $::places [$neighbour getName]]}]
      if {$new && $pass == 0} {
        continue
      }
      if {$new || [$other isOutputSignal] || [$iterm isOutputSignal]} {
        lappend points [centre $neighbour]
      }
    }
  }
  return $points
}
proc place_new {insts} {
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $insts {
      set points [anchors $inst $pass]
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      $inst setLocation [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      utl::error FLW 1111 "[$inst getName] connects to no placed cell"
    }
  }
}
proc new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::places [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}
# cells of the base are held while the new ones are legalized
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Each input of a new cell is taken from the net of its signal's buffer tree
# that has a pin nearest to the cell, rather than from the tree's root (a port
# at the die's edge, say).
proc distance {inst net} {
  lassign [centre $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [centre [$iterm getInst]] other_x other_y
    set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set length [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}
proc retap {insts} {
  set moved 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $::base_nets [$net getName]]} {
        continue
      }
      set best $net
      set best_length [distance $inst $net]
      foreach other [tree [root $net]] {
        set length [distance $inst $other]
        if {$length ne "" && $length < $best_length} {
          set best $other
          set best_length $length
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set ::touched [$net getName] 1
        incr moved
      }
    }
  }
  utl::info FLW 1115 "$moved inputs of new cells taken from a nearer net of their signal"
}
place_new [new_insts]
retap [new_insts]
place_new [new_insts]
legalize

# Slew, capacitance and hold are repaired on the new nets alone: every other
# net and cell is dont_touch meanwhile, because the routed base meets sign-off
# and the placement estimate would move it for nothing.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set repairs [new_insts]
place_new $repairs
legalize

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $places $name]}]
  if {!$new && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
  if {$new || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1112 "[llength $repairs] cells added, [llength $removed] removed, $moved moved, [dict size $touched] nets routed again"

# routing of the changed nets
global_route -end_incremental
source $::env(FLOW_SCRIPTS)/clock_layers.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0} {
  incr round
  if {$round > $::env(ECO_ANTENNA_ROUNDS)} {
    utl::error FLW 1113 "antenna violations remain after $::env(ECO_ANTENNA_ROUNDS) repairs"
  }
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 1114 "the ECO left unrouted nets"
}
write_db $results/5_route.odb
utl::info FLW 1119 "ECO done"
