kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["cpl_*", "req_ready*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["req_valid*", "req_data*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ring_in_*", "ring_id*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_requests_per_kcycle"
min = 1900

[[goal]]
figure = "bench_obs_to_req_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 101600
