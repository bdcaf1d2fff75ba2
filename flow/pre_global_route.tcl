source $::env(FLOW_SCRIPTS)/padding.tcl

# Clock nets above the leaf level stay on met3 and met4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(FLOW_SCRIPTS)/clock_layers.tcl

# SRAM address pins ended 0.01 to 0.05 ns over their 0.1 ns limit once routed, so
# the repair that follows global routing aims 30% under every slew limit; the
# repair at placement keeps no margin, so the clock tree sees the same placement
set ::env(SLEW_MARGIN) 30
