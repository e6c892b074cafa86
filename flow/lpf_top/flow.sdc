source $::env(LPF_CONSTRAINTS)/lpf_top_func.sdc

# The flow leaves the scan enable free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
