set design $::env(CNV_DESIGN)
set kit $::env(CNV_KIT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

if {![file exists $design]} {
  puts "FAIL cnv_ports: $design does not exist"
  exit 1
}

# the chip's 3.5 ns latency is a slow-corner figure, so the ports are timed at the slow corner only
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
  read_liberty $kit/${macro}_TT_1p8V_25C.lib
}

# design
if {[file extension $design] eq ".def"} {
  read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $cells/lef/sky130_fd_sc_hd.lef
  foreach macro $macros {
    read_lef $srams/lef/$macro.lef
  }
  read_def $design
} else {
  read_verilog $design
  link_design cpa_slice
}

# parasitics
if {[info exists ::env(CNV_SPEF)] && $::env(CNV_SPEF) ne ""} {
  read_spef $::env(CNV_SPEF)
}

# clocks are propagated through whatever tree the design holds
# the grade sets the SDC, the period and the converter budget (80 MHz: func.sdc, 12.5 ns, 8.1 ns)
set sdc [expr {[info exists ::env(CNV_SDC)] ? $::env(CNV_SDC) : "constraints/func.sdc"}]
set period [expr {[info exists ::env(CNV_PERIOD)] ? $::env(CNV_PERIOD) : 12.5}]
set budget [expr {[info exists ::env(CNV_BUDGET)] ? $::env(CNV_BUDGET) : 8.1}]
set ::clock_tree_built 1
source $sdc

# the chip's converter registers see the core clock 3.5 ns after the block's clock pin
create_clock -name cnv_virtual -period $period
set_clock_latency -source 3.5 [get_clocks cnv_virtual]
set_clock_uncertainty -setup 0.375 [get_clocks cnv_virtual]
set_clock_uncertainty -hold 0.05 [get_clocks cnv_virtual]

# converter budgets against the virtual clock in place of the mean arrival
set inputs [get_ports {cnv_adc_data[*] cnv_adc_valid}]
set outputs [get_ports {cnv_carrier_data[*] cnv_nuller_data[*] cnv_dac_valid}]
set_input_delay -clock cnv_virtual -min 0.0 $inputs
set_input_delay -clock cnv_virtual -max $budget $inputs
set_output_delay -clock cnv_virtual -min 0.0 $outputs
set_output_delay -clock cnv_virtual -max $budget $outputs

# the latency that the chip sees comes from the clock tree, so a register straight on the clock port cannot be judged
set failures 0
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set untreed 0
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[dict exists $register_clocks [get_full_name $pin]]} {
    incr untreed
  }
}
if {$untreed > 0} {
  puts "FAIL cnv_ports: $untreed registers are clocked straight from the clk port, with no clock tree"
  incr failures
}

# worst slack of each port
# the specification bounds the insertion delay from above only, so hold is checked on the inputs alone
foreach {delay ports} [list max [concat $inputs $outputs] min $inputs] {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $paths] == 0} {
      puts "FAIL cnv_ports: no $check path through $name"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      puts "FAIL cnv_ports: $name has no $check slack"
      incr failures
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
    if {$slack < 0} {
      puts [format "FAIL cnv_ports: %s %s slack %.3f ns" $name $check $slack]
      incr failures
    }
  }
  if {$worst ne ""} {
    puts [format "%-5s worst %-22s %7.3f ns" $check [lindex $worst 0] [lindex $worst 1]]
  }
}

report_checks -path_delay max -from $inputs -format full_clock_expanded
report_checks -path_delay max -to $outputs -format full_clock_expanded
report_checks -path_delay min -from $inputs -format full_clock_expanded

if {$failures > 0} {
  puts "FAIL cnv_ports: $failures port checks failed"
  exit 1
}
puts "PASS cnv_ports: [llength $inputs] inputs met setup and hold, [llength $outputs] outputs met setup, against the virtual clock"
