define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics go in before and after the constraints, because the port budgets
# take their reference register from the tree as timed when the SDC is read.
proc load_parasitics {} {
  switch $::env(REPORT_PARASITICS) {
    placement {estimate_parasitics -placement}
    global {estimate_parasitics -global_routing}
    default {
      foreach corner {slow fast} {
        read_spef -corner $corner [file join $::env(REPORT_PARASITICS) cpa_slice_$corner.spef]
      }
    }
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
load_parasitics

foreach corner {slow fast} {
  puts [format "timing %-5s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" \
    $::env(REPORT_MODE) $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

report_checks -path_delay max -scene slow -group_path_count 3 -format end
report_checks -path_delay min -scene fast -group_path_count 3 -format end
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
