# Longboat-PF

Longboat-PF is the partition-aware L3 prefetch engine of one eight-slice server cluster, in ASAP7 at 850 MHz. Eight
copies of the hardened slice partition `lpf_slice` train a stride table and stream buffers on the accesses of their L3
slice and filter candidates against their prefetch-tracking tags. The spine in `lpf_top` counts issued, useful and
in-flight prefetches for 16 partition IDs, throttles each ID once an epoch and grants up to two candidates a cycle onto
two request ports. Configuration arrives on an 8-bit daisy-chained ring. The design holds 8 x 5 = 40 SRAMs.

![Routed top](runs/top_route.png)

The routed top (runs/top_route.rst): four rows of two partitions, left in R0 and right in MY, around the 41.5 um spine.

## Status

The partition `lpf_slice` is signed off: `SIGNOFF PASS lpf_slice` on its routed GDS (runs/slice_route.rst). The top
`lpf_top` is routed to GDS with the partitions' layout merged in, and is not signed off. Its last full run, on commit
70d4ec2 (runs/top_route.rst), reads `SIGNOFF OPEN lpf_top`: 28 checks pass, among them DRC, LVS, timing in both modes
at every corner and the check of levels, and only the IR drop with the bump map is open. The open items are listed in
`signoff/pending` with their figures.

RTL freeze: the RTL of commit 683061a is frozen, and both levels are built from it. A later RTL change needs
a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the run records in `runs/`, on the commit that each names. Figures that involve the SRAMs rest on
their abstract, typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained requests per 1,000 cycles | at least 1,900 | 1,999 | bench `workload`, sign-off of both levels |
| Latency from `slice_` to `req_`, farthest pair included | at most 11 cycles | 9 on every slice | bench `latency`, sign-off of both levels |
| Coverage of lines and branches | 90% | partition 100% and 100%, top 99.7% and 99.3% | sign-off `coverage`, in CI |
| Mutants caught, all and control | 85% and 70% | top 90% and 90%, partition 93% and 100% | `make mutants`, in CI |
| Partition cells | about 24,000 | 23,732 at synthesis (STREAMS 14) | runs/slice_route.rst |
| Spine cells | about 15,000 planned | 31,636 at synthesis | runs/top_route.rst |
| Core clock at SS, partition | 1.176 ns, 5% OCV, 35 ps uncertainty | setup +41.7 ps, hold +10.4 ps at FF | runs/slice_route.rst |
| Core clock at SS, top through the partition views | the same | setup +35.6 ps at SS, hold +0.5 ps at FF | runs/top_route.rst |
| Flat timing across both levels, SS and FF, both modes | closes | closes: functional setup +35.6 ps at SS, hold +17.0 ps at SS and +1.6 ps at FF; shift hold +15.6 and +2.0 ps | runs/top_route.rst |
| Skew at partition port registers through the hierarchy | within 100 ps | 19.2 to 34.2 ps at SS, 18.9 to 32.4 ps at FF, per row | runs/top_route.rst |
| Partition utilization | 53% | 54.2% at global placement, 55.4% routed (open) | runs/slice_route.rst |
| Partition outline | about 3:2 | 115.776 x 79.110 um (1.46) | runs/slice_route.rst |
| Die | plan's 284 x 346 um | 286.848 x 345.600 um (99,135 um2) | runs/top_route.rst |
| Plain channels between partitions | at most 10 um | 7.29 um | top floorplan check |
| SLVT share | at most 25% at each level | partition 0.7%, top 13.9% | `make -C flow slice-vt-check`, `top-vt-check` |
| Static IR drop per rail | 3% (2% top, 1% partition) | partition 0.67%, top 3.60% with the bump map (open) | runs/ir_bumps.rst |
| Scan shift through every chain | every bit | 4 x 607 in the partition, 11 chains and 23,510 flops at the top | `make scan-shift`, `make top-scan-shift` |
| DRC and LVS | clean | clean at both levels | runs/slice_route.rst, runs/top_route.rst |

## Closed and open

Closed: the specification (`doc/interface.rst`), the plan with its derived sizes and the clock tree as built
(`doc/plan.rst`), the review table (`doc/design_review.rst`), the full RTL at its specified size, the reference model
and the self-checking bench, which passes at both levels and catches enough mutants at both. The partition is signed
off. The top is routed with our own H-tree, and its flat timing across both levels, the scan shift through its chains
and the four-state reset simulation are run by our own scripts, each seen to fail on a bad input.

Open, each with its figure in `signoff/pending`:

- Static IR drop at the top with the bump map is 3.60% (VDD) and 2.72% (VSS) against its 2% share. A denser M7 and M9
  grid with a wider M8 gave 1.54% and 0.91% on a copy of the routed top, but it is not yet in the flow, where it takes
  about five more M7 tracks of every 96 (runs/ir_bumps.rst). The SRAMs count their Liberty power on top of the
  specification's 1.2 and 1.8 mW, so the power and drop figures of both levels are overstated.
- The partition's utilization is 55.4% after routing against 53%. A target of 52% for the outline would bring it in,
  and needs both levels to be built again.
- The spine is twice the planned 15,000 cells and is placed unfenced beside rows 0 to 2, since a region at the bottom
  of the spine, as planned, lost 58 to 67 ps and overflowed (runs/top_place.rst).
- Hold at FF on the completion port has 0.5 ps left at the top and 1.6 ps flat, since the port's budget leaves no hold
  margin there.
The mutation survivors left are listed with their reasons in runs/mutants.rst.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the bench, mutation and coverage checks at both levels and the four-state reset check, takes the partition to
global placement with the flow check, holds it and the top's floorplan to their targets (and shows those checks
failing on bad inputs), and runs the early sign-off of both levels. Other targets:

| Command | Does |
| --- | --- |
| `make -k signoff` | both levels from RTL to GDS, the sign-off command on each, and our own checks on the routed databases (several hours) |
| `make handoff` | the hand-off views in `build/handoff`: merged GDS, partition LEF and Liberty per corner, both levels' netlists and the flat one, SPEF, SDC |
| `make bench`, `make mutants` | the bench and the mutation check at both levels |
| `make flat-timing` | flat timing across both levels at SS and FF in both modes, with the skew at partition port registers per row |
| `make scan-shift`, `make top-scan-shift` | scan shift through every chain of the partition and of the top |
| `make reset-x` | the four-state reset simulation |
| `make place`, `make top-place` | the partition, or the partition's placed views and the top, to global placement |
| `make early` | the early sign-off of both levels |
| `make bump-map` | the top's bump map for the sign-off's IR drop, from the routed top |

The top's constraints source the sign-off command's `sdc.tcl` for the port budgets' reference arrival, so the
hand-off SDC needs that file beside it.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS signs a level off.
It also needs OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of the flow. These come with the machine image; `.ci/run` checks for them and installs
the plain utilities it uses.

## Layout

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `model/`, `tb/` | reference model and top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks for both levels |
| `scripts/` | own checks that the sign-off command does not make, the bump map and the hand-off script |
| `signoff/` | sign-off configuration, locked limits, the generated bump map and pending misses |
| `doc/` | specification, plan and review table |
| `runs/` | run table and records |
| `tests/` | bad inputs that our own checks must reject, and the benches of the scan and reset checks |
