foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db 3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
