set out [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 4

# libraries
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $out/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $out/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef

# scan flops are swapped in after the floorplan, so synthesis maps to their plain twins only
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# registers and polarity as the sign-off comparison with the RTL needs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart to be counted, and are flattened when the netlist is written
set_keep_hierarchy lane engine host_if frame_seq cnv_if tu_if

read_rtl -top cpa_slice -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/func_100mhz.sdc

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 2000 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_netlist -flat -paths $out/cpa_slice.v
