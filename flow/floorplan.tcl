source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
