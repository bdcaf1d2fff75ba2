# endpoints of the slow corner below a slack threshold, one line each, for scripts/path_list.py
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(PATH_DB)
source $::env(RC_SCRIPT)

if {$::env(PATH_PARASITICS) eq "placement"} {
  read_sdc $::env(PATH_SDC)
  estimate_parasitics -placement
} else {
  # a routed layout with its tree: propagated clocks, and the extracted wires read before the
  # constraints so that the port budgets take their reference from the tree as timed
  read_spef $::env(PATH_PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(PATH_SDC)
}

set threshold $::env(PATH_THRESHOLD)
set out [open $::env(PATH_OUT) w]
puts $out "slack_ns\tgroup\tendpoint\tstartpoint\tcells\tbuffers"
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
foreach path_end $ends {
  set pins [lreverse [[$path_end path] pins]]
  set endpoint [get_full_name [[$path_end vertex] pin]]

  # the data path starts at the launching register's clock pin, or at an input port
  set first 0
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] eq "input" && [regexp {/(CLK|clk0|clk1)$} [get_full_name $pin]]} {
      set first $index
      break
    }
  }
  set startpoint [get_full_name [lindex $pins $first]]
  set cells 0
  set buffers 0
  foreach pin [lrange $pins [expr {$first + 1}] end-1] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr cells
    if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    }
  }
  set clock [$path_end target_clk]
  set group [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
  if {[regexp {/(RESET_B|SET_B)$} $endpoint]} {
    set group "$group recovery"
  } elseif {[$path_end is_path_delay]} {
    set group "$group max_delay"
  }
  puts $out [format "%.3f\t%s\t%s\t%s\t%d\t%d" [expr {[$path_end slack] * 1e9}] $group $endpoint $startpoint \
    $cells $buffers]
}
close $out
puts "path list: [llength $ends] endpoints below $::env(PATH_THRESHOLD) ns in $::env(PATH_OUT)"
