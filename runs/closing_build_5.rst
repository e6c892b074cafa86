Closing run of release 1.2
==========================

Release 1.2 is the design of commit 2c9d097. It changes the spine's RTL in the configuration handshake alone: the core
side of the handshake is reset by the ring domain's reset through a two-flop synchronizer on ``clk``, and a core reset
only stops new exchanges, so that the ring never takes a status set that the core is changing. Both levels were built
from RTL to GDS by ``make -k -j2 signoff BUILD_THREADS=10`` in a clean clone of that commit, with its build folder a
link to an empty folder under /var/cache and a copy of the specification's folder beside the clone, on the same kind of
machine as release 1.1 (15 cores of an AMD EPYC, 47 GB). A CI run of the same commit ran beside the partition's build,
and the partition's release run and our measurement sessions beside the top's.

====================================================== ==========
Step                                                   Time
====================================================== ==========
Make's run started in the clone                        02:31
Partition GDS                                          03:16
Partition views                                        03:17
Top synthesis                                          03:20
Top clock tree and its repair                          03:31
Partition sign-off, recorded                           03:37
Top detailed route                                     04:01
Top GDS, after the post-route ECO                      04:26
Top sign-off, recorded                                 05:23
Make's run ended                                       05:23
====================================================== ==========

Make's run took 2 hours 52 minutes (02:31 to 05:23 on 23 December), against 2 hours 10 minutes for release 1.1 with
less beside it. It went through without a stop or a step by hand, and make reported three failed targets, all our own
checks of the top's abstract (below): ``top-lef-final``, ``top-views-bad-final`` and ``top-views-shift-bad-final``. So
make did not remake ``signoff``, and the hand-off, its last step, was not gathered.

Partition lpf_slice
-------------------

``signoff run -j 4 signoff/lpf_slice.toml --record``::

   SIGNOFF PASS lpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's RTL did not change. Its netlist, LEF and three Liberty views are byte for byte those of release 1.1
(compared with the sums in runs/closing_build_4_manifest.txt), and its sign-off figures are equal: setup +21.8 ps at
SS, hold +14.9 ps at FF, power 18.88 mW (estimate).

Top lpf_top
-----------

``signoff run -j 8 signoff/lpf_top.toml --record``, on the partition's signed-off views and GDS::

   SIGNOFF PASS lpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: closing5_top.png

The picture is drawn from this run's database by ``make -C flow top-picture``.

=================================== ================================= =================================
Figure                              Release 1.2                       Release 1.1
=================================== ================================= =================================
Spine cells at synthesis            33,249                            33,841
Hold buffers, flow and ECO          1,034                             996
SLVT share                          328 of 32,551 cells, 1.0%         459 of 33,545 cells, 1.4%
Power at TT on the workload         158.56 mW, the spine 7.52 mW      158.58 mW, the spine 7.54 mW
Setup at SS                         +19.2 ps                          +35.4 ps
Hold at FF, TT and SS, functional   +12.6, +22.2 and +36.5 ps         +14.0, +21.5 and +34.6 ps
Static IR drop with the bump map    1.07% VDD, 0.45% VSS (2%)         1.07%, 0.45%
Clock slew at TT                    32.9 ps (60 ps)                   51.0 ps
Port register skew, clk, SS         16.2 ps over 116 registers        14.5 ps
Die                                 290.304 x 345.600 um, 100,329 um2 the same
Crossings                           9 of 9 items                      the same scheme list less the
                                                                      ring reset's synchronizer
Mutants caught                      28 of 30 (93%), control 18 of 20  the same
Coverage of lines and branches      99.7% and 99.3% by the main bench the same
Bench                               1,999 requests per 1,000 cycles,  the same
                                    9 cycles latency
Scan shift                          11 chains, 23,512 flops           11 chains, 23,510 flops
Latency on the routed gates         9 cycles on every slice           the same
Bump map against the built top      unchanged                         unchanged
DRC, LVS, routing                   clean                             clean
=================================== ================================= =================================

Power figures are estimates, since the SRAMs have typical-only views. The closest setup path at SS is now inside the
spine, from one candidate queue's head into the next queue's tail data (``gen_queue[1]`` to ``gen_queue[2]``), and the
closest hold at FF is the ``slice_`` input ``slice_data[319]`` into ``u_slice_4`` through the partition's derated
view, which flat timing reads at 14.0 ps overall. The scan shift count has two more flops, the synchronizer of the
ring's reset on ``clk``.

The tree stage's repair inserted 867 hold buffers and global route 64. The post-route ECO ran::

   ECO before repair: slow setup 18.5 ps, hold 13.5 ps
   ECO before repair: fast setup 366.1 ps, hold 10.7 ps
   ECO: margins missed at slow, fast
   ECO: 103 new or resized cells, 103 cells placed anew, 206 nets to route again

Its log reports 30 inserted hold buffers, while the routed database holds 1,034 instances named hold<N>, 73 more than
the three repairs report, as in release 1.1 (where 11 were unaccounted); the cause was not looked into. Sign-off then
read hold at FF at +12.6 ps, so the ECO did not reach its 14 ps margin; the sign-off bar is 0 and the plan's 10 ps
across both levels holds in flat timing (below).

The sign-off's ``crossings`` check finds the new crossing, ``u_ring_reset.pipe_n[1]`` into
``u_spine.u_config_core.u_ring_reset_sync.stage1``, under its synchroniser entry. Its ``coverage`` and ``mutants``
checks ran the crossing bench as well; the main bench alone catches 93.3% and 90.0%, the same survivors 7, 26, 97 and
103 as before (runs/mutants.rst).

The sign-off's ``record`` wrote the top's new figures to runs/signoff.csv, and ``make port-budgets`` wrote the port
budget table from the new top. The clone held these two changed files at the end of make's run, and both are committed
with this record.

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists, the partition's SPEF in all eight places:

====== ============= ============= ============ ==================== ====================
Corner Setup, func   Hold, func    Hold, shift  Port-register skew   Release 1.1 hold,
                                                                     func and shift
====== ============= ============= ============ ==================== ====================
SS     +19.2 ps      +36.5 ps      +36.5 ps     25.0 to 35.2 ps      +34.6 and +34.6 ps
TT     +287.2 ps     +22.2 ps      +22.2 ps     24.5 to 33.9 ps      +21.5 and +21.5 ps
FF     +356.2 ps     +14.0 ps      +14.0 ps     24.6 to 32.4 ps      +14.0 and +14.0 ps
====== ============= ============= ============ ==================== ====================

Row 3 has the largest skew, the partition side the later one, within the 100 ps allowed.

The top's own abstract
----------------------

``make top-lef`` missed once::

   M5 routed metal under obstructions or its own pin's opening    20404 shapes, 1 outside (net2158)   MISS
   TOP LEF CHECK: FAIL, 1 misses

``net2158`` runs from the buffer ``wire2159``, placed at (132.786, 0.270) um beside the south edge, to
``u_slice_0/scan_in[3]``. Its via stack at x 132.816 to 132.840 um, y 0.309 to 0.363 um lies within the opening that
the check grows around the ``scan_in[3]`` pin (132.864 to 132.888 um, 0 to 0.240 um) by the M5 spacing. The LEF
cannot obstruct that area without closing the pin, so a chip router that reaches ``scan_in[3]`` from the north could
come closer to our via than the spacing allows. Release 1.1's routing had no such shape. Every other line of the check
passed: 679 of 679 signal pins, 1,528 of 1,528 mesh tracks free, 3,008 of 3,008 other M7 tracks blocked. The routing
was not changed, so this miss is open.

``make top-views-lib`` and ``make top-views-shift-lib``: ``TOP VIEW CHECK PASS`` at SS, TT and FF in both modes.
Their failing cases failed as targets in make's run because they cut the hold of fixed pins, ``cpl_pid[4]`` and
``scan_in[10]``, which were each group's closest in release 1.1. The check compares each group's worst pin, and here
those are ``cpl_pid[7]`` and ``scan_in[8]``, so cutting the old pins changed nothing that it reads. The cases now take
the pin from the build's own figures (commit after 2c9d097, Makefile only), and run again by hand on this build they
missed as expected::

   SS   completion_in  hold  flat     76.89 ps view     79.39 ps difference  +2.50 ps within 1.00 ps at cpl_valid[1] MISS
   SS/shift scan_in        hold  flat     48.49 ps view     53.49 ps difference  +5.00 ps within 1.00 ps at scan_in[8] MISS

Once ``cpl_pid[7]`` is cut by 5 ps, the view's worst in that group is the next pin, ``cpl_valid[1]``, 2.50 ps above
the flat figure. This shows a weakness of the check: a wrong figure at a pin that is not its group's worst is not seen.

Hand-off
--------

``make handoff`` run by hand after make's run stopped at its first check::

   HANDOFF FAIL: build/top_lef/check.log does not pass

No hand-off of release 1.2 was gathered. The last complete hand-off is release 1.1's
(runs/closing_build_4_manifest.txt).

Release bars
------------

::

   signoff run -j 4 signoff/lpf_slice.toml --release --out build/signoff/lpf_slice.release   (03:54 to 04:16)
   SIGNOFF PASS lpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 12 signoff/lpf_top.toml --release --out build/signoff/lpf_top.release      (05:23 to 05:47)
   SIGNOFF PASS lpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``record`` against the clone's runs/signoff.csv as the recorded runs had written it, which is the file
committed with this record.

Measurements
------------

``make measure-top`` on this build wrote runs/measurements_1_2.rst. The ring inputs lost up to 23.7 ps of hold from
the tree to routing (20 ps allowed for), and hold 18.0 ps at FF. The routed H-tree reaches the partition pins 18 to
22 ps earlier at FF than its estimate at the tree stage, and the spine's registers about as much. Of the 328 SLVT
cells, 312 would keep 30 ps of setup or more if swapped alone to LVT.

CI
--

``.ci/run`` on a clean clone of commit 2c9d097 with a copy of the specification's folder beside it and an empty HOME,
at nice 10, beside the partition's build: 16 steps passed, none failed, in 12 minutes 49 seconds. The same on commit d2bee59,
which holds this record, with the machine otherwise idle: 16 passed in 10 minutes 7 seconds.

Not run or not seen
-------------------

- The top's LEF misses once (above), and no hand-off was gathered.
- A ring reset alone relies on three ``clk`` periods being shorter than one ``ring_clk`` period. The crossing bench
  runs at the rated clocks only.
- The SLVT cells that the repair placed were not given back to LVT.
- The top's LEF was tried with OpenROAD's router only, and the top's Liberty views do not model scan capture.
- SRAM figures rest on the kit's typical-only abstract views and are estimates.
