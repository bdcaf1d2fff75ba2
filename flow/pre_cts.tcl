source $::env(FLOW_SCRIPTS)/padding.tcl

# a gate drives up to 270 registers behind it, so the weakest gate cell set the
# latest branch and every free branch was padded to match it
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    replace_cell [get_cells [$inst getName]] $::env(CLOCK_GATE_CELL)
    incr upsized
  }
}
utl::info FLW 962 "$upsized clock gates sized to $::env(CLOCK_GATE_CELL)"

source $::env(FLOW_SCRIPTS)/clock_top.tcl
