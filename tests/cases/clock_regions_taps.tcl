# a layout's own top tree out of the way
set block [ord::get_db_block]
foreach cell [get_cells -quiet {clk_top_* clk_tap_*}] {
  [sta::sta_to_db_inst $cell] rename was_[get_full_name $cell]
}

# single-load chain from the clk port
set net [get_nets -of_objects [get_ports clk]]
set chain {}
while {1} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    break
  }
  set cell [get_cells -of_objects $loads]
  lappend chain $cell
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# its cells become the top tree, the last one the tap of region core
set index 0
foreach cell [lrange $chain 0 end-1] {
  [sta::sta_to_db_inst $cell] rename clk_top_$index
  incr index
}
[sta::sta_to_db_inst [lindex $chain end]] rename clk_tap_core
