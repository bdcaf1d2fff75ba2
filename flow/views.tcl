# One corner a session, so that no other corner's delays reach the model.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUT)/cpa_slice_$corner.spef

# the extraction alone leaves the timer on its own wire estimate, so the model
# is timed from the written parasitics
read_spef $::env(VIEW_OUT)/cpa_slice_$corner.spef

# the model carries the tree's own latency, and none from outside the block
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cpa_slice_$corner $::env(VIEW_OUT)/cpa_slice_$corner.lib

if {$::env(VIEW_WRITE_ABSTRACT)} {
  source $::env(VIEW_SCRIPTS)/abstract.tcl
}
