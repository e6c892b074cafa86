Longboat-PF implementation plan
===============================

Longboat-PF is the L3 prefetch engine of one eight-slice cluster, built in ASAP7 at 850 MHz. Eight copies of the
hardened slice partition ``lpf_slice`` sit in four mirrored pairs on either side of a vertical spine. The spine is the
top level's own logic in ``lpf_top``. It counts issued, useful and in-flight prefetches for 16 PIDs, throttles each PID
once an epoch and grants up to two candidates a cycle onto two request ports. The ports, registers and behaviour are
specified in the Longboat-PF interface note. This note gives the pipeline, floorplan, clocking, power and test plans,
and derives the main sizes and margins. Figures here are planning estimates unless a run is named.

Pipeline
--------

The partition takes one access a cycle in six stages, counted from the edge that samples ``obs_``.

===== ====================================================================================================
Stage Work
===== ====================================================================================================
1     Input register. The stride table read is issued with ``pc_hash[6:0]``.
2     Stride entry from the register file, bypassed by the entries of stages 2 and 3. New entry computed.
3     New entry written. Stream buffers matched, advanced, reloaded or allocated. Prefetched hits queued.
4     Issue select by priority among eligible buffers. Candidate registered.
5     Lookup slot: one tag lookup starts, reading both ways of one half. Pending writes drain to the other half.
6     Tag compare against bank data overlaid by the write buffer. Victim write queued, event and candidate registered.
===== ====================================================================================================

The spine adds three stages: the candidate queue, the grant into a skid buffer, and the request output register. The
uncontended latency from a ``slice_`` port to a ``req_`` port is therefore 9 cycles against the bound of 11, and the
two spare cycles are held for stages that closure may need.

The one-cycle loop of the design is the quota check. The in-flight count of each PID, and a registered flag for "at
quota" and "one slot left", are read by the grant stage, and the grant's increment is written back at the same edge,
so the next cycle's check sees it. The loop sits beside the request ports at the bottom of the spine.

Floorplan
---------

Partition
~~~~~~~~~

We size the partition outline from utilization. At the planned 24,000 cells of about 0.13 um2 each, the standard
cells take about 3,120 um2. The macros take 1,685 um2 (one register file of 8.36 x 33.6 um and four SRAMs of 8.36 x 42
um). At 53% utilization the core is then about 9,070 um2, which at 3:2 gives 116.6 x 77.7 um. We take 116 x 78 um as
the first outline, 289 rows of 0.27 um. The flow recomputes the outline from the first placed netlist once
``STREAMS`` is set, keeping the height a whole number of rows.

``STREAMS`` sizes the partition most. It was planned at 16 and is set to 14, the value whose first synthesis comes
nearest 24,000 cells (runs table, trial synthesis of the partition):

======= ===========================
STREAMS Cells at first synthesis
======= ===========================
13      22,707
14      23,578
15      25,350
16      26,327
======= ===========================

- West edge: the ``obs_`` pins in bit order. East edge: every spine-side pin, with ``clk`` at mid-height, ``rst_n``
  and ``scan_``. No pins north or south.
- Pins on M4 and M6 on a 0.192 um period, which is four M4 tracks and three M6 tracks, so one pin order serves both the
  R0 and MY placements.
- The register file sits near the west edge, close to the ``obs_`` pins that feed stage 1. The four tag banks sit in
  the east half, close to the spine-side pins that stage 6 drives. All five macros are flush with the south core edge,
  in R0 or MY, and each pin side faces a channel of at least 6 um.
- Routing M1 to M6. The power pins are the M6 straps.

Top
~~~

The die is built from west to east as a 6 um margin for the ``slice_`` port buffers, the left column (R0), the 40 um
spine, the right column (MY) and a 6 um margin. With 116 um partitions the die is 6 + 116 + 40 + 116 + 6 = 284 um
wide. The four rows sit at a pitch of 86.4 um, a multiple of 43.2 um, which is the least common multiple of the 0.27
um cell row, the 5.4 um strap pitch of M6 and M8 and the 0.192 um pin period. With 78 um partitions the plain channels
are 8.4 um, within the 10 um allowed, and the die is 4 x 86.4 = 345.6 um tall.

The spine's wiring need is set by the horizontal cut just above row 3. Across it run the candidate and event bundles
of the six partitions in rows 0 to 2 (56 wires each, 336 in all), their six credit returns, the 53 wires that
broadcast the throttle vector, the quota-full vector, configuration and reset, and the 18 ring wires. That is about
413 wires. The 40 um spine has 625 M7 tracks at the 0.064 um pitch. A third is reserved for the cluster mesh, which
leaves 417, and a global-route derating of 0.75 leaves about 310. M5, with 833 tracks across the spine, takes the
rest beside the spine's own logic.

Port budgets
------------

The top's ports carry the specification's budgets. The partition's budgets are derived so that one set holds in every
placement and both orientations.

================================= ========== ====================================================================
Partition ports                   External   Derivation
================================= ========== ====================================================================
``obs_`` inputs                   550 ps     the top's 470 ps at ``slice_`` plus the margin buffer and a wire of
                                             up to 20 um to the west edge
spine-side inputs, ``rst_n``      700 ps     spine flop clock to output, and up to 300 um of buffered M5 and M7
spine-side outputs                700 ps     the same wire back to a spine flop, and its setup time
================================= ========== ====================================================================

With 1,176 ps and 35 ps of uncertainty this leaves 441 ps inside the partition on each spine-side path, which is a
flop and a buffer. The flat timing run across both levels confirms the budgets with extracted parasitics.

Clocking
--------

``clk`` enters at the bottom centre and rises in the spine to a root at mid-height. A two-level vertical H-tree with
equal branches reaches a tap at each row, and each tap drives the two partitions' ``clk`` pins of its row over equal
wires. A fifth branch feeds the spine's registers, which are spread over the spine's height, through a chain of delay
buffers and a tree that the tree builder makes below it, so that the spine's registers are clocked about as late as
the partitions' registers behind their own tree. This keeps the registers on both sides of every partition port within
100 ps through the hierarchy at SS and FF, where a single trunk would clock row 0 about 160 ps after row 3. SRAM clock
pins hang on the register tree.

The H-tree is built by our own hook before the tree builder runs, as ``BUFx12`` buffers at fixed places on the spine's
centre line.

============================ ============================================ ==============================
Stage                        Place                                        Drives
============================ ============================================ ==============================
Trunk                        half the root's height                       the root
Root                         midway between rows 1 and 2                  two branches and the spine chain
Branch                       midway between the rows of its half          two row taps
Row tap                      level with its row's partition ``clk`` pins  the row's two ``clk`` pins
Spine chain                  below the root, four stages                  the spine's tree
============================ ============================================ ==============================

The partition's own tree puts its registers 168 to 244 ps behind its ``clk`` pin at SS (the view's minimum and maximum
clock tree path). With four spine chain stages, the clock arrivals printed after the tree is built put the spine's
registers at 486 to 519 ps at SS, inside the partitions' 451 to 527 ps (runs/top_route.rst).

Clock gates are the kit's integrated gating cell behind a wrapper, with its test enable on ``scan_en``. ``ring_clk``
has a tree of its own from the tree builder over the ring node's 593 registers.

Reset
-----

Each clock domain has one reset synchronizer of two flops with an asynchronous clear, followed by two plain flops.
All other flops have a synchronous reset driven from the second plain flop, so the assertion and the release of a reset
both leave a clocked flop and are timed. Each partition registers its ``rst_n`` once more. The partitions then clear
their SRAMs for 256 cycles, and the first access is accepted at edge 262 after the release of ``rst_n``.

Power
-----

The partition has M1 and M2 followpins, M5 and M6 straps, and M5 straps over each SRAM joining its M4 pins. The top
adds the same grid in the spine and margins, M8 straps directly over the partitions' M6 straps, M9 straps, and via
stacks through M7. The supply enters at bumps on M9, each rail's bumps on a 50 um grid with the two grids offset by 25
um, and each bump modelled as a pad of source points on the M9 straps under it.

The static drop limit of 3% per rail is shared between the levels, since their drops add: 2% at the top, from the bumps
to the partition pins and the spine's cells, and 1% in the partition. The macros are taken at 1.2 mW for each 256x32
SRAM and 1.8 mW for the 128x64 register file, which are estimates from abstract models.

Test
----

Every flop but the reset synchronizers' has a synchronous reset, so each can become a scan flop of the kit, which has
no asynchronous reset and only an inverting output. Our own odb scripts swap the flops after floorplan and stitch the
chains by location after global placement.

- Each partition has 4 chains. In each column the four partitions' chains are joined in series from row 0 down, which
  gives 8 partition chains at the top (``scan_in[7:0]``) and keeps scan wires off the spine's crossing.
- The spine has two core chains (``scan_in[8]`` and ``scan_in[9]``) and one ring chain (``scan_in[10]``), kept apart by
  clock domain.
- In shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

Verification
------------

The specification and a reference model come first. One self-checking top-level testbench, written from the
specification by an engineer who did not write the RTL, runs at most twelve short tests, and the partition's own
sign-off runs the same testbench on ``dut.u_slice_0``. The sustained workload, in which every prefetch is later used,
must show at least 1,900 requests per 1,000 cycles, and the latency test must show at most 11 cycles from a ``slice_``
port to a ``req_`` port on every slice. Each review finding has a test or run in the design review record.
