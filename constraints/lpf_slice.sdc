# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the derate of the corner libraries
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# OUTPUT LOADS
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Slice side
set_input_delay {*}$outside -max 550 [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {obs_valid obs_data[*]}]

# Spine side, with rst_n from the spine's reset pipeline and the scan ports beside them
set spine_inputs [get_ports {rst_n cand_credit thr_level[*] thr_full[*] cfg_enable cfg_alloc_threshold[*] scan_en scan_in[*]}]
set spine_outputs [get_ports {cand_valid cand_data[*] evt_valid evt_useful evt_pid[*] evt_drop scan_out[*]}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 700 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
