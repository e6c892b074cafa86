Top level to global placement
=============================

``lpf_top`` with the RTL of commit 683061a, flow of this commit, ``make -C flow top-place`` to global placement with
its report and global route. The partition views were written by ``make -C flow top-views FLOW_VARIANT=base`` from the
placed partition of the partition's own record (``STREAMS`` 14, outline 114.048 x 78.840 um), one corner a session,
with estimated wires and ideal clocks. Synthesis to global placement, report and global route take about 14 minutes at
5 threads. The run kept is variant ``noregion`` of the top's build.

Floorplan
---------

The die is 283.392 x 345.600 um. The rows sit at a pitch of 86.4 um with plain channels of 7.56 um, and the column
edges on their 1.728 um grid give side margins of 6.912 um and a spine of 41.472 um. The channels and the partition
columns have no cell rows, so we dropped the placement blockages that the floorplan put over the channels. They only
repeated the missing rows, and global placement counted them against any region as fixed area (below).

Spine region
------------

The plan puts the grant logic, queues, counts, epoch, ring node and configuration at the bottom of the spine, beside
the ``req_`` and ``cpl_`` pins. Without a region the placer spreads the spine's logic beside rows 0 to 2, where the
partitions' bundles arrive, and leaves row 3 of the spine nearly empty. We fenced the spine's cells into the bottom of
the spine with an odb region and group, above four rows left free for the bottom ports' buffers.

Flat synthesis names only the flops after their module, so the group took the flops found by ``u_spine.*`` (and the
two reset synchronizers) and every combinational cell joined to them through combinational logic, 31,637 cells and
4,145 um2. The spine's cells are twice the plan's 15,000, and row 3's share of the spine holds only 3,400 um2 of rows,
so no region at a usable density fits beside row 3. At 60% the region reached 177 um up the spine, at 50% 212 um.

We made five runs with the region. The first two used views of the partition's first ``STREAMS`` 14 placement
(117.504 x 80.460 um) and the RTL before commit 683061a.

- Global placement stopped with ``[ERROR GPL-0301] Utilization 346.709 % exceeds 100%``. The region's fixed area was
  5,584 um2, exactly the channel blockages over the partition columns. We removed them (see above).
- The buffers that timing-driven placement keeps join no group, so the placer put them outside the region, up to
  300 um from their cells. Setup failed by 6.6 ns.
- With placement keeping no buffers and ``repair_design`` after it, buffers landed between their pins, but the grant's
  select nets got chains of up to eight buffers. Setup failed by 449 ps, TNS -163.7 ns.
- Buffers whose nets reach region members alone (1,595 of 2,617) joined the group, were unplaced and placed again by
  an incremental placement. This is the run at 60% below.
- The same at 50%, with the incremental placement timing-driven.

Neither region run holds timing or routing, so the region and its hooks are not kept, and the flow places the spine
unfenced. The
plan's floorplan of the spine is therefore not met, and its clocking, with a branch to the spine's registers at the
bottom, rests on the same placement.

Results
-------

Slack is at SS with 5% OCV and 35 ps uncertainty, hold at FF, both with ideal clocks. The previous run is the first
top run, with views of the ``STREAMS`` 16 partition (120.960 x 83.160 um) and the RTL before completions were
registered at the port.

=========================================== ============== ============== ============== ==============
Item                                        Previous run   No region      Region 60%     Region 50%
=========================================== ============== ============== ============== ==============
Die (um)                                    297.2 x 345.6  283.4 x 345.6  283.4 x 345.6  283.4 x 345.6
Spine cells (um2)                           30,984 (4,098) 31,036 (4,125) 31,719 (4,185) 31,950 (4,205)
SLVT share of the spine's cells             not measured   14.2%          13.9%          13.8%
Setup WNS (worst slack), ps                 0 (+24.9)      0 (+10.7)      -66.9          -57.6
Setup TNS, ps                               0              0              -4,011         -3,240
Quota loop, worst slack, ps                 not measured   +25.1          -36.9          +6.0
Partition ``cand_`` into queues, ps         not measured   +649.1         +670.2         +628.9
Partition ``evt_`` into counts, ps          not measured   +833.6         +793.5         +851.5
Hold, ps                                    +15.4          +15.3          +9.6           +12.4
Global-route overflow                       0              0              135            135
Nets across the cut above row 3             355            357            760            680
Slice port buffers, farthest from pin (um)  not measured   6.6            16.2           9.8
=========================================== ============== ============== ============== ==============

In the run kept the worst endpoints are the issued counts, reached from a candidate queue's head through the grant,
and the quota loop has 25 ps to spare::

   +10.7  u_spine.gen_queue[6].u_queue.head_data[1]  ->  u_spine.u_counts.issued[141]
   +25.1  u_spine.u_inflight.at_quota[11]            ->  u_spine.u_inflight.at_quota[8]
  +649.1  u_slice_1 (cand_data[31])                  ->  u_spine.gen_queue[1].u_queue.head_data[31]
  +833.6  u_slice_7 (evt_pid)                        ->  u_spine.u_counts.event_pid[29]

In the region runs the grant paths lose up to 77 ps, and at 50% the worst path is the core reset's tree into the
configuration registers. In every run all 520 ``slice_`` port buffers stay in the side margins, none over a partition
column.

Global route
------------

The global route uses M2 to M7 with the flow's 25% derating and the mesh's third of M7 blocked. Usage and overflow
per layer:

===== ============== ============== ==============
Layer No region      Region 60%     Region 50%
===== ============== ============== ==============
M2    11.08%, 0      9.83%, 55      10.51%, 82
M3    19.60%, 0      20.47%, 30     21.01%, 33
M4    3.78%, 0       5.43%, 50      5.14%, 17
M5    9.35%, 0       9.84%, 0       11.45%, 0
M6    1.70%, 0       1.50%, 0       1.55%, 3
M7    1.29%, 0       1.00%, 0       1.73%, 0
===== ============== ============== ==============

The region runs overflow along both edges of the spine (x of 117 to 122 um and 160 to 165 um), where the partitions'
spine-side pins meet the dense region.

Of the 357 nets across the cut above row 3 in the run kept, 267 run between spine cells on both sides of the cut,
mostly between row 3's candidate queues and the request ports below it and the grant above it. Of the rest, 53 are the
broadcast and reset to the partitions, 18 are scan, 17 are row 3's candidate and event bundles rising to their logic,
and 2 are completion inputs. The count lies below the plan's estimate of about 413, and below the 310 usable M7 tracks, but it
is a different set of wires from the one the plan assumed. The router put them on M3 and M5, and M7 is 1.29% used.

.. image:: top_place.png

.. image:: top_congestion.png

The pictures come from ``make -C flow top-pictures FLOW_VARIANT=noregion``: the placement density over the partition
outlines, and the global route's congestion. The partitions read as full because M1 to M6 are blocked over them.

CI path
-------

CI places only the partition, so ``make -C flow top-early-synth`` synthesizes the top alone, with the partition as a
black box with its RTL's ports, and runs ``signoff run signoff/lpf_top.toml --early`` on that netlist. Its
``slice_views`` points at the synthesis results, which hold no partition views, so signoff judges the partition by its
RTL ports and says so. A full run still needs the views at their usual place. The black box keeps its default
``STREAMS`` as an instance parameter, which the timer cannot read, so the early run reads a copy of the netlist
without it. At 5 threads it took 229 s (synthesis 131 s) and gave::

   PASS  constrained  12 of 12 items passed, 89 s
         note: there is no Liberty yet for lpf_slice (...), so its paths, unconstrained endpoints and unclocked
         registers were not judged
   PASS  exceptions   2 of 2 items passed, 90 s
   PASS  sdc          21 of 21 items passed, 90 s
   SIGNOFF PARTIAL lpf_top (not signed off): 4 passed; not applicable: placement

Not run
-------

No clock tree, detailed placement or routing was run, so every slack rests on ideal clocks and estimated wires. The
partition views come from its placed database before its clock tree. The SRAM views inside the partition are typical
only, so every figure on a path through a partition is an estimate. Flat timing across both levels and the early check
on the placed top were not run.
