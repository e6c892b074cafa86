# Longboat-PF

Longboat-PF is the partition-aware L3 prefetch engine of one eight-slice server cluster, in ASAP7 at 850 MHz. Eight
copies of the hardened slice partition `lpf_slice` train a stride table and stream buffers on the accesses of their L3
slice and filter candidates against their prefetch-tracking tags. The spine in `lpf_top` counts issued, useful and
in-flight prefetches for 16 partition IDs, throttles each ID once an epoch and grants up to two candidates a cycle onto
two request ports. Configuration arrives on an 8-bit daisy-chained ring. The design holds 8 x 5 = 40 SRAMs.

![Routed top](runs/closing7_top.png)

The routed top of release 1.2.1: four rows of two partitions, left in R0 and right in MY, around the 41.5 um spine,
drawn from the database of its closing run (runs/closing_build_7.rst). The partition's layout is that of release
1.0.1, whose picture is in runs/closing_build_3.rst.

## Releases

Release 1.2.1 is the design of commit 3fb1223, and it is signed off. It has the RTL of release 1.2 and changes the top's
flow alone: once the power grid is built, routing obstructions around every signal pin keep other nets' metal out of the
opening that the top's LEF leaves at the pin (integration notes, LEF). Its closing run built both levels from RTL to GDS
with one `make -k -j2 signoff` in a clean clone of that commit, in 1 hour 57 minutes on a replaced machine of the same
kind, with a CI run and the partition's release run beside it (runs/closing_build_7.rst). Make's run passed without a
stop or a step by hand: the sign-off command gave SIGNOFF PASS at both levels, each recorded, every own check passed,
the failing cases of the top's LEF and view checks failed as they must, and the hand-off was gathered
(runs/closing_build_7_manifest.txt, gathered again from a clean tree). Both levels then passed the release bars. The
partition's views and the top's LEF are byte for byte those of release 1.1, so nothing changes for the chip's abstract
of the top. In that run the post-route ECO's detailed route stopped with an error and the flow went on with the routed
database unrepaired, so the top's hold at FF is 10.6 ps, its figure before repair (open items below). Commits after
3fb1223 change documents, run records, the recorded sign-off figures and the generated port budget table only.

Release 1.2 is the design of commit 2c9d097, and it is not signed off. It changes the spine's configuration
handshake, so that a core reset alone can no longer change the status set while the ring may be taking it: the core
side of the handshake is now reset with the ring domain, and a core reset only stops new exchanges. A failing test
drove the change, and the interface note says what the status registers read while the core is in reset. Its closing
run (runs/closing_build_5.rst) gave SIGNOFF PASS at both levels, but our own check of the top's LEF, one of the checks
of make's sign-off run, missed once: a via of a scan input's buffer lies inside the spacing-grown opening of the
`scan_in[3]` pin. So make's run did not pass and no hand-off of release 1.2 was gathered. Release 1.2.1 replaces it.
Between the two, the closing run of commit 23f2f9a (runs/closing_build_6.rst) passed the LEF check, but one failing
case of the top's view check passed, which commit 77fcb17 mended.

Release 1.1 is the design of commit 93bb545. Its closing run built both levels from RTL to GDS with one
`make -k -j2 signoff` in a clean clone of that commit, as for release 1.0.1, and then ran the release bars on each
level (runs/closing_build_4.rst). Make's run took 2 hours 10 minutes on the same machine. Both levels sign off, each
recorded, and every own check passes. Release 1.1 changes the top's flow alone: its hold repair is sized to measured
losses and the post-route ECO repairs the rest, synthesis maps to LVT, the spine's clock tree has BUFx6f leaves and no
dummy loads, and the H-tree's trunk and branches route at twice the spacing (the plan's Hold margin section,
runs/release_1_1_trials.rst). The top now carries 996 hold buffers against 7,246, 1.4% SLVT against 11.8%, and its
spine takes 7.54 mW against 8.81 mW (estimates). The partition's layout is byte for byte that of release 1.0.1. The
hand-off adds the top's Liberty views in scan shift. Commits after 93bb545 change documents, run records, the
recorded sign-off figures, the generated port budget table and the recorded hand-off manifest only. Release 1.0.1
stays buildable from its commit, 550c288, with the same command. Release 1.1 was built again on a replaced machine of
the same kind (runs/rebuild_1_1.rst): both levels' netlists, the partition's views and the flat timing reports came out
byte for byte the same, and the partition signed off again; the top's sign-off of that run had not ended when it was
recorded.

Release 1.0.1 is the design of commit 550c288. Its closing run built both levels from RTL to GDS with one
`make -k -j2 signoff` in a clean clone of that commit, with `build/` a link to an empty folder under /var/cache,
without a stop or a step by hand, and then ran the sign-off's release bars on each level (runs/closing_build_3.rst).
Make's run took 2 hours 4 minutes on the project's build machine (15 cores of an AMD EPYC, 47 GB, running beside it
only the partition's release run and a CI run), and the time will differ on another machine. Both levels sign off,
each recorded, and every own check passes, including flat timing at SS, TT and FF and the checks of the top's own
abstract, whose failing cases fail. The layout of both levels came out as in the closing build of commit 8df9b9b: the
DEF and netlist of each level are byte for byte the same, the GDS differ only in the dates of their library and
structure records, and every sign-off figure is equal. Commits after 550c288 change documents, run records and the
recorded hand-off manifest only.

| Release | Design | Build record | Sign-off, recorded | Release bars | Flat hold at FF |
| --- | --- | --- | --- | --- | --- |
| 1.2.1 | commit 3fb1223 | runs/closing_build_7.rst | `SIGNOFF PASS lpf_slice`, 28 passed; `SIGNOFF PASS lpf_top`, 29 passed; every own check passes | `SIGNOFF PASS lpf_slice`, 29 passed; `SIGNOFF PASS lpf_top`, 30 passed | +10.6 ps |
| 1.2, not signed off | commit 2c9d097 | runs/closing_build_5.rst | `SIGNOFF PASS lpf_slice`, 28 passed; `SIGNOFF PASS lpf_top`, 29 passed; top LEF check FAIL, 1 miss | `SIGNOFF PASS lpf_slice`, 29 passed; `SIGNOFF PASS lpf_top`, 30 passed | +14.0 ps; no hand-off |
| 1.1 | commit 93bb545 | runs/closing_build_4.rst | `SIGNOFF PASS lpf_slice`, 28 passed; `SIGNOFF PASS lpf_top`, 29 passed | `SIGNOFF PASS lpf_slice`, 29 passed; `SIGNOFF PASS lpf_top`, 30 passed | +14.0 ps |
| 1.0.1 | commit 550c288 | runs/closing_build_3.rst | `SIGNOFF PASS lpf_slice`, 28 passed; `SIGNOFF PASS lpf_top`, 29 passed | `SIGNOFF PASS lpf_slice`, 29 passed; `SIGNOFF PASS lpf_top`, 30 passed | +14.9 ps |
| 1.0 | commit d061363 | runs/closing_build.rst | `SIGNOFF PASS lpf_slice`, 27 passed; `SIGNOFF PASS lpf_top`, 29 passed | `SIGNOFF PASS lpf_slice`, 29 passed; `SIGNOFF PASS lpf_top`, 30 passed | +4.8 ps, below the plan's 10 ps |

Release 1.0 missed the plan's 10 ps of hold at FF in flat timing, which the closing build of commit 8df9b9b
(runs/closing_build_2.rst) closed with derated partition views and a hold margin at the partitions' clock pins. Release
1.0.1 is that design with a complete hand-off: the top's own LEF and its Liberty views at SS, TT and FF, flat timing at
TT, a manifest gathered from a clean tree, and a bench that catches top mutant 12.

Open items are listed under Closed and open below. None of them is a check of make's sign-off run, and
`signoff/pending` is empty.

RTL freeze: the RTL of commit 2c9d097 is frozen, and both levels are built from it. It changes the RTL of commit
683061a in the spine's configuration handshake alone, for a failing test (below). A later RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and results

Figures come from the closing run of release 1.2.1 (commit 3fb1223, runs/closing_build_7.rst) unless a row names
another run. Figures that involve the SRAMs rest on their abstract, typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained requests per 1,000 cycles | at least 1,900 | 1,999 | bench `workload`, sign-off of both levels |
| Latency from `slice_` to `req_`, farthest pair included | at most 11 cycles | 9 on every slice, on the routed gates too | bench `latency`; `make latency-gates` |
| Coverage of lines and branches | 90% | partition 100% and 100%, top 99.7% and 99.3% | sign-off `coverage`, in CI |
| Mutants caught, all and control | 85% and 70% | partition 97% and 100%, top 93% and 90% | sign-off `mutants`, in CI |
| Partition cells | about 24,000 | 23,732 at synthesis, 24,462 routed | sign-off `design` |
| Spine cells | about 15,000 planned | 33,249 at synthesis, mapped to LVT alone (33,841 in release 1.1; units in the plan) | sign-off `design`, `make spine-units` |
| Core clock, partition | 1.176 ns, 5% OCV, 35 ps uncertainty | setup +21.8 ps at SS, hold +14.9 ps at FF | sign-off `slack` |
| Core clock, top through the partition views | the same | setup +25.7 ps at SS, hold +10.6 ps at FF | sign-off `slack` |
| Flat timing across both levels, SS, TT and FF, both modes | hold at least 10 ps (plan) | setup +21.8 ps at SS; hold (functional and shift) +30.5 and +14.9 ps at SS, +18.1 and +13.9 ps at TT, +10.6 and +10.6 ps at FF | `make flat-timing` |
| Skew at partition port registers through the hierarchy | within 100 ps | 25.6 to 33.7 ps at SS, 25.4 to 32.7 ps at TT, 25.5 to 31.4 ps at FF, per row | `make flat-timing` |
| Partition utilization after routing | 53% +-1 | 53.2% | `make -C flow slice-floorplan-check SLICE_STAGE=6_final` |
| Partition outline | about 3:2, at most 9,700 um2 | 117.504 x 81.540 um (1.44), 9,581 um2 | sign-off `goals` |
| Die | at most 101,600 um2 | 290.304 x 345.600 um, 100,329 um2 | sign-off `goals` |
| Plain channels between partitions | at most 10 um | 4.86 um | top floorplan check |
| SLVT share | at most 25% at each level | partition 0.6%, top 1.0% | `slice-vt-check`, `top-vt-check` |
| Static IR drop per rail, bump map | 1% partition, 2% top, 3% summed | partition 0.67% and 0.67%, top 1.07% and 0.45%, summed 1.74% and 1.12% (VDD, VSS) | sign-off `ir` |
| Power at TT on the workload | none set | partition 18.9 mW, top 158.55 mW, spine 7.51 mW (estimates) | sign-off `power` |
| Scan shift through every chain | every bit | 4 chains and 2,428 flops in the partition, 11 chains and 23,512 flops at the top | `scripts/check_scan_shift.sh` |
| DRC, LVS and routing | clean | clean at both levels | sign-off |
| Top's own abstract against the routed top and flat timing | none set | LEF: 679 of 679 signal pins, 1,528 of 1,528 mesh tracks free, no routed shape on M1 to M9 outside the obstructions and its own pin's opening; Liberty: every port group within 0.01 ps of flat timing at SS, TT and FF, in both modes | `make top-lef`, `make top-views-lib`, `make top-views-shift-lib` |
| CI | about 20 minutes | 16 steps passed in 9 min 57 s on commit 3fb1223, beside the closing run's partition build | `.ci/run` on clean clones, empty HOME, at nice 10 |

Release 1.1's targets for the top, against release 1.0.1 (runs/closing_build_3.rst). Release 1.2.1 keeps the first
three, with 931 hold buffers, 328 SLVT cells of 32,448 (1.0%) and a spine of 7.51 mW (top 158.55 mW) from its
closing run (runs/measurements_1_2_1.rst):

| Target | Release 1.1 | Release 1.0.1 | Run |
| --- | --- | --- | --- |
| Hold buffers at the top, flow and ECO, at most 1,500 | 996 | 7,246 | `make measure-top` (runs/measurements_1_1.rst) |
| SLVT share at the top, at most 6% | 459 of 33,545 cells, 1.4% | 4,601 of 39,005, 11.8% | `top-vt-check` |
| Spine's power at TT on the workload, at most 8.0 mW (top at most 159.0 mW) | 7.54 mW (top 158.58 mW) | 8.81 mW (top 159.85 mW) | sign-off `power` less the partitions' 151.04 mW (estimates) |
| Setup at SS, partition and top | +21.8 and +35.4 ps | +21.8 and +44.8 ps | sign-off `slack` |
| Hold at FF, partition and top | +14.9 and +14.0 ps | +14.9 and +12.1 ps | sign-off `slack` |
| Flat hold at FF, SS and TT, functional and shift | +14.0 and +14.0, +34.6 and +34.6, +21.5 and +21.5 ps | +14.9 and +14.9, +41.0 and +30.0, +28.2 and +23.5 ps | `make flat-timing` |
| Port-register skew, at most 100 ps | 22.9 to 29.4 ps | 24.9 to 53.6 ps | `make flat-timing` |
| Pin order and the top's LEF pins | the same as release 1.0.1 | | `make pin-order`; the LEF's pins compared |
| Latency on the routed gates, throughput | 9 cycles, 1,999 per 1,000 | the same | `make latency-gates`, bench |

## Closed and open

Closed: the specification (`doc/interface.rst`), the plan with its derived sizes, hold margins measured per path
class, the spine's units and the clock tree as built (`doc/plan.rst`), the review table (`doc/design_review.rst`), the
integration notes with the generated pin order and port budgets and the top's abstract (`doc/integration.rst`), the
full RTL at its specified size, the reference model and the self-checking bench, which passes at both levels and
catches enough mutants at both. The configuration handshake keeps its held sets through a reset of either domain: the
bench's core reset run sweeps a core reset over a whole exchange and reads the status during each reset, and the
crossing bench binds a monitor into the spine that fails when a held set changes while the other domain may take it.
Both fail on the RTL before the change and pass on its RTL. One clean `make signoff` of release 1.2.1 passed: the
sign-off command at both levels, flat timing across both levels with 10 ps of hold at SS, TT and FF in both modes, the
top's abstract with its failing cases, every other own check, and the hand-off. The top's routing keeps other nets'
metal out of every pin's opening. Our own checks (floorplan and utilization, SLVT share, scan shift, four-state reset,
flat timing, M7 mesh reservation, pin order and port budgets, latency on gates, the derated partition views, the top's
LEF and Liberty views) are each seen to fail on a bad input.

Open:

- Release 1.2 (commit 2c9d097) is not signed off: the top's LEF check misses once on it, a via of `net2158` inside
  the spacing-grown opening of the `scan_in[3]` pin (runs/closing_build_5.rst). It has no hand-off. Release 1.2.1
  replaces it.
- In the closing run of release 1.2.1 the post-route ECO's detailed route stopped with DRT-1231, a pin without an
  access point on a net that the ECO had not touched (`u_spine.u_counts.useless[95]`, its scan enable), and the flow
  went on with the routed database unrepaired, as the stage is written (runs/closing_build_7.rst). The top therefore
  holds 10.6 ps at FF, at its sign-off and in flat timing, against the ECO's 14 ps margin and 0.6 ps above the plan's
  10 ps across both levels. The closing run of commit 23f2f9a gave the same figures. The remedy, destroying the wires
  of the nets whose pins lack access and routing again, was not tried. The ECO's detailed route also passes over the
  whole block once.
- A ring reset alone relies on three `clk` periods, with a flop's setup and clock-to-output time, being shorter than
  one `ring_clk` period (integration notes, Clocks). The ring side of the handshake was not changed, and the crossing
  bench runs at the rated clocks only. The crossing bench counts for coverage and mutants but not at a release, by the
  sign-off's rule for extra benches.
- The top's view checks compare each port group's worst pin only, so a wrong figure at another pin of a group is not
  seen.
- In release 1.2, where the ECO ran, the routed top held 1,034 instances named hold<N> while the three repairs
  reported 961; the cause was not found. In release 1.2.1 the database's 931 equal the tree's and global route's
  repairs (867 and 64).
- The H-tree's estimate at the tree stage is 19.6 to 21.9 ps later at FF than its routed arrival at every partition pin,
  and the spine's registers move about as much (runs/measurements_1_2_1.rst). The estimate was not recalibrated.
- The ring inputs lost up to 26.5 ps of hold from the tree's repair to routing, more than the 20 ps allowed for them.
  They still hold with 15.7 ps at FF.
- The SLVT cells that the repair placed (1.0% of the top's cells) were not given back to LVT where their paths would
  keep their setup margin.
- The spine is 33,249 cells at synthesis against the plan's first estimate of 15,000, placed unfenced; the plan gives
  its units and the reasons.
- SRAM power, and so the IR drop, rests on the kit's typical-only abstract views; the SRAMs count at their Liberty
  power (2.42 and 4.71 mW), above the specification's 1.2 and 1.8 mW, so the drop is an upper bound.
- The top's Liberty views model functional mode and scan shift, not scan capture, and hold for the specification's
  input driver. Its LEF follows our own bump map, has no antenna figures, and has been tried only with OpenROAD's
  router. The integration notes list what both leave out.

No script or patch of an ECO or metal change is tied to one layout: the post-route ECO is a stage of every build.
`signoff/pending` is empty; the open items are not checks of make's sign-off run. The mutation survivors left are listed
with their reasons in runs/mutants.rst.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the bench, mutation and coverage checks at both levels and the four-state reset check, takes the partition to
global placement with the flow check, holds it and the top's floorplan to their targets (and shows those checks
failing on bad inputs), and runs the early sign-off of both levels. Other targets:

| Command | Does |
| --- | --- |
| `make -k -j2 signoff` | both levels from RTL to GDS with the post-route ECO stage, the sign-off command on each (recorded in `runs/signoff.csv`), our own checks on the routed databases, the pin order, the port budgets, the top's abstract with its failing cases, and the hand-off (1 hour 57 minutes at 10 threads for release 1.2.1, with a CI run and the partition's release run beside it, on the machine named under Releases) |
| `make handoff` | the hand-off in `build/handoff` from the built levels, their sign-off, flat timing and the top's abstract, without building them: merged GDS, flat and per-level netlists, the top's abstract (LEF, late and early Liberty per corner in functional mode and scan shift), the partition's abstract (LEF, Liberty per corner, budget SDC, pin order), SPEF per corner, SDC of each level and mode standing alone, flat timing, and a manifest |
| `make top-lef`, `make top-views-lib`, `make top-views-shift-lib` | the top's LEF and its Liberty views at SS, TT and FF in functional mode and scan shift from the routed top, each checked against the routed database or flat timing |
| `make bench`, `make mutants` | the bench and the mutation check at both levels; the mutation and coverage checks of the top also run the crossing bench, the bench's core reset, ring reset and ring runs with a monitor bound into the spine that fails a run when a held set of the configuration handshake changes while the other domain may take it |
| `make flat-timing` | flat timing across both levels at SS, TT and FF in both modes, with the skew at partition port registers per row |
| `make latency-gates` | the bench's latency test on the routed top with the routed partition in all eight places |
| `make scan-shift`, `make top-scan-shift` | scan shift through every chain of the partition and of the top |
| `make reset-x` | the four-state reset simulation |
| `make pin-order`, `make port-budgets` | the generated pin order and port budget tables in `doc/`, from the routed levels |
| `make spine-units` | the plan's table of spine units, from the flow's synthesis with every module kept |
| `make measure-top` | the top's measurement tables in `build/measure/tables.rst`: hold endpoints and hold buffers per path class before the repair, after the tree and routed, clock arrivals on estimated and routed wires, what each SLVT cell buys, and the spine's power by group from the sign-off's per-instance power |
| `make place`, `make top-place` | the partition, or the partition's placed views and the top, to global placement |
| `make early` | the early sign-off of both levels |
| `make bump-map` | the top's bump map for the sign-off's IR drop |

Each own check has a failing case as a target of its own (`*-bad`).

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
| `doc/` | specification, plan, review table, integration notes and the generated pin order and port budgets |
| `runs/` | run table and records |
| `tests/` | bad inputs that our own checks must reject, the benches of the scan and reset checks, and the crossing monitor of the sign-off's crossing bench |
