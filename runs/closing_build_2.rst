Closing build of commit 8df9b9b
===============================

Both levels were built from RTL to GDS by ``make -k -j2 signoff BUILD_THREADS=10`` in a clean clone of commit 8df9b9b,
with its build folder a link to an empty folder under /var/cache, on a newly started machine. The run went through
without a stop, a restart or a step by hand: synthesis of the partition at 13:41, the partition's GDS at 14:20 and its
views at 14:23, the top's GDS at about 15:14, the top's sign-off from 15:22 to 16:02 and the hand-off at 16:05, about
2 hours 25 minutes in all. Make reported no failed target. The RTL is that of commit 683061a throughout.

Against the closing build of release 1.0 (runs/closing_build.rst, commit d061363) the commit changes three things,
each at a cause found in that build (runs/closure_trials.rst, Boundary hold after the closing build): the partition's
timing views carry its derates in their input checks, the top's flow times the paths into the partitions with 12 ps
more hold uncertainty at their clock pins, and the cluster mesh's 48th M7 stripe at the east edge is reserved. Its
ECO stage times the top with the project's 8 ps at those pins.

Commit e18f589, made while this run went on and not in its clone, changed the ECO's routing so that it keeps the
wires that the repair did not touch. The ECO's repair and routing ran at neither level of this build (below), so the
change touches none of its results.

Partition lpf_slice
-------------------

The partition's flow and settings are those of commit d061363, and at the same thread count it came out the same as
in that build: detailed route from 9,297 violations at its first iteration to none at its fifth (25 minutes at 10
threads here), the same ECO reading and the same sign-off figures. Only its views differ, with the derated input
checks.

``signoff run -j 4 signoff/lpf_slice.toml --record`` (in make's run, about 21 minutes)::

   SIGNOFF PASS lpf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no copy of the specification's folder beside it when this run started, so ``lock`` had nothing to
compare; the copy was put there before the top's run, whose ``lock`` passed.

.. image:: closing2_slice.png

=========================== ============================== ======================================
Target                      Measured                       From
=========================== ============================== ======================================
Outline                     117.504 x 81.540 um, 9,581 um2 sign-off ``goals`` (at most 9,700 um2)
Utilization after routing   53.2% (53% +-1)                ``make -C flow slice-floorplan-check``
Setup at SS, functional     +21.8 ps                       sign-off ``slack``
Hold at FF, both modes      +14.9 ps                       sign-off ``slack``
Hold at SS                  +45.8 ps                       sign-off ``slack``
Port-register skew          11.6 ps                        sign-off
Clock slew                  29.8 ps                        sign-off
Static IR drop              VDD 0.666%, VSS 0.669% (1%)    sign-off ``ir``
Power at TT on the workload 18.9 mW, 14.4 mW of it SRAMs   sign-off ``power`` (estimate)
SLVT share                  138 of 24,462 cells, 0.6%      ``make -C flow slice-vt-check``
Scan shift                  4 chains, 2,428 flops          ``scripts/check_scan_shift.sh`` (63 s)
Derated view refused        the bad view stops the session ``make -C flow slice-views-bad``
DRC, LVS, routing           clean                          sign-off
=========================== ============================== ======================================

The ECO stage read::

   ECO before repair: slow setup 21.8 ps, hold 45.8 ps
   ECO before repair: fast setup 155.7 ps, hold 14.9 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

Top lpf_top
-----------

The top's flow: repair after the tree inserted 7,187 hold buffers and left setup +43.0 ps and hold +29.6 ps on
placement parasitics (tree stage 8 minutes); global route had no overflow (11.84% of the resources) and its repair
inserted 59 more; detailed route went from 10,563 violations at its first iteration to none at its fifth in
21 minutes at 10 threads. The H-tree put the eight partition pins at 286.3 to 286.5 ps at SS on estimated wires, and
the spine's 3,497 registers at 483.0 to 514.1 ps. The ECO stage read, with the project's 8 ps at the partitions'
clock pins::

   ECO before repair: slow setup 44.8 ps, hold 31.3 ps
   ECO before repair: fast setup 366.5 ps, hold 16.2 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

The cut-off build of commit b7b3b6a had read the same figures at SS, and 11.2 ps of hold at FF with the flow's 20 ps
at those pins, and had started a repair for it (runs/closure_trials.rst).

``signoff run -j 8 signoff/lpf_top.toml --record`` (in make's run, about 40 minutes), on the partition's signed-off
views and GDS::

   SIGNOFF PASS lpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: closing2_top.png

=================================== ================================= ========================================
Target                              Measured                          From
=================================== ================================= ========================================
Die                                 290.304 x 345.600 um, 100,329 um2 sign-off ``goals`` (at most 101,600 um2)
Setup at SS, functional             +44.8 ps                          sign-off ``slack``
Hold at FF and SS, functional       +12.1 and +30.4 ps                sign-off ``slack``, ``cpl_pid[4]``
Hold in scan shift, FF and SS       +12.1 and +30.0 ps                sign-off ``slack``
Static IR drop with the bump map    VDD 1.14%, VSS 0.45% (2%)         sign-off ``ir``
IR drop summed with the partition's VDD 1.81%, VSS 1.12% (3%)         both sign-off runs
Power at TT on the workload         159.9 mW                          sign-off ``power`` (estimate)
Clock slew                          35.4 ps                           sign-off
SLVT share                          4,601 of 39,005 cells, 11.8%      ``make -C flow top-vt-check``
Scan shift                          11 chains, 23,510 flops           ``make top-scan-shift`` (185 s)
Latency on the routed gates         9 cycles on every slice (11)      ``make latency-gates`` (715 s)
Pin order                           185 pins in each of 8 placements  ``make pin-order``
Bump map against the built top      unchanged, 30 VDD and 42 VSS      ``top-bumps-final``
M7 tracks left to the mesh          48 stripes to the east edge,      top floorplan check on ``6_final.odb``,
                                    1,528 of 4,536 tracks (33.7%)     by hand after make's run
DRC, LVS, routing                   clean                             sign-off
=================================== ================================= ========================================

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists, the partition's SPEF in all eight places::

   SS/func  setup WNS                                      21.8 ps                                              pass
   SS/func  hold WNS at least 10 ps                        41.0 ps                                              pass
   SS/shift hold WNS at least 10 ps                        30.0 ps                                              pass
   FF/func  hold WNS at least 10 ps                        14.9 ps                                              pass
   FF/shift hold WNS at least 10 ps                        14.9 ps                                              pass

The worst hold at FF is the partition's own path into the stride table's write data (``u_train.s3_entry[45]``), as in
the partition's sign-off, in all eight copies. The ``slice_data`` inputs into the partitions' ``obs_`` pins, 4.8 ps in
release 1.0, held with 29.0 ps at FF in functional mode and 27.6 ps in shift mode (``slice_data[307]`` into
``u_slice_4``), read in sessions that load the databases as flat timing does (doc/integration.rst, Slack at the ports).

Port-register skew per row is 24.9 to 53.6 ps at SS and 25.9 to 47.6 ps at FF, against 100 ps; it was 17.7 to
29.4 ps in release 1.0. Routed, the spine's registers on ``clk`` came at 444.2 to 473.0 ps at SS, about 40 ps before
the tree stage's estimate, while the partitions' registers came at 457.3 to 512.7 ps; the worst row is row 2, whose
partition pins the H-tree reaches last (292.4 ps against 272.0 ps for row 0).

Hand-off
--------

``make handoff`` in make's run: 48 files in 156 s, its own checks passing (pin order, GDS, 12 of 12 SDC read back
alone, flat netlist elaborated). Its manifest named the gathering checkout, 8df9b9b with the regenerated port budget tables and
the sign-off record in its working tree ("with 2 tracked files changed"). It was replaced in runs/ by the manifest of
the closing run of release 1.0.1 (runs/closing_build_3_manifest.txt), gathered from a clean tree.

Release bars
------------

After make's run, both levels were run again under the sign-off's release bars in the same clone, with a copy of the
specification's folder beside it::

   signoff run -j 4 signoff/lpf_slice.toml --release     (about 19 minutes)
   SIGNOFF PASS lpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 12 signoff/lpf_top.toml --release      (about 23 minutes)
   SIGNOFF PASS lpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run of the top, started beside the partition's, failed ``levels`` ("no run of its own has judged this
GDS") and ``record`` (``power_mw`` 8.8 mW against the recorded 159.9 mW): the partition's run had emptied its sign-off
folder, which the top's run reads for the partition's verdict and power. The top's run was repeated alone once the
partition's had passed.

CI
--

``.ci/run`` on clean clones with a copy of the specification's folder beside them and an empty HOME, at nice 10:
16 steps passed, none failed, in 11 minutes 15 seconds on commit 8df9b9b beside this build's partition stages, and in
23 minutes 10 seconds on commit 18277cb beside the two release runs above. On commit 9261207, which changes only
the README and this record, with the machine otherwise idle, it took 11 minutes 41 seconds.

Not run or not seen
-------------------

- The ECO's repair and routing ran at neither level, since neither missed its margin. Both were run on copies of this
  build's routed databases with a raised margin (runs/closure_trials.rst, Incremental routing in the ECO).
- Flat timing at TT was not run in this build. The closing run of release 1.0.1 ran it on the same layout.
- The partition's recorded sign-off did not compare the locked limits (above); its release run did, and passed.
