set project [file normalize [file join [file dirname [info script]] ..]]
set final $project/build/flow/final
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$final/cpa_slice.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$final/cpa_slice_slow.spef"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit $project/build/kit

# The insertion delay is the specification's limit. Port registers are held to
# the stricter reading of sign-off's bound, 2% of the period or 300 ps.
set insertion_limit 3.5
set skew_share 0.02
set skew_floor 0.3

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

# slow corner only, with extracted wires
foreach path [list $database $spef] {
  if {![file exists $path]} {
    verdict 0 inputs "$path does not exist"
    finish
  }
}
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit/${macro}_TT_1p8V_25C.lib
}
read_db $database

# a deliberately broken copy for the check's own test
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_spef $spef

# latency of a register clock pin, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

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

report_clock_skew
finish
