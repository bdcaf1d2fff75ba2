# A clock with only a few registers can come out of the builder with its port
# still driving the registers, so it gets one buffer as its tree.
set block [ord::get_db_block]
foreach port $::env(CLOCK_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net $port -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${port}_root -net_name ${port}_root
    utl::info FLW 981 "$port drove $registers clock pins directly, buffered at its root"
  }
}

source $::env(FLOW_SCRIPTS)/clock_taps.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# The builder's gate copies and the repairs left a third of the clock gates at
# drive 1 or 2, and those branches were the tree's latest, up to the 3.5 ns
# insertion limit. Every gate goes back to the size given before the tree and
# is kept there.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] $::env(CLOCK_GATE_CELL)
    incr gates
  }
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::info FLW 963 "$gates clock gates sized back to $::env(CLOCK_GATE_CELL) after the tree"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

repair_timing_helper

source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
