source [file join [file dirname [file normalize [info script]]] .. constraints func_100mhz.sdc]

# scan_en and test_mode are left free so that repair also sees the shift paths,
# whose hold depends on the same tree. Sign-off holds each mode by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan ports, for hold only
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$host_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {scan_out[7]}]
