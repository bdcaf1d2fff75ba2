# Trunk nets whose wire still leaves the clock layers, other than within
# 0.5 um of a connected cell, are routed again on their own, twice at most.
source $::env(FLOW_SCRIPTS)/clock_layers.tcl

proc off_layer_wire {net layers} {
  set block [ord::get_db_block]
  set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} {
      continue
    }
    set inside 0
    foreach box $boxes {
      if {[$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin &&
          [$shape yMin] >= [$box yMin] - $margin && [$shape yMax] <= [$box yMax] + $margin} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 1
    }
  }
  return 0
}

set clock_layers [list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
for {set round 1} {$round <= 3} {incr round} {
  set strayed {}
  foreach net $trunks {
    if {[off_layer_wire $net $clock_layers]} {
      lappend strayed $net
    }
  }
  utl::info FLW 993 "check $round: [llength $strayed] clock trunk nets leave [join $clock_layers /]"
  if {[llength $strayed] == 0 || $round == 3} {
    break
  }
  foreach net $strayed {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
