# a tree 1.5 ns too late and one converter register 1 ns behind the rest
foreach stage {1 2 3} {
  insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
    -buffer_name bad_root_$stage -net_name bad_root_$stage
}
set register [get_fanin -to [get_ports cnv_dac_valid] -startpoints_only -only_cells]
foreach pin [get_pins -of_objects $register] {
  if {[get_property $pin name] eq "CLK"} {
    set clock_pin $pin
  }
}
foreach stage {1 2} {
  insert_buffer -load_pins $clock_pin -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
    -buffer_name bad_leaf_$stage -net_name bad_leaf_$stage
}
