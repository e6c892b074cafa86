name,figure,value
lpf_slice,bench_obs_to_req_cycles,9
lpf_slice,bench_requests_per_kcycle,1999
lpf_slice,cell_area_um2,3205.35
lpf_slice,core_area_um2,9295.74
lpf_slice,die_area_um2,9581.28
lpf_slice,excepted_endpoints,0
lpf_slice,exceptions,2
lpf_slice,hold_slack_ns,0.014851
lpf_slice,period_ns,1.176
lpf_slice,power_mw,18.8801
lpf_slice,setup_slack_ns,0.021805
lpf_slice,synth_cells,23732
lpf_slice,timed_endpoints,10420
lpf_slice,wire_length_um,175551
lpf_top,bench_obs_to_req_cycles,9
lpf_top,bench_requests_per_kcycle,1999
lpf_top,cell_area_um2,4250.96
lpf_top,core_area_um2,100161
lpf_top,die_area_um2,100329
lpf_top,excepted_endpoints,1346
lpf_top,exceptions,20
lpf_top,hold_slack_ns,0.010587
lpf_top,max_delays_ns,6.176
lpf_top,period_ns,1.176
lpf_top,power_mw,158.546
lpf_top,setup_slack_ns,0.025698
lpf_top,synth_cells,33249
lpf_top,timed_endpoints,18546
lpf_top,wire_length_um,231233
