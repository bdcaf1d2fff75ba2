source $::env(FLOW_SCRIPTS)/gate_placement.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/sram_pins.tcl
