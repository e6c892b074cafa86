source $::env(LPF_CONSTRAINTS)/lpf_top_func.sdc

# The flow leaves the scan enable free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Functional mode cuts the scan ports, which the shift mode times with no external hold margin. The flow times them
# at the core period with no external delay instead, so that their hold is repaired as in shift mode.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_input_delay {*}$core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$ring 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring 0 [get_ports {scan_out[10]}]
