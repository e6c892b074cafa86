include = "signoff/lpf_slice.limits.toml"
design = "designs/lpf_slice.json"

[vars]
variant = "base"

[files]
synth = "build/flow/lpf_slice/results/asap7/lpf_slice/$variant/1_2_yosys.v"
odb = "build/flow/lpf_slice/results/asap7/lpf_slice/$variant/6_final.odb"
gds = "build/flow/lpf_slice/results/asap7/lpf_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lpf_slice_func.sdc", "constraints/lpf_slice_driver.sdc", "constraints/lpf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpf_slice_shift.sdc", "constraints/lpf_slice_driver.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rst_n", "cand_credit", "thr_*", "cfg_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["cand_*", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after floorplanning and are stitched into four chains after placement; the RTL ties scan_out low"
