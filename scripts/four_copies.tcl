set project [file normalize [file join [file dirname [info script]] ..]]
set tech_lef $::env(TRIAL_TECH_LEF)
set block_lef $::env(TRIAL_BLOCK_LEF)
set pin_order [expr {[info exists ::env(TRIAL_PIN_ORDER)] ? $::env(TRIAL_PIN_ORDER) : "$project/flow/pin_order.txt"}]
set block_def [expr {[info exists ::env(TRIAL_BLOCK_DEF)] ? $::env(TRIAL_BLOCK_DEF) : "$project/build/flow/final/cpa_slice.def"}]
set sram_lefs [expr {[info exists ::env(TRIAL_SRAM_LEFS)] ? $::env(TRIAL_SRAM_LEFS) : [glob -nocomplain "$project/build/kit/sky130_sram_*.lef"]}]
set macro_name [expr {[info exists ::env(TRIAL_MACRO)] ? $::env(TRIAL_MACRO) : "cpa_slice"}]
set channel [expr {[info exists ::env(TRIAL_CHANNEL)] ? $::env(TRIAL_CHANNEL) : 60.0}]

# chip pattern and feed, from the specification
set reserved_origin 0.46
set reserved_pitch 3.68
set reserved_stop 1.0
set feed_pitch 200.0
set feed_origin [expr {[info exists ::env(TRIAL_FEED_ORIGIN)] ? $::env(TRIAL_FEED_ORIGIN) : 0.0}]
set site_name unithd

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
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# views
foreach path [list $tech_lef $block_lef $pin_order] {
  if {![file readable $path]} {
    verdict 0 "inputs views" "cannot read $path"
    finish
  }
}
foreach path [list $tech_lef $block_lef] {
  if {[catch {read_lef $path} message]} {
    verdict 0 "inputs views" "cannot read $path: $message"
    finish
  }
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $macro_name]
if {$master eq "NULL"} {
  verdict 0 "inputs views" "no macro $macro_name in $block_lef"
  finish
}
set site ""
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  verdict 0 "inputs views" "no site $site_name in $tech_lef"
  finish
}
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
set grid [$tech getManufacturingGrid]
set row_height [$site getHeight]
set width [$master getWidth]
set height [$master getHeight]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set track_clearance [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set feed_width [$met5 getWidth]

# pin sides
set side_of [dict create]
set stream [open $pin_order]
set side ""
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {$line in {north east south west}} {
    set side $line
  } elseif {$side ne ""} {
    dict set side_of $line $side
  }
}
close $stream

# abstract shapes in the macro's own coordinates
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set signal_pins {}
set supply_shapes {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend pin_shapes {*}$shapes
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      lappend supply_shapes [list [$mterm getName] {*}$shape]
    }
  } else {
    lappend signal_pins [list [$mterm getName] $shapes]
  }
}

# test floorplan, two copies side by side and two above them
proc snap {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}
set x_step [dbu $reserved_pitch]
set gap [dbu $channel]
set left [snap $gap $x_step]
set right [snap [expr {$left + $width + $gap}] $x_step]
set bottom [snap $gap $row_height]
set top [snap [expr {$bottom + $height + $gap}] $row_height]
set die_right [snap [expr {$right + $width + $gap}] $x_step]
set die_top [snap [expr {$top + $height + $gap}] $row_height]

set chip [odb::dbChip_create $db $tech trial]
set block [odb::dbBlock_create $chip trial]
set die [odb::Rect]
$die init 0 0 $die_right $die_top
$block setDieArea $die
set copies {
  slice0 R0   left  bottom
  slice1 MY   right bottom
  slice2 MX   left  top
  slice3 R180 right top
}
foreach {name orient x y} $copies {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [set $x] [set $y]
  $inst setPlacementStatus FIRM
}
puts "test die [um $die_right] x [um $die_top] um, copies of [um $width] x [um $height] um"

# a deliberately broken floorplan for the check's own test
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
  source $::env(TRIAL_CASE)
}
if {[info exists ::env(TRIAL_DEF)] && $::env(TRIAL_DEF) ne ""} {
  write_def $::env(TRIAL_DEF)
}

# a macro shape as placed, from the copy's outline and orientation
proc placed {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {$::width - $x2}] [expr {$::width - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$::height - $y2}] [expr {$::height - $y1}]] y1 y2
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc on_step {value origin step} {
  return [expr {($value - $origin) % $step == 0}]
}
proc examples {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

set instances [lmap {name orient x y} $copies {$block findInst $name}]

# copies inside the die
foreach inst $instances {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $die_right && [$box yMax] <= $die_top}]
  verdict $inside "die [$inst getName]" "outline [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]] um"
}

# Placement grid. An x origin on the 3.68 um pitch puts every reserved track of
# the copy on the chip's pattern, mirrored or not, because the width is 3.68n + 0.92 um.
set reserved_local {}
for {set x [dbu $reserved_origin]} {$x <= $width} {incr x $x_step} {
  lappend reserved_local $x
}
foreach inst $instances {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$inst getOrient]
  set faults {}
  if {$orient ni {R0 MY MX R180}} {
    lappend faults "orientation $orient is a rotation"
  }
  if {![on_step $x 0 $grid] || ![on_step $y 0 $grid]} {
    lappend faults "origin off the [um $grid] um manufacturing grid"
  }
  if {![on_step $x 0 $x_step]} {
    lappend faults "x [um $x] um is [um [expr {$x % $x_step}]] um past the [um $x_step] um pitch"
  }
  if {![on_step $y 0 $row_height]} {
    lappend faults "y [um $y] um is [um [expr {$y % $row_height}]] um past the [um $row_height] um row"
  }
  set on_pattern 0
  foreach track $reserved_local {
    set chip_x [lindex [placed $inst $track 0 $track 0] 0]
    incr on_pattern [on_step $chip_x [dbu $reserved_origin] $x_step]
  }
  if {$on_pattern != [llength $reserved_local]} {
    lappend faults "[expr {[llength $reserved_local] - $on_pattern}] of [llength $reserved_local] reserved tracks off the chip's pattern"
  }
  set detail "$orient at [um $x] [um $y] um, $on_pattern of [llength $reserved_local] reserved tracks on the chip's pattern"
  if {[llength $faults] > 0} {
    set detail "$orient at [um $x] [um $y] um: [join $faults {, }]"
  }
  verdict [expr {[llength $faults] == 0}] "grid [$inst getName]" $detail
}

# copies apart
proc outline {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set touching {}
foreach a $instances {
  foreach b [lrange $instances [expr {[lsearch $instances $a] + 1}] end] {
    if {[overlaps [outline $a] [outline $b]]} {
      lappend touching "[$a getName] and [$b getName]"
    }
  }
}
verdict [expr {[llength $touching] == 0}] "overlap copies" \
  [expr {[llength $touching] == 0 ? "no two of [llength $instances] copies overlap" : "[examples $touching] overlap"}]

# sram footprints in block coordinates
set turned_edge {
  N  {north north east east south south west west}
  S  {north south east west south north west east}
  FN {north north east west south south west east}
  FS {north south east east south north west west}
  W  {north west east north south east west south}
  E  {north east east south south west west north}
  FW {north east east north south west west south}
  FE {north west east south south east west north}
}
proc pin_edges {sram} {
  set edges {}
  foreach mterm [$sram getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "met4"} {
          continue
        }
        if {[$box yMin] <= 0} { lappend edges south }
        if {[$box yMax] >= [$sram getHeight]} { lappend edges north }
        if {[$box xMin] <= 0} { lappend edges west }
        if {[$box xMax] >= [$sram getWidth]} { lappend edges east }
      }
    }
  }
  return [lsort -unique $edges]
}
proc read_footprints {path} {
  if {![file readable $path]} {
    error "cannot read the block's DEF $path"
  }
  set stream [open $path]
  set units ""
  set outline ""
  set inside 0
  set statement ""
  set srams {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
        set outline [list $x1 $y1 $x2 $y2]
      }
      set inside [regexp {^\s*COMPONENTS\s} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 2
      break
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(sky130_sram_\S+)} $statement -> name master_name]} {
      if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orient]} {
        close $stream
        error "SRAM $name has no placement in $path"
      }
      lappend srams [list $name $master_name $x $y $orient]
    }
    set statement ""
  }
  close $stream
  if {$units eq "" || $outline eq "" || $inside != 2} {
    error "$path has no UNITS, DIEAREA or COMPONENTS section"
  }
  set scale [expr {double($::dbu) / $units}]
  set outline [lmap value $outline {expr {round($value * $scale)}}]
  if {$outline ne [list 0 0 $::width $::height]} {
    error "outline of $path, [join [lmap value $outline {um $value}]] um, differs from the abstract's [um $::width] x [um $::height] um"
  }
  set footprints {}
  foreach sram $srams {
    lassign $sram name master_name x y orient
    set sram_master [$::db findMaster $master_name]
    if {$sram_master eq "NULL"} {
      error "no view of $master_name among [join $::sram_lefs {, }]"
    }
    if {![dict exists $::turned_edge $orient]} {
      error "SRAM $name has orientation $orient"
    }
    set x1 [expr {round($x * $scale)}]
    set y1 [expr {round($y * $scale)}]
    if {$orient in {N S FN FS}} {
      set x2 [expr {$x1 + [$sram_master getWidth]}]
      set y2 [expr {$y1 + [$sram_master getHeight]}]
    } else {
      set x2 [expr {$x1 + [$sram_master getHeight]}]
      set y2 [expr {$y1 + [$sram_master getWidth]}]
    }
    set stop [dbu $::reserved_stop]
    foreach edge [pin_edges $sram_master] {
      switch [dict get $::turned_edge $orient $edge] {
        north { incr y2 $stop }
        south { incr y1 -$stop }
        east { incr x2 $stop }
        west { incr x1 -$stop }
      }
    }
    lappend footprints [list $name $x1 $y1 $x2 $y2]
  }
  return $footprints
}
set footprint_fault ""
if {[catch {
  if {[llength $sram_lefs] == 0} {
    error "no SRAM views given"
  }
  foreach path $sram_lefs {
    if {![file readable $path]} {
      error "cannot read $path"
    }
    read_lef $path
  }
  set footprints [read_footprints $block_def]
} message]} {
  set footprint_fault $message
}

# a reserved track may be blocked only over an sram and the stop beyond its
# met4 pin edges, since the chip's routes cannot pass over a macro
set met4_shapes {}
foreach {kind shapes} [list obstruction $obstructions pin $pin_shapes] {
  foreach shape [lsearch -all -inline -index 0 $shapes met4] {
    lappend met4_shapes [list $kind {*}[lrange $shape 1 4]]
  }
}
proc uncovered {low high spans} {
  set parts [list [list $low $high]]
  foreach span $spans {
    lassign $span cut_low cut_high
    set left {}
    foreach part $parts {
      lassign $part a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend left $part
        continue
      }
      if {$a < $cut_low} {
        lappend left [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend left [list $cut_high $b]
      }
    }
    set parts $left
  }
  return $parts
}
foreach inst $instances {
  if {$footprint_fault ne ""} {
    verdict 0 "tracks [$inst getName]" "no SRAM footprints: $footprint_fault"
    continue
  }
  set box [$inst getBBox]
  set tracks [lsort -integer [lmap track $reserved_local {lindex [placed $inst $track 0 $track 0] 0}]]
  set first [lindex $tracks 0]
  set blocked [dict create]
  foreach shape $met4_shapes {
    lassign [placed $inst {*}[lrange $shape 1 4]] x1 y1 x2 y2
    set low [expr {max(0, ($x1 - $track_clearance - $first) / $x_step)}]
    set high [expr {min([llength $tracks] - 1, ($x2 + $track_clearance - $first) / $x_step + 1)}]
    for {set index $low} {$index <= $high} {incr index} {
      set x [lindex $tracks $index]
      if {$x - $track_clearance < $x2 && $x + $track_clearance > $x1} {
        dict lappend blocked $x [list [lindex $shape 0] $y1 $y2]
      }
    }
  }
  set sites [lmap footprint $footprints {placed $inst {*}[lrange $footprint 1 4]}]
  set over_macros 0
  set outside {}
  foreach x [lsort -integer [dict keys $blocked]] {
    set spans {}
    foreach site $sites {
      lassign $site x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2} {
        lappend spans [list $y1 $y2]
      }
    }
    set faults {}
    foreach block [dict get $blocked $x] {
      lassign $block kind y1 y2
      foreach part [uncovered $y1 $y2 $spans] {
        lappend faults "$kind x [um $x] y [um [lindex $part 0]] to [um [lindex $part 1]]"
      }
    }
    if {[llength $faults] == 0} {
      incr over_macros
    } else {
      lappend outside [lindex $faults 0]
    }
  }
  set count [llength $tracks]
  set detail "[expr {$count - [dict size $blocked]}] of $count reserved tracks free from [um [$box yMin]] to [um [$box yMax]] um,\
    $over_macros interrupted only within [llength $sites] SRAM footprints and [um [dbu $reserved_stop]] um of their met4 pin edges"
  if {[llength $outside] > 0} {
    append detail ", [llength $outside] blocked outside them ([examples $outside])"
  }
  verdict [expr {[llength $outside] == 0}] "tracks [$inst getName]" $detail
}

# Signal pins. A pin is reached from outside across the edge of its side, on
# a layer that runs into that edge, and only if no obstruction of its layer covers it.
set mirrored_side {
  R0   {north north south south east east west west}
  MY   {north north south south east west west east}
  MX   {north south south north east east west west}
  R180 {north south south north east west west east}
}
set listed [dict keys $side_of]
set lef_names [lmap pin $signal_pins {lindex $pin 0}]
set unlisted {}
foreach name $lef_names {
  if {$name ni $listed} {
    lappend unlisted $name
  }
}
set absent {}
foreach name $listed {
  if {$name ni $lef_names} {
    lappend absent $name
  }
}
foreach inst $instances {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set sides [expr {[dict exists $mirrored_side $orient] ? [dict get $mirrored_side $orient] : {}}]
  set off_edge {}
  set wrong_layer {}
  set covered {}
  set mismatch {}
  foreach pin $signal_pins {
    lassign $pin name shapes
    if {![dict exists $side_of $name] || ![dict exists $sides [dict get $side_of $name]]} {
      continue
    }
    set side [dict get $sides [dict get $side_of $name]]
    set reached 0
    set layer_ok 0
    set open 0
    set placed_union {}
    foreach shape $shapes {
      lassign $shape layer
      set where [placed $inst {*}[lrange $shape 1 4]]
      lassign $where x1 y1 x2 y2
      set placed_union [expr {$placed_union eq "" ? $where : \
        [list [expr {min($x1, [lindex $placed_union 0])}] [expr {min($y1, [lindex $placed_union 1])}] \
          [expr {max($x2, [lindex $placed_union 2])}] [expr {max($y2, [lindex $placed_union 3])}]]}]
      set touches [switch $side {
        north { expr {$y2 == [$box yMax]} }
        south { expr {$y1 == [$box yMin]} }
        east { expr {$x2 == [$box xMax]} }
        west { expr {$x1 == [$box xMin]} }
      }]
      if {!$touches} {
        continue
      }
      set reached 1
      set direction [[$tech findLayer $layer] getDirection]
      if {($side in {north south} && $direction eq "VERTICAL") || ($side in {east west} && $direction eq "HORIZONTAL")} {
        set layer_ok 1
      }
      set free 1
      foreach obstruction [lsearch -all -inline -index 0 $obstructions $layer] {
        if {[overlaps $where [placed $inst {*}[lrange $obstruction 1 4]]]} {
          set free 0
          break
        }
      }
      set open [expr {$open || $free}]
    }
    set iterm_box [[$inst findITerm $name] getBBox]
    if {$placed_union ne [list [$iterm_box xMin] [$iterm_box yMin] [$iterm_box xMax] [$iterm_box yMax]]} {
      lappend mismatch $name
    }
    if {!$reached} {
      lappend off_edge "$name ($side)"
    } elseif {!$layer_ok} {
      lappend wrong_layer $name
    } elseif {!$open} {
      lappend covered $name
    }
  }
  set faults {}
  if {[llength $sides] == 0} {
    lappend faults "no pin sides for orientation $orient"
  }
  foreach {items text} [list $unlisted "not in the pin order" $absent "in the pin order but not in the abstract" \
      $mismatch "placed apart from the database's own transform" $off_edge "clear of their edge" \
      $wrong_layer "on a layer that runs along their edge" $covered "under an obstruction of their own layer"] {
    if {[llength $items] > 0} {
      lappend faults "[llength $items] [expr {[llength $items] == 1 ? "pin" : "pins"}] $text: [examples $items]"
    }
  }
  verdict [expr {[llength $faults] == 0}] "pins [$inst getName]" \
    [expr {[llength $faults] == 0 ? "[llength $signal_pins] signal pins reached across their edges" : [join $faults {; }]}]
}

# no obstruction where the chip's met5 and its vias land
set upper {}
foreach obstruction $obstructions {
  set level [[$tech findLayer [lindex $obstruction 0]] getRoutingLevel]
  if {[lindex $obstruction 0] eq "via4" || $level >= [$met5 getRoutingLevel]} {
    lappend upper [lindex $obstruction 0]
  }
}
set upper [lsort -unique $upper]
verdict [expr {[llength $upper] == 0}] "met5 abstract" \
  [expr {[llength $upper] == 0 ? "no obstruction on via4 or met5" : "obstructions on [join $upper {, }]"}]

# a strap shape one met5 pitch plus the met5 width tall takes a whole met5
# strap wherever the chip's met5 starts, and the rails join the shorter stubs
# beside the srams to the straps
set supply_met4 [lsearch -all -inline -index 1 $supply_shapes met4]
set nets [lsort -unique [lmap shape $supply_shapes {lindex $shape 0}]]
set fed_height [expr {[dbu $feed_pitch] + $feed_width}]
proc tall {shape} {
  return [expr {[lindex $shape 5] - [lindex $shape 3] >= $::fed_height}]
}
set summary {}
set unfed {}
foreach net $nets {
  set shapes [lsearch -all -inline -index 0 $supply_met4 $net]
  set tall_heights {}
  set short_heights {}
  foreach shape $shapes {
    lappend [expr {[tall $shape] ? "tall_heights" : "short_heights"}] [expr {[lindex $shape 5] - [lindex $shape 3]}]
  }
  if {[llength $tall_heights] == 0} {
    lappend unfed $net
  }
  set text "$net [llength $tall_heights] of [llength $shapes] fed"
  if {[llength $tall_heights] > 0} {
    append text " (shortest [um [tcl::mathfunc::min {*}$tall_heights]] um)"
  }
  if {[llength $short_heights] > 0} {
    append text ", [llength $short_heights] joined through the rails ([um [tcl::mathfunc::min {*}$short_heights]] to [um [tcl::mathfunc::max {*}$short_heights]] um)"
  }
  lappend summary $text
}
if {[llength $supply_met4] == 0 || [llength $supply_met4] != [llength $supply_shapes]} {
  verdict 0 "straps abstract" "[llength $supply_met4] of [llength $supply_shapes] supply shapes of [join $nets {, }] on met4"
} else {
  verdict [expr {[llength $unfed] == 0}] "straps abstract" \
    "met4 strap shapes of [um $fed_height] um or more take met5 at any origin: [join $summary {, }]"
}

# met5 feed at the drop analysis's pitch, across the whole test die
set feeds {}
for {set y [dbu $feed_origin]} {$y <= $die_top} {incr y [dbu $feed_pitch]} {
  lappend feeds $y
}
foreach inst $instances {
  set missed {}
  set landings 0
  set stubs 0
  set stub_landings 0
  set fed_nets {}
  foreach shape $supply_met4 {
    lassign [placed $inst {*}[lrange $shape 2 5]] x1 y1 x2 y2
    set hit 0
    foreach y $feeds {
      if {$y - $feed_width / 2 >= $y1 && $y + $feed_width / 2 <= $y2} {
        incr hit
      }
    }
    if {[tall $shape]} {
      incr landings $hit
      if {$hit == 0} {
        lappend missed "[lindex $shape 0] at x [um $x1] y [um $y1] to [um $y2]"
      } else {
        lappend fed_nets [lindex $shape 0]
      }
    } else {
      incr stubs
      incr stub_landings $hit
    }
  }
  set fed_nets [lsort -unique $fed_nets]
  set detail "[um $feed_width] um met5 every [um [dbu $feed_pitch]] um from y [um [dbu $feed_origin]]:\
    $landings landings on [expr {[llength $supply_met4] - $stubs}] tall strap shapes of [join $fed_nets {, }],\
    [llength $missed] missed[expr {[llength $missed] > 0 ? " ([examples $missed])" : ""}],\
    $stubs shorter shapes joined through the rails ($stub_landings landings)"
  verdict [expr {[llength $missed] == 0 && [llength $fed_nets] > 0 && [llength $fed_nets] == [llength $nets]}] \
    "feed [$inst getName]" $detail
}

finish
