include = ["signoff/lpf_top.limits.toml", "signoff/lpf_top.bumps.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"
slice_views = "build/flow/lpf_slice/views/base"
slice_gds = "build/flow/lpf_slice/results/asap7/lpf_slice/base/6_final.gds"

[files]
synth = "build/flow/lpf_top/results/asap7/lpf_top/$variant/1_2_yosys.v"
odb = "build/flow/lpf_top/results/asap7/lpf_top/$variant/6_final.odb"
gds = "build/flow/lpf_top/results/asap7/lpf_top/$variant/6_final.gds"

# MACROS
[[macro]]
name = "lpf_slice"
lef = "$slice_views/lpf_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/lpf_slice_slow.lib", typical = "$slice_views/lpf_slice_typ.lib", fast = "$slice_views/lpf_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpf_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the spine's plain flops after floorplanning and are stitched into chains 8 to 10 after placement; the RTL ties scan_out[10:8] low"

# CROSSING BENCH
# The main bench sees only ports. This one adds a monitor bound into the spine that fails a run when either held set
# of the configuration handshake changes while the other domain may take it.
[[extra_bench]]
top = "lpf_top_tb"
files = ["model/lpf_model_pkg.sv", "tb/lpf_top_tb.sv", "tests/handshake/lpf_crossing_monitor.sv"]
plusargs = ["+test=core_reset", "+test=ring_reset", "+test=ring"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously at the pins and released through the two-flop reset synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_config_core.request*"]
reason = "Handshake request from the core to the ring node, taken through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_config_ring.acknowledge*"]
reason = "Handshake acknowledge from the ring node to the core, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.pipe_n*"]
reason = "The ring domain's reset, taken through a two-flop synchronizer on clk to reset the core's side of the handshake with the ring's side"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_config_ring.transfer*"]
reason = "The configuration set changes only as acknowledge rises or at a ring reset, and the core loads it only on the synchronized acknowledge, within three core periods, before the next ring edge at which a ring reset could change it (Longboat-PF integration notes, section Clocks)"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_config_core.status_hold*"]
reason = "The status set changes only at the core edge that raises request, when the ring has no earlier request in its synchronizer (after a ring reset, given the clock relation in the Longboat-PF integration notes, section Clocks), and the ring node takes it only on the synchronized request. A core reset neither drops request before the acknowledge nor changes the set"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "In functional mode scan_en holds every partition's scan flops on their D inputs, so the partition chains' inputs carry no data; shift mode times them against clk"
