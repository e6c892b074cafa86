# Longboat-PF

Longboat-PF is the partition-aware L3 prefetch engine of one eight-slice server cluster, in ASAP7 at 850 MHz. Eight
copies of the hardened slice partition `lpf_slice` train a stride table and stream buffers on the accesses of their L3
slice and filter candidates against their prefetch-tracking tags. The spine in `lpf_top` counts issued, useful and
in-flight prefetches for 16 partition IDs, throttles each ID once an epoch and grants up to two candidates a cycle onto
two request ports. Configuration arrives on an 8-bit daisy-chained ring. The design holds 8 x 5 = 40 SRAMs.

![Placed partition](runs/slice_place.png)

The partition `lpf_slice` after global placement (runs/slice_place.rst): one 128x64 register file on the west side,
four 256x32 tag banks on the east side, all on the south edge.

## Targets and results

Figures come from the run records in `runs/`, on the commit that each names. Figures that involve the SRAMs rest on
their abstract, typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained requests per 1,000 cycles | at least 1,900 | 1,999 | bench `workload`, RTL of commit 3800fd1 |
| Latency from `slice_` to `req_`, farthest pair included | at most 11 cycles | 9 on every slice | bench `latency`, RTL of commit 3800fd1 |
| Mutants caught, all and control | 85% and 70% | top 90% and 90%, partition 93% and 100% | `make mutants`, commit 3800fd1 |
| Partition cells at first synthesis | about 24,000 | 23,578 (STREAMS 14) | runs/streams_sizing.rst |
| Partition setup at SS after global placement | within 5% of 1.176 ns | WNS 0, worst +105 ps | runs/slice_place.rst |
| Partition utilization | 53% | 54.2% at global placement | runs/slice_place.rst |
| Partition outline | about 3:2 | 114.048 x 78.840 um (1.45) | runs/slice_place.rst |
| Top setup at SS after global placement | within 5% of 1.176 ns | WNS 0, worst +10.7 ps, quota loop +25.1 ps | runs/top_place.rst |
| Top global route at placement (spine wiring) | no overflow | 0 overflow, 357 nets across the cut above row 3 | runs/top_place.rst |
| Spine cells | about 15,000 planned | 31,036 | runs/top_place.rst |
| SLVT share | at most 25% at each level | partition 0%, spine 14.2% at placement | runs/slice_place.rst, runs/top_place.rst |
| Port-register skew through the hierarchy | within 100 ps | not measured yet | |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured yet | |

## Closed and open

Closed: the specification (`doc/interface.rst`), the plan with its derived sizes (`doc/plan.rst`), the review table
(`doc/design_review.rst`), the full RTL at its specified size, the reference model and the self-checking bench, which
passes at both levels and catches enough mutants at both, and both levels placed at 850 MHz. Our own scan shift
simulation (`make scan-shift`) shifts all 2,428 scan flops of the placed partition through its 4 chains of 607, and
the four-state reset simulation (`make reset-x`) finds no unknown control output after reset.

The mutation survivors left are listed with their reasons in runs/mutants.rst: three change no output
(registers reloaded before use, a write-buffer state that cannot occur), two sit in the SRAM simulation models and
change nothing the design reads, and one is bit 9 of a 16-bit drop counter, which no short run reaches.

Open: the spine is twice the planned 15,000 cells, and a region that held its logic at the bottom of the spine, as
the plan places it, lost 58 to 67 ps and overflowed in global route, so the spine is placed unfenced beside rows 0
to 2 (runs/top_place.rst). Clock trees, routing, GDS and the full sign-off at both levels; flat timing across both
levels; the scan shift of the top's chains; IR drop with the bump map; coverage in CI; RTL freeze. The design is not
signed off, and no level has a recorded full sign-off run yet.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the bench at both levels and the mutation check, takes the partition to global placement with the flow check,
holds it to the floorplan and scan targets (and shows that check failing on bad inputs), and runs the early sign-off
of both levels. Other targets:

| Command | Does |
| --- | --- |
| `make bench` | lock, design and bench checks at both levels |
| `make mutants` | the mutation check at both levels |
| `make place` | the partition from RTL to global placement (`make -C flow slice-place`) |
| `make top-place` | the partition's views and the top to global placement |
| `make early` | the early sign-off of both levels |

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS signs a level off.
It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, and the ASAP7 platform of
the flow. These come with the machine image; `.ci/run` checks for them and installs the plain utilities it uses.

## Layout

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `model/`, `tb/` | reference model and top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks for both levels |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | specification, plan and review table |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that our own checks must reject |
