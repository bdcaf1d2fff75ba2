source [file join [file dirname [info script]] clock_regions_taps.tcl]

# A second tap hangs on the core tap's input with its output left open, so
# that region spare has a tap that drives nothing. It sits on the core tap so
# that the estimated wires barely move.
set core [$block findInst clk_tap_core]
set spare [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] clk_tap_spare]
$spare setLocation {*}[$core getLocation]
$spare setPlacementStatus PLACED
[$spare findITerm A] connect [[$core findITerm A] getNet]
