Closing run of release 1.2.1
============================

Release 1.2.1 is the design of commit 3fb1223. It keeps the RTL of release 1.2 (commit 2c9d097) and the top's flow of
commit 23f2f9a, whose routing obstructions around every signal pin keep other nets' metal out of the openings that the
top's LEF leaves there (runs/pin_keepout_trials.rst). Its failing cases of the top's view checks cut every pin of their
port group (commit 77fcb17). Both levels were built from RTL to GDS by ``make -k -j2 signoff BUILD_THREADS=10`` in a
clean clone of that commit, its build folder a link to an empty folder under /var/cache and a copy of the
specification's folder beside the clone, on a replaced machine of the same kind (15 cores, 47 GB). A CI run ran beside
the partition's build, and the partition's release run beside the top's.

====================================================== ==========
Step                                                   Time
====================================================== ==========
Make's run started in the clone                        11:56
Partition GDS                                          12:26
Partition views                                        12:27
Top synthesis                                          12:29
Top clock tree and its repair                          12:38
Partition sign-off, recorded                           12:44
Top detailed route                                     12:59
Top GDS                                                13:12
Top LEF check                                          13:23
Top sign-off, recorded                                 13:51
Hand-off gathered; make's run ended                    13:53
====================================================== ==========

Make's run took 1 hour 57 minutes (11:56 to 13:53 on 23 December), without a stop, a failed target or a step by hand.
It remade ``signoff`` and gathered the hand-off. With the two generated files that the run changed committed
(commit a4b05ac), ``make handoff BUILD_COMMIT=3fb1223`` gathered it again from the clean clone
(runs/closing_build_7_manifest.txt).

Partition lpf_slice
-------------------

``signoff run -j 4 signoff/lpf_slice.toml --record``::

   SIGNOFF PASS lpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release bars, ``signoff run -j 4 signoff/lpf_slice.toml --release --out build/signoff/lpf_slice.release`` (13:08 to
13:24)::

   SIGNOFF PASS lpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's LEF, netlist and three Liberty views are byte for byte those of release 1.1 (the sums in
runs/closing_build_4_manifest.txt), and its figures are equal: setup +21.8 ps at SS, hold +14.9 ps at FF, 18.88 mW
at TT (estimate).

Top lpf_top
-----------

``signoff run -j 8 signoff/lpf_top.toml --record``, on the partition's signed-off views and GDS::

   SIGNOFF PASS lpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars, ``signoff run -j 8 signoff/lpf_top.toml --release --out build/signoff/lpf_top.release`` (14:20 to
14:44)::

   SIGNOFF PASS lpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. image:: closing7_top.png

The picture is drawn from this run's database by ``make -C flow top-picture``.

=================================== ================================= =================================
Figure                              Release 1.2.1                     Release 1.2
=================================== ================================= =================================
Spine cells at synthesis            33,249                            33,249
Hold buffers in the routed top      931 (867 at the tree, 64 at       1,034
                                    global route)
SLVT share                          328 of 32,448 cells, 1.0%         328 of 32,551 cells, 1.0%
Power at TT on the workload         158.55 mW, the spine 7.51 mW      158.56 mW, the spine 7.52 mW
Setup at SS                         +25.7 ps                          +19.2 ps
Hold at FF, TT and SS, functional   +10.6, +18.1 and +30.5 ps         +12.6, +22.2 and +36.5 ps
Hold in shift at FF, TT and SS      +10.6, +13.9 and +14.9 ps         not given in its record
Static IR drop with the bump map    1.07% VDD, 0.45% VSS (2%)         the same
Clock slew at TT                    33.2 ps (60 ps)                   32.9 ps
Port register skew, clk, SS         16.5 ps over 116 registers        16.2 ps
Wire                                231,233 um, 1,766 um on M7        231,282 um
Cell area                           4,251 um2                         4,261 um2
Crossings, bench, coverage, mutants 9 of 9; 1,999 per 1,000 cycles,   the same
                                    9 cycles; 99.7% and 99.3%; 93.3%
                                    and 90.0%
Scan shift                          11 chains, 23,512 flops           the same
Latency on the routed gates         9 cycles on every slice           the same
DRC, LVS, routing                   clean                             clean
=================================== ================================= =================================

Power figures are estimates, since the SRAMs have typical-only views. The closest setup path at SS runs inside the
spine, from ``gen_queue[1]``'s head data into the in-flight table. The closest hold at FF, in both modes, is the scan
link from ``u_counts.issued[127]`` into ``issued[120]``'s scan input; in shift mode at SS and TT it is ``scan_in[10]``
into the ring domain's ``transfer[71]``.

Detailed routing, with the pin keep-outs, settled after 7 iterations (violations 9,920, 1,122, 734, 22, 1, 1, 0).

Post-route ECO
--------------

The ECO stage read the routed top and found both corners short of its margins::

   ECO before repair: slow setup 25.7 ps, hold 14.0 ps
   ECO before repair: fast setup 365.3 ps, hold 10.6 ps
   ECO: margins missed at slow, fast
   ECO: 112 new or resized cells, 112 cells placed anew, 224 nets to route again

Its detailed route then stopped on a pin that it had not touched::

   [ERROR DRT-1231] Pin u_spine.u_counts.useless\[95\]$_SDFF_PP0_/SE does not have access point
   Error: eco_repair.tcl, 142 DRT-1231
   [WARNING FLW-0961] ECO session failed (child process exited abnormally); the routed database goes on unrepaired

As the stage is written, the flow went on with the detailed-routed database, unrepaired, and the sign-off judged it.
Every figure of this record is from that unrepaired database: the routed top holds the 931 hold buffers of the tree
and global-route repairs alone, and the top's hold at FF, 10.6 ps, is the ECO's figure before repair. Both bars are
met (0 ps at the top's sign-off, 10 ps across both levels in flat timing), but the stage did not do its work in this
run. The closing run of commit 23f2f9a gave the same figures before and after the ECO (runs/closing_build_6.rst),
so its ECO most likely failed in the same way; its log was lost with its machine. The cause and a remedy
(destroying the wires of the nets whose pins lack access, and routing again) were not tried.

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists, the partition's SPEF in all eight places:

====== ============= ============= ============ ====================
Corner Setup, func   Hold, func    Hold, shift  Port-register skew
====== ============= ============= ============ ====================
SS     +21.8 ps      +30.5 ps      +14.9 ps     25.6 to 33.7 ps
TT     +286.0 ps     +18.1 ps      +13.9 ps     25.4 to 32.7 ps
FF     +355.6 ps     +10.6 ps      +10.6 ps     25.5 to 31.4 ps
====== ============= ============= ============ ====================

The closest setup path at SS is inside the partition (``u_tags.lookup_line[3]`` into the write buffer), as in the
partition's own sign-off. Row 3 has the largest skew, the partition side the later one.

The top's own abstract
----------------------

``make top-lef``::

   M4 routed metal under obstructions or its own pin's opening    70268 shapes, 0 outside    pass
   M5 routed metal under obstructions or its own pin's opening    20652 shapes, 0 outside    pass
   M6 routed metal under obstructions or its own pin's opening    6667 shapes, 0 outside     pass
   M7 mesh tracks free over the whole die height                  1528 of 1528 free, 48 open runs pass
   TOP LEF CHECK: PASS

Its failing cases all failed, the foreign-via case among them::

   M5 routed metal under obstructions or its own pin's opening    20653 shapes, 1 outside (scan_in[4])   MISS
   TOP LEF CHECK: FAIL, 1 misses

The top's LEF is byte for byte that of release 1.1 (runs/closing_build_4_manifest.txt): the keep-outs are inside
the top's database alone.

``make top-views-lib`` and ``make top-views-shift-lib``: ``TOP VIEW CHECK PASS`` at SS, TT and FF in both modes,
every group within 0.00 ps of flat timing. The failing cases failed, the group cuts among them::

   SS   completion_in  hold  flat     76.44 ps view     81.44 ps difference  +5.00 ps within 1.00 ps at cpl_pid[7] MISS
   SS/shift scan_in        hold  flat     14.88 ps view     19.88 ps difference  +5.00 ps within 1.00 ps at scan_in[10] MISS

Other own checks
----------------

Each passed in make's run: the partition's floorplan and utilization check, the bump map against the built top, the SLVT
share (328 of 32,448 top cells, 1.0%), scan shift through every chain (23,512 flops), latency on the routed gates (9
cycles on every slice, bound 11), pin order, port budgets, and the hand-off's own checks (GDS, SDC read back alone, 12
of 12, flat netlist elaborated).

Measurements
------------

``make measure-top`` on this build wrote runs/measurements_1_2_1.rst. The ring inputs lost up to 26.5 ps of hold
from the tree's repair to routing, against the 20 ps allowed for them, and hold with 15.7 ps at FF. The spine's
registers on ``clk`` arrive 21.9 to 26.6 ps earlier at FF once routed than the tree's estimate (median per 40 um band).
