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

# Hold margin at the partitions' clock pins. The H-tree is balanced on estimated wires, and in the closing build of
# release 1.0 its routed branches reached the partitions' clock pins 4 to 17 ps later at FF than at global route, row by
# row, while the spine's tree, which the slice_ inputs' delays count from, came 7.5 ps earlier: hold at obs_data[61] of
# row 2 fell from 37.2 ps at global route to 13.0 ps routed. The flow's repair therefore times every path into a
# partition with 12 ps more hold uncertainty than the SDC's 8 ps, so that its margin at global route leaves the 10 ps
# target after that loss. Sign-off and the hand-off SDC read the project's constraints, which keep 8 ps.
set_clock_uncertainty -hold 20 [get_pins {u_slice_*/clk}]
