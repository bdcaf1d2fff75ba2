# clock gates beside their registers
# A gate is placed by its enable logic and its few pins, often far from the
# registers it clocks, and the tree then adds a long branch behind it. Each
# gate starts detailed placement at the centre of its registers.
set gate_block [ord::get_db_block]
set placed 0
foreach inst [$gate_block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr placed
  }
}
utl::info FLW 964 "$placed clock gates placed at the centre of their registers"
