# core clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# host link clock
create_clock -name host_clk -period 50.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.6 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift mode
# scan_en high selects the scan inputs and opens every clock gate, and test_mode high hands the resets straight to the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays take twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set host_reference [at_mean_arrival host_clk]

# scan chains 0 to 6 on clk
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# scan chain 7 on host_clk
set_input_delay {*}$host_reference -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_reference -max 20.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_reference -max 20.0 [get_ports {scan_out[7]}]

# converter and timing unit, as in functional mode of the 100 MHz grade
set_input_delay {*}$core_reference -min 0.0 [get_ports {cnv_adc_data[*] cnv_adc_valid}]
set_input_delay {*}$core_reference -max 6.5 [get_ports {cnv_adc_data[*] cnv_adc_valid}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {cnv_carrier_data[*] cnv_nuller_data[*] cnv_dac_valid}]
set_output_delay {*}$core_reference -max 6.5 [get_ports {cnv_carrier_data[*] cnv_nuller_data[*] cnv_dac_valid}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {tu_ref_phase[*] tu_phase_clear}]
set_input_delay {*}$core_reference -max 5.6 [get_ports {tu_ref_phase[*] tu_phase_clear}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {tu_frame_mark tu_lock}]
set_output_delay {*}$core_reference -max 5.6 [get_ports {tu_frame_mark tu_lock}]

# host link, as in functional mode
set_input_delay {*}$host_reference -min 0.0 [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay {*}$host_reference -max 8.0 [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_output_delay {*}$host_reference -max 8.0 [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]

# resets
# with the synchronizers bypassed the tester drives every asynchronous reset straight from the ports, so they get a bound in place of a budget
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n host_rst_n}]
# the tester holds both resets still while it shifts, so there is no hold to check
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# crossings between clk and host_clk
# the chains never mix clocks, and the functional crossings keep the bound they have in functional mode
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks host_clk] -to [get_clocks clk]
# hold across the crossings has no meaning between clocks of unrelated phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
