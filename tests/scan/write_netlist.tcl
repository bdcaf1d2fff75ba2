set design $::env(CHECKS_DESIGN)
if {![file exists $design]} {
  puts "FAIL scan netlist: no design at $design"
  exit 2
}

if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $::env(CHECKS_LEFS) {
    read_lef $lef
  }
  read_def $design
}

write_verilog $::env(CHECKS_NETLIST)
