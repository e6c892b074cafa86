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
so the next cycle's check sees it. Its place in the spine, and the latency as placed, are given with the spine's
floorplan below.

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
are 8.4 um, within the 10 um allowed, and the die is 4 x 86.4 = 345.6 um tall. As built, the column edges sit on a
1.728 um grid, which gives margins of 6.912 um and a 41.472 um spine, and the routed partition of 115.776 x 79.110 um
gives channels of 7.29 um and a die of 286.848 x 345.6 um (runs/top_route.rst).

We sized the spine's width for the grant logic at its bottom, where every wire from rows 0 to 2 would cross the
horizontal cut just above row 3: the candidate and event bundles of those six partitions (56 wires each, 336 in all),
their six credit returns, the 53 wires that broadcast the throttle vector, the quota-full vector, configuration and
reset, and the 18 ring wires, about 413 wires. The 40 um spine has 625 M7 tracks at the 0.064 um pitch. A third is
reserved for the cluster mesh, which leaves 417, and a global-route derating of 0.75 leaves about 310. M5, with 833
tracks across the spine, takes the rest beside the spine's own logic. As placed (next section) the grant sits above that
cut, with the queues of rows 0 to 2 beside or above it, so the cuts carry mostly the spine's own nets. On the routed top
(read from its database) the cut above row 3 carries 360 nets (271 between spine cells, 86 to partition pins, 3 to
ports) and the busiest cut, above row 2, carries 661 (584 between spine cells, 77 to partition pins). The top routes
without overflow or violations. Routing obstructions around each signal pin keep other nets out of the opening that
the top's abstract leaves there (integration notes, LEF).

Spine
~~~~~

The spine was planned at about 15,000 cells, the specification's estimate, with no figure per unit. The flow's flat
synthesis of the top (``SYNTH_HIERARCHICAL = 0``, variant ``base``) gives 31,636 cells of the top's own, 4,090 of them
flops, and that is the size the spine's rows must hold. The flat netlist names only the flops after their unit, so the
split by unit comes from a synthesis with the flow's settings and every module kept (``scripts/spine_units.sh``, which
reruns that synthesis and writes the tables below):

.. The text and the two tables down to the next comment are the output of scripts/spine_units.sh.

Generated by ``scripts/spine_units.sh`` from the RTL of commit 683061a: the flow's synthesis with every module kept
(variant ``spine_units``) and its flat synthesis report (variant ``base``). Cells exclude the eight partitions.

================================ ==================================== ====== ===== =========
Unit                             Instance                              Cells Flops Area, um2
================================ ==================================== ====== ===== =========
Candidate queues                 ``gen_queue[0:7].u_queue``            4,824   792     574.7
Grant                            ``u_grant``                           1,901     8     213.7
Request ports                    ``gen_port[0:1].u_port``              1,222   298     174.6
In-flight counts and quota flags ``u_inflight``                        5,017   188     530.6
Drain window                     ``u_drain``                             181    17      20.7
Epoch counts and snapshot        ``u_counts``                         11,135 1,592   1,381.5
Epoch and throttle levels        ``u_epoch``                           4,460   213     490.4
Drop counters and status         ``u_status``                          2,325    58     209.3
Core copy of the configuration   ``u_config_core``                     1,478   327     189.7
Ring side of the handshake       ``u_config_ring``                     1,440   327     188.9
Ring registers                   ``u_ring_regs``                       1,406   188     164.1
Ring node                        ``u_ring_node``                         315    74      43.1
Reset synchronizers              ``u_core_reset``, ``u_ring_reset``       16     8       3.2
Top level's own cells            ``lpf_top``                               5     0       0.3
Total                                                                 35,725 4,090   4,184.8
================================ ==================================== ====== ===== =========

=============== ============ ====== ==========
Cells           Hierarchical   Flat Difference
=============== ============ ====== ==========
Flops                  4,090  4,090          0
Inverters              4,699  2,657      2,042
Buffers                3,136  2,541        595
Tie cells                  3      2          1
Other logic           23,797 22,346      1,451
Total                 35,725 31,636      4,089
=============== ============ ====== ==========

.. End of the output of scripts/spine_units.sh.

With no estimate per unit, each unit is measured against what its function needs.

- Every spine register has a synchronous reset and most have a load enable, and the flop that the flow maps to
  (``DFFHQNx1``) has neither, nor a true output. The units that are mostly storage (queues, request ports and the two
  configuration copies) take 4 to 6 cells a flop for that reason.
- Candidate queues: two 48-bit entries with their valid and credit bits per partition (99 flops), as the architecture
  gives them. The head also selects between the tail and the arriving candidate.
- Grant: only the round-robin pointer is a register. The cells are the two 48-bit selects over eight heads, the PID
  decode and pairwise PID compares of the heads, and a second-grant search for each of the eight possible first grants,
  run in parallel so that only a one-hot select follows the first grant on the quota loop.
- Request ports: two skid entries and the output register, 48 bits each, per port.
- In-flight counts and quota flags: an 8-bit count and two flags per PID, ``thr_full`` and the completion registers. For
  each PID the five counts from two below to two above, and their ten quota compares, are prepared from registers, and
  the late grant and completion signals only select among them. That costs about 300 cells a PID and is what closes the
  one-cycle loop.
- Drain window: a 16-bit counter and its compare.
- Epoch counts and snapshot: a third of the spine. Three 16-bit saturating counts per PID (768 flops) and their snapshot
  (768 flops). Each PID compares all eight registered events with its number, counts the useful and useless matches with
  two eight-input population counts and adds them in, and prepares its issued count plus one and plus two for the grant
  to select.
- Epoch and throttle levels: three shift-and-add products of a 16-bit count by a 5-bit threshold, their compares with
  the scaled useful count, the minimum-issued compare, the select of one PID's counts and level, and the 20-bit epoch
  counter.
- Drop counters and status: three 16-bit drop counters and the select of one PID's 56 status bits by ``STAT_PID``.
- Core copy and ring side of the handshake: the 188-bit configuration is held three times (ring registers, ring side
  while acknowledged, core copy) and the 136-bit status set twice, so that no bit crosses between the clocks while it
  changes. With the ring registers these are 842 flops.
- Ring registers: the configuration bits with their write decode, and the read select over 34 register numbers.
- Ring node: five 8-bit stages, the read reply and the output register.

The units sum to 4,089 cells (12.9%) more than the flat count. The flops agree, so neither run loses or merges a
register across a boundary, and the difference is the cost of the boundaries:

- Inverters. The flop has only an inverted output. Within one module the mapper folds that inversion into the gates that
  read the flop, but an output port must carry the true value, so the kept hierarchy puts an inverter behind most
  registered outputs and at many inputs.
- Buffers. Each module buffers its own nets of high fanout, so a port net that fans out on both sides gets a tree on
  each side.
- Other logic. Gates on the two sides of a port are not merged into one complex gate or restructured together, as
  between the grant and the in-flight update, or between the snapshot counts and the epoch and status selects.

Each unit's figure therefore includes its share of that cost, most in the units with many registered outputs. The
floorplan uses the flat count.

The units are placed as follows on the routed top of runs/top_route.rst (variant ``base``), read from its database
with OpenROAD. Heights are from the bottom edge, as the 10th to 90th percentile of each unit's flops. Row 3 spans 0 to
79.1 um, row 2 86.4 to 165.5 um, row 1 172.8 to 251.9 um and row 0 259.2 to 338.3 um.

=============================== ================ =========================================
Unit                            Flops at (um)    Beside
=============================== ================ =========================================
Core reset synchronizer         10 to 12         bottom edge, by ``rst_n``
Request ports                   46 to 76         row 3
Queues of row 3                 68 to 83         top of row 3
Queues of row 2                 84 to 108        foot of row 2
Grant (round-robin pointer)     88 to 90         foot of row 2
In-flight counts and flags      99 to 149        row 2
Drop counters and status        103 to 219       rows 2 and 1
Core copy, ring side            118 to 223       rows 2 and 1
Ring registers                  123 to 203       rows 2 and 1
Queues of row 1                 86 to 230        rows 2 and 1, medians 177 and 179 um
Queues of row 0                 177 to 258       row 1, medians 184 and 243 um
Epoch and throttle levels       180 to 231       row 1
Epoch counts and snapshot       157 to 289       rows 1 and 0
Ring node                       207 to 339       row 1 up to the top edge
Ring reset synchronizer         328 to 344       top edge, by ``ring_rst_n``
=============================== ================ =========================================

Each queue sits in the half of the spine next to its partition, and the placer draws the queues toward the grant that
reads them rather than toward their rows. The counts, the epoch and the configuration have no tight path to the ports
and fill the spine beside rows 0 and 1, and the ring node reaches up to the ring pins. The region at the bottom of the
spine that this plan first asked for held neither timing nor routing (runs/top_place.rst), so the flow places the spine
unfenced.

The quota loop (the flags and counts of ``u_inflight``, through the grant and back) sits beside the foot of row 2. The
cells on the worst path to each of its 176 endpoints lie 91 to 167 um above the bottom edge (median 104 um) across the
width of the spine. In a timing session in OpenROAD on the routed database with its extracted parasitics the loop has
+37.4 ps at SS, where the whole top's worst is +35.6 ps, as in sign-off. The request ports lie 15 to 120 um below the
loop, and a path from a queue head through the grant into a skid buffer covers that distance in its cycle.

The latency bound counts register stages, and the placement changes wire lengths, not stages. Counting edges from the
one that samples ``obs_``, with the worst setup slack at SS into each stage on the routed top:

====== ======================================= ================== ==============================================
Edge   Register loaded                         Placed at          Worst slack into it
====== ======================================= ================== ==============================================
1 to 6 partition stages 1 to 6, the ``cand_``  partition          partition sign-off
       output register at edge 6
7      candidate queue head                    68 to 258 um       +47.2 ps through the grant's pop, +581.1 ps
                                                                  from the partitions (``u_slice_3``)
8      skid buffer of a request port, through  46 to 76 um        +72.9 ps
       the grant at 91 to 167 um
9      request output register                 46 to 76 um        +208.6 ps from ``req_ready``, and +337.4 ps
                                                                  from it to the ``req_`` pins
====== ======================================= ================== ==============================================

The access is at the ``slice_`` port in the cycle before edge 1 and its request is at the ``req_`` port after edge 9,
which is the 9 cycles of the pipeline above. The farthest pair is row 0's. Its candidate bundles run up to 160 um down
the spine to queues at 177 to 258 um and arrive with +593.1 and +657.7 ps to spare, so every stage holds in one cycle
and the uncontended latency stays at 9 cycles against the bound of 11, with the two spare cycles unused. The bench's
latency test in the top's sign-off measures 9 cycles on every slice.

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
wires. A fifth branch feeds the spine's registers through a chain of delay buffers and a tree that the tree builder
makes from the end of the chain, so that the spine's registers are clocked about as late as the partitions' registers
behind their own tree. This keeps the registers on both sides of every partition port within 100 ps through the
hierarchy at SS and FF, where a single trunk would clock row 0 about 160 ps after row 3. SRAM clock pins hang on the
register tree.

The H-tree is built by our own hook before the tree builder runs, as ``BUFx12`` buffers at fixed places on the spine's
centre line.

============================ ============================================ ==============================
Stage                        Place                                        Drives
============================ ============================================ ==============================
Trunk                        half the root's height                       the root
Root                         midway between rows 1 and 2                  two branches and the spine chain
Branch                       midway between the rows of its half          two row taps
Row tap                      level with its row's partition ``clk`` pins  the row's two ``clk`` pins
Spine chain                  four stages 2 um apart below the root        the spine buffer
Spine buffer                 below the chain                              the spine's tree
============================ ============================================ ==============================

As built, the root sits 169.0 um above the bottom edge and the spine buffer at 155.2 um. The spine's tree therefore
starts among the spine's core-clock registers, which are placed from the core reset synchronizer at 10 um to the epoch
counts at about 300 um, and beside the upper end of the quota loop (91 to 167 um). It reaches the request ports about
100 um below it and the counts about 145 um above it.

The partition's own tree puts its registers 168 to 244 ps behind its ``clk`` pin at SS in the first build and 177 to
217 ps in the closing build (the view's minimum and maximum clock tree path). With four spine chain stages, the clock
arrivals printed after the tree is built put the spine's registers at 483 to 507 ps at SS, inside the partitions' 451
to 527 ps, in the first build (runs/top_route.rst), and at 512 to 535 ps against the partitions' 463 to 503 ps in the
closing build of release 1.0 (runs/closing_build.rst), whose partition pins are clocked at 286.1 to 286.4 ps. The
port-register skew that flat timing measures stays within 30 ps per row in both. On the routed database of release 1.0
the quota loop's registers are clocked at 482.8 to 501.3 ps and the request ports' at 482.2 to 490.9 ps at SS. In the
closing build of commit 8df9b9b (runs/closing_build_2.rst) the tree stage put the pins at 286.3 to 286.5 ps and the
spine's registers at 483.0 to 514.1 ps; routed, flat timing read the pins at 272.0 to 292.4 ps, the spine's registers
at 444.2 to 473.0 ps and the partitions' at 457.3 to 512.7 ps at SS, so the port-register skew grew to 24.9 to 53.6 ps
per row, largest in row 2, within the 100 ps bound.

In release 1.1 the H-tree's trunk, root and branch nets route at twice the spacing, and the tree builder's leaves
are BUFx6f with no dummy loads, which took the spine's clock network from 3.27 mW to 2.43 mW at TT (estimates). In the
closing run of release 1.1 the tree stage put the pins at 286.1 to 286.4 ps and the spine's registers at 475.7 to
506.8 ps at SS, and flat timing read the port-register skew at 22.9 to 29.4 ps per row at SS, alike in every row. The
Hold margin section compares the H-tree's estimate with its routed arrivals.

Clock gates are the kit's integrated gating cell behind a wrapper, with its test enable on ``scan_en``. ``ring_clk``
has a tree of its own from the tree builder over its 593 registers (ring node, ring registers, ring side of the
handshake and the ring reset synchronizer), which are placed from 118 um up to the ring pins on the top edge.

Hold margin
~~~~~~~~~~~

Hold must keep at least 10 ps of slack at FF in sign-off and in flat timing across both levels, in both modes. The
flow repairs hold on estimated wires twice, after the tree and at global route, and a post-route ECO stage repairs
what routing leaves below its own margin on the extracted routed database. Each margin is the target plus a loss
measured between the repair and the routed block.

Partition. Its first routed build repaired hold at global route with 15 ps and lost 4.6 ps by sign-off, and flat
timing reads hold inside the partition 4 to 6 ps worse than the partition's own timing. The partition repairs with
20 ps, which leaves about 15 ps after the first loss, enough for the target and the flat loss. Its input checks in the
timing view are written again from the derated paths inside it, since ``write_timing_model`` leaves out the SDC's
derates: at ``obs_data[61]`` the view's hold constraint read 72.9 ps where the derated paths give 82.1 ps. The view
script checks that the same rule without derates gives the written figures to within 0.01 ps.

Top. Release 1.0.1 repaired the top with 30 ps at every endpoint and 42 ps at the partitions' clock pins, for the
14.5 ps lost on the completion port in the first routed build and the 24.2 ps lost at ``obs_data[61]`` to the H-tree's
routed wires in release 1.0.
It carried 7,246 hold buffers, 18.6% of its cells. ``make measure-top`` on its closing build counts them by path
class, with the slack of each endpoint before the repair and the loss from the tree's repair to the routed top
(runs/measurements_1_0_1.rst):

=================== ============== ============== ============ ====================
Class               Below 10 ps    Below 30 ps,   Hold buffers Loss, 99% and max
                    before repair  42 ps at pins               (ps)
=================== ============== ============== ============ ====================
Scan shift          308            3,865          5,810        4.0, 15.6
Spine on ``clk``    0              65             43           3.0, 12.1
Spine on ring_clk   1              37             12           3.5, 9.8
``slice_`` inputs   0              520            1,353        19.0, 19.1
Completion          1              6              22           26.9, 26.9
Request-ready       1              2              3            15.1, 15.1
Ring inputs         0              1              3            19.6, 19.6
=================== ============== ============== ============ ====================

The blanket margin, not the design, made most of the buffers: 311 endpoints were below the target before the repair.
Four findings set the margins of release 1.1.

- The spine's own paths, scan shift included, lose at most 4 ps for 99% of their endpoints. The flow's margin is
  therefore 14 ps, the target and that loss. The ECO repairs the few endpoints that lose more.
- The completion, request-ready and ring inputs run from the die's edge over long wires, which the estimate puts on
  the average layer. On ``cpl_pid[4]`` the estimated wire carried 19.6 fF and the routed one 11.7 fF, so the path
  was 27 ps faster routed than the repair saw it. Each group's minimum input delay is lowered in the flow's SDC by its
  loss less 4 ps: 23 ps for the completion inputs, 11 ps for request-ready and 16 ps for the ring inputs. In the
  second trial build these margins cost 44 hold buffers.
- The H-tree's routed wire from the root to the lower branch carried half again the coupling capacitance of the one to
  the upper branch, so rows 2 and 3 were clocked 16 to 21 ps after their estimate at FF while the spine's registers
  kept theirs. The trunk, root and branch nets now route at twice the spacing. In the second trial build
  (runs/release_1_1_trials.rst) the eight clock pins arrived 15.2 to 18.8 ps before the estimate at FF and the spine's
  registers 17.7 ps before it, since the root's net is common to both, so against the spine the pins moved by -1.1 to
  +2.5 ps. The ``slice_`` inputs lost at most 1.4 ps, and the extra hold uncertainty at the partitions' clock pins
  was removed.
- The scan chains join neighbouring registers. Before the repair the spine's 4,086 links held 19.3 ps at the median
  and 308 were below 10 ps, 166 of them because the capture register is clocked more than 2.5 ps after the launch
  register. A margin of 14 ps repairs about 780 links, where 30 ps repaired 3,865.

The post-route ECO times every endpoint as sign-off does, with the project's 8 ps of uncertainty and the inputs'
minimum delays at 0 from the routed top's mean clock arrival, each corner with its own parasitics. It repairs hold
below 14 ps and routes again only the nets that it changed. In the second trial it found 8.6 ps at FF, inserted 9
buffers and routed 18 nets again, after which flat timing read 10.9 ps, 1.1 ps under the ECO's margin of 12 ps then.
The margin is now 14 ps for that residual. The ECO's detailed route still passes over the whole block once, which
took 20 minutes at 6 threads in that trial.

The closing run of release 1.1 (runs/closing_build_4.rst, runs/measurements_1_1.rst) repaired 818 endpoints after the
tree and ended with 996 hold buffers: 766 on scan shift, 181 on the ``slice_`` inputs and 40 on the completion inputs.
Its spine was clocked earlier against the partitions than in the trial, so the ``slice_`` inputs needed repair again,
and they lost at most 1.4 ps to routing. Its eight clock pins arrived 19.8 to 23.0 ps before the tree stage's estimate
at FF and the spine's registers 21.5 to 25.0 ps before it, band by band, so that against each other the two sides of
the partition ports moved by at most about 5 ps. The ECO found 9.0 ps at FF and repaired it with 64 new cells and 128
nets routed again, in 12 min 57 s of detailed routing at 10 threads. Sign-off then read +14.0 ps of hold at FF at the
top and flat timing +14.0 ps in both modes. The ring inputs lost up to 24.4 ps in that run, more than the 20 ps that
their margin allows for, and still held with 25.8 ps at FF.

In the closing run of release 1.2.1 (runs/closing_build_7.rst, runs/measurements_1_2_1.rst) the tree stage inserted
867 hold buffers and global route 64. The ECO found 10.6 ps at FF and sized a repair of 112 cells, but its detailed
route stopped with DRT-1231 on a pin that it had not touched, and the flow went on with the routed database as it
was. Sign-off and flat timing both read +10.6 ps at FF, which meets the 10 ps across both levels without the ECO's
residual repair. The ring inputs lost up to 26.5 ps in that run and held with 15.7 ps at FF.

Reset
-----

Each clock domain has one reset synchronizer of two flops with an asynchronous clear, followed by two plain flops.
All other flops have a synchronous reset driven from the second plain flop, so the assertion and the release of a reset
both leave a clocked flop and are timed. The core side of the configuration handshake is the exception. Its request
flop is reset by the ring's reset through a synchronizer on ``clk``, and its status set and synchronizers have no reset,
so that a core reset never changes the set while the ring may be taking it. Each partition registers its ``rst_n`` once
more. The partitions then clear
their SRAMs for 256 cycles, and the first access is accepted at edge 262 after the release of ``rst_n``.

Power
-----

The partition has M1 and M2 followpins, M5 and M6 straps, and M5 straps over each SRAM joining its M4 pins. The top
adds the same grid in the spine and margins, M8 straps directly over the partitions' M6 straps, M9 straps, and via
stacks through M7. The supply enters at bumps on M9, each rail's bumps on a 50 um grid with the two grids offset by 25
um, and each bump modelled as a pad of source points on the M9 straps under it.

The static drop limit of 3% per rail is shared between the levels, since their drops add: 2% at the top, from the bumps
to the partition pins and the spine's cells, and 1% in the partition. The specification takes each 256x32 SRAM at
1.2 mW and the 128x64 register file at 1.8 mW, estimates from abstract models. The IR-drop runs of both levels count
the SRAMs at their Liberty power instead, 2.42 mW for ``fakeram7_256x32`` and 4.71 mW for ``fakeregfile_128x64`` at TT
on the workload (typical-only views, so also estimates). That is above the specification's figures, so the drop found
at both levels is an upper bound.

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
specification without reading the RTL, runs at most twelve short tests, and the partition's own
sign-off runs the same testbench on ``dut.u_slice_0``. The sustained workload, in which every prefetch is later used,
must show at least 1,900 requests per 1,000 cycles, and the latency test must show at most 11 cycles from a ``slice_``
port to a ``req_`` port on every slice. Each review finding has a test or run in the design review record.
