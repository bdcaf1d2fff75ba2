set views $::env(COMPARE_VIEWS)
set corner $::env(COMPARE_CORNER)
set libraries $::env(COMPARE_LIBS)
set port_table [expr {[info exists ::env(COMPARE_PORTS)] ? $::env(COMPARE_PORTS) : ""}]
set design cpa_slice

set groups {
  cnv     cnv_*
  tu      tu_*
  host_rx host_rx_*
  host_tx host_tx_*
}

set problems 0
proc problem {text} {
  incr ::problems
  puts "FAIL $text"
}
proc finish {} {
  exit [expr {$::problems > 0}]
}

set model_file $views/${design}_$corner.lib
set inputs [list $views/$design.odb $views/views.sdc $views/${design}_$corner.spef $model_file {*}$libraries]
foreach path $inputs {
  if {![file readable $path]} {
    problem "input $path does not exist"
  }
}
if {$problems > 0} {
  finish
}

# liberty model
set stream [open $model_file]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text "" text

set templates [dict create]
set arcs [dict create]
set stack {}
set statement ""
set unparsed 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string index $line end] eq "\\"} {
    append statement [string range $line 0 end-1]
    continue
  }
  append statement $line
  if {![regexp {[;{}]$} $statement]} {
    continue
  }
  set line $statement
  set statement ""

  if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> kind argument]} {
    set name [string trim $argument {" }]
    lappend stack [list $kind $name]
    switch $kind {
      lu_table_template {
        set template $name
        dict set templates $template {}
      }
      pin {
        set pin $name
      }
      timing {
        set arc [dict create related "" type "" conditional 0 tables {}]
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall {
        set table [list $kind $name]
      }
    }
    continue
  }
  if {$line eq "\}"} {
    if {[llength $stack] == 0} {
      incr unparsed
      continue
    }
    lassign [lindex $stack end] kind name
    set stack [lrange $stack 0 end-1]
    if {$kind eq "timing"} {
      dict lappend arcs $pin $arc
    }
    continue
  }
  if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> attribute value]} {
    set value [string trim $value {"}]
    set scope [lindex $stack end 0]
    if {$scope eq "lu_table_template" && [string match variable_* $attribute]} {
      dict set templates $template $attribute $value
    } elseif {$scope eq "timing"} {
      switch $attribute {
        related_pin { dict set arc related $value }
        timing_type { dict set arc type $value }
        sdf_cond { dict set arc conditional 1 }
      }
    }
    continue
  }
  if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute argument]} {
    set scope [lindex $stack end 0]
    set rows [lmap row [regexp -all -inline {"[^"]*"} $argument] {split [string trim $row {"}] ,}]
    if {$scope eq "lu_table_template" && [string match index_* $attribute]} {
      dict set templates $template $attribute [lindex $rows 0]
    } elseif {$attribute eq "values" && [info exists table] && $scope eq [lindex $table 0]} {
      dict set arc tables [lindex $table 0] [list [lindex $table 1] $rows]
    }
    continue
  }
  incr unparsed
}
if {$unparsed > 0 || [llength $stack] > 0 || $statement ne ""} {
  problem "model $model_file: $unparsed lines not understood, [llength $stack] groups left open"
  finish
}

# linear interpolation, and beyond the ends along the outer pair
proc interpolate {index values at} {
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $at > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# a table of the model at the session's slews and load
proc lookup {table conditions} {
  lassign $table template rows
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set shape [dict get $::templates $template]
  set first [dict get $conditions [dict get $shape variable_1]]
  if {![dict exists $shape variable_2]} {
    return [interpolate [dict get $shape index_1] [lindex $rows 0] $first]
  }
  set second [dict get $conditions [dict get $shape variable_2]]
  set column {}
  foreach row $rows {
    lappend column [interpolate [dict get $shape index_2] $row $second]
  }
  return [interpolate [dict get $shape index_1] $column $first]
}

# design
foreach library $libraries {
  read_liberty $library
}
read_db $views/$design.odb
set ::clock_tree_built 1
read_sdc $views/views.sdc
read_spef $views/${design}_$corner.spef

proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}

# a worst path that runs through an SRAM rests on the typical-only view
proc through_macro {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      return 1
    }
  }
  return 0
}

# setup or hold at an input as the model states it, the data's arrival at the
# port before (setup) or after (hold) the clock edge at the block's clock pin
proc input_check {port edge check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set macro 0
  foreach end $ends {
    if {![$end is_check] || [$end check_role] ne $check} {
      continue
    }
    set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[nanoseconds [$end data_arrival_time]] - $port_arrival}]
    set clock [nanoseconds [$end target_clk_delay]]
    set margin [nanoseconds [$end margin]]
    if {$check eq "setup"} {
      set value [expr {$data + $margin - $clock}]
    } else {
      set value [expr {$clock + $margin - $data}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set macro [through_macro $end]
    }
  }
  return [list $worst $macro]
}

# clock pin to output, latest or earliest over the launching registers
proc output_delay {port edge delay} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set worst ""
  set macro 0
  foreach end $ends {
    set value [nanoseconds [$end data_arrival_time]]
    if {$worst eq "" || ($delay eq "max" && $value > $worst) || ($delay eq "min" && $value < $worst)} {
      set worst $value
      set macro [through_macro $end]
    }
  }
  return [list $worst $macro]
}

proc model_value {pin types rise_table fall_table edge pick conditions} {
  if {![dict exists $::arcs $pin]} {
    return ""
  }
  set values {}
  foreach arc [dict get $::arcs $pin] {
    if {[dict get $arc type] ni $types || [dict get $arc related] ne [dict get $conditions clock]} {
      continue
    }
    set table [expr {$edge eq "rise" ? $rise_table : $fall_table}]
    if {[dict exists $arc tables $table]} {
      lappend values [lookup [dict get $arc tables $table] $conditions]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# The model keeps early and late clock-to-output arcs in separate groups of one
# pin, so the lesser group stands for the early arc and the greater for the late.
set rows {}
set macro_paths 0
foreach {group pattern} $groups {
  set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $ports] == 0} {
    problem "group $group: no ports match $pattern"
    continue
  }
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set clocks [lsort -unique [lmap clock [get_property $port clock_domains] {get_full_name $clock}]]
    if {[llength $clocks] != 1} {
      problem "$name: [llength $clocks] clocks ([join $clocks]) where one is expected"
      continue
    }
    set clock_pin [get_full_name [lindex [get_property [get_clocks $clocks] sources] 0]]
    foreach edge {rise fall} {
      set conditions [dict create clock $clock_pin \
        related_pin_transition [get_property [get_ports $clock_pin] slew_max_rise] \
        input_net_transition [get_property [get_ports $clock_pin] slew_max_rise] \
        constrained_pin_transition [get_property $port slew_max_$edge] \
        total_output_net_capacitance [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
      if {$direction eq "input"} {
        set quantities [list setup [input_check $port $edge setup] \
          [model_value $name setup_rising rise_constraint fall_constraint $edge max $conditions] \
          hold [input_check $port $edge hold] \
          [model_value $name hold_rising rise_constraint fall_constraint $edge max $conditions]]
      } else {
        set quantities [list "output max" [output_delay $port $edge max] \
          [model_value $name rising_edge cell_rise cell_fall $edge max $conditions] \
          "output min" [output_delay $port $edge min] \
          [model_value $name rising_edge cell_rise cell_fall $edge min $conditions]]
      }
      foreach {quantity measured model} $quantities {
        lassign $measured layout macro
        if {$layout eq ""} {
          problem "$name $edge $quantity: no timed path in the layout"
          continue
        }
        if {$model eq ""} {
          problem "$name $edge $quantity: no arc in $model_file"
          continue
        }
        incr macro_paths $macro
        lappend rows [list $group $quantity $name $edge $layout $model [expr {$model - $layout}]]
      }
    }
  }
}

# The model is on the safe side where it asks more setup or hold than the
# layout, gives a later latest output or an earlier earliest one. Interpolating
# the model's load axis leaves a few picoseconds, so 10 ps of optimism is let pass.
set tolerance 0.010
proc optimistic {quantity difference} {
  if {$quantity eq "output min"} {
    return [expr {$difference > $::tolerance}]
  }
  return [expr {$difference < -$::tolerance}]
}

if {$port_table ne ""} {
  set stream [open $port_table w]
  puts $stream [format "%-8s %-10s %-22s %-4s %8s %8s %8s" group quantity port edge layout model diff]
  foreach row $rows {
    puts $stream [format "%-8s %-10s %-22s %-4s %8.3f %8.3f %8.3f" {*}$row]
  }
  close $stream
}

puts ""
puts "$design $corner: model against layout, ns (model - layout; the layout's worst over rise and fall)"
puts [format "%-8s %-10s %5s %8s %8s %8s %8s %10s" group quantity ports layout model "diff min" "diff max" optimistic]
foreach {group pattern} $groups {
  foreach quantity {setup hold "output max" "output min"} {
    set selected [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $group] $quantity]
    if {[llength $selected] == 0} {
      continue
    }
    set ports [llength [lsort -unique [lmap row $selected {lindex $row 2}]]]
    set pick [expr {$quantity eq "output min" ? "min" : "max"}]
    set layout [tcl::mathfunc::$pick {*}[lmap row $selected {lindex $row 4}]]
    set model [tcl::mathfunc::$pick {*}[lmap row $selected {lindex $row 5}]]
    set differences [lmap row $selected {lindex $row 6}]
    set wrong [llength [lsort -unique [lmap row $selected {
      if {[optimistic $quantity [lindex $row 6]]} {lindex $row 2} else continue
    }]]]
    puts [format "%-8s %-10s %5d %8.3f %8.3f %8.3f %8.3f %10d" $group $quantity $ports $layout $model \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $wrong]
  }
}

# insertion delay of each clock against the model's clock tree arcs
puts ""
puts [format "%-8s %-10s %8s %8s %8s" clock tree layout model diff]
foreach clock {clk host_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    foreach property {arrival_min_rise arrival_max_rise} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        lappend arrivals $value
      }
    }
  }
  if {[llength $arrivals] == 0} {
    problem "$clock: no register clock pin with an arrival"
    continue
  }
  set conditions [dict create clock $clock input_net_transition [get_property [get_ports $clock] slew_max_rise]]
  foreach {label type pick} {earliest min_clock_tree_path min latest max_clock_tree_path max} {
    set layout [tcl::mathfunc::$pick {*}$arrivals]
    set model ""
    foreach arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {
      if {[dict get $arc type] eq $type && [dict exists $arc tables cell_rise]} {
        set model [lookup [dict get $arc tables cell_rise] $conditions]
      }
    }
    if {$model eq ""} {
      problem "$clock: no $type arc in $model_file"
      continue
    }
    puts [format "%-8s %-10s %8.3f %8.3f %8.3f" $clock $label $layout $model [expr {$model - $layout}]]
  }
}

set optimistic_arcs [llength [lmap row $rows {
  if {[optimistic [lindex $row 1] [lindex $row 6]]} {lindex $row 2} else continue
}]]
puts ""
puts "[llength $rows] port arcs compared, $optimistic_arcs optimistic in the model, $macro_paths worst paths through an SRAM, $problems problems"
if {$optimistic_arcs > 0} {
  incr problems
}
finish
