source $::env(LPF_CONSTRAINTS)/lpf_slice_driver.sdc
source $::env(LPF_CONSTRAINTS)/lpf_slice.sdc
