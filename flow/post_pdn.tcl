foreach obstruction $::strap_keepouts {
  odb::dbObstruction_destroy $obstruction
}

source $::env(FLOW_SCRIPTS)/power_stubs.tcl
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
source $::env(FLOW_SCRIPTS)/pin_fronts.tcl
