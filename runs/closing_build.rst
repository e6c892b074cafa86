Closing build of both levels
============================

Both levels were built from RTL to GDS by ``make -k -j2 signoff`` in a clean clone of the repository, with its build
folder a link to an empty folder under /var/cache, at ``BUILD_THREADS`` = 10. The RTL is that of commit 683061a
throughout, and every result below is what commit d061363 builds.

How the run went
----------------

The run was started on commit ed66b8f. Later commits were merged into the clone only where the stages still to come
read the files that they changed:

- At the end of the partition's detailed route (90 minutes in) make was stopped and started again, to take the sign-off
  record into the Makefile and the partition's post-route repair threshold of 12 ps, after a trial showed that the
  ECO's detailed route costs a full route (runs/closure_trials.rst). The first restart ran on the old commit by mistake
  and was stopped in its fill-cell stage; the second ran on commit 2c342e0. Synthesis, placement and routing were found
  up to date and were not run again.
- The partition's first sign-off showed ``lvs`` and ``routing`` failing and was stopped: five M2 wires of the database
  were missing from the GDS, and thousands of minimum-area and corner-spacing markers stood in the database. The ECO's
  extraction had run in the fill-cell stage's own session, and extraction drops the wires' patches (the sign-off notes
  it: "extract_parasitics drops them, so write the database and the DEF before it"). Commit d061363 moved extraction
  into sessions of its own. The partition's stages from the fill-cell stage on were run again on that commit by hand
  (``make -C flow slice-gds``, 6 minutes), and its views, written again, came out byte for byte as before, so the top,
  then at its clock tree, was left to go on. The top's fill-cell stage ran on commit d061363.
- Make does not run a target again after its failure in the same run, so it left out the top's sign-off and the
  hand-off. Both levels' sign-off, the partition's own checks and ``make handoff`` were run by hand with the Makefile's
  command lines; the top's sign-off at 12 threads instead of 8.
- In make's run the top's own checks passed (SLVT share, bump map against the built top, scan shift, latency on gates,
  pin order, port budgets), and ``make flat-timing`` failed on hold at FF (below).

Partition lpf_slice
-------------------

``signoff run -j 4 signoff/lpf_slice.toml --record`` (32 minutes)::

   SIGNOFF PASS lpf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: closing_slice.png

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
Scan shift                  4 chains, 2,428 flops          ``scripts/check_scan_shift.sh``
DRC, LVS, routing           clean                          sign-off
=========================== ============================== ======================================

The flow's own figures: detailed route 65 minutes at 10 threads, from 9,297 violations at its first iteration to none
at its fifth. Repair after the tree inserted 1,365 hold buffers to the 20 ps margin and left setup +30.9 ps and hold
+19.6 ps on placement parasitics; the ECO stage then read::

   ECO before repair: slow setup 21.8 ps, hold 45.8 ps
   ECO before repair: fast setup 155.7 ps, hold 14.9 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

Sign-off read the same slack as the ECO stage at both corners. Setup is 20 ps smaller than in the first build
(+41.7 ps), since the larger hold margin put delay cells on paths that setup shares.

Top lpf_top
-----------

``signoff run -j 12 signoff/lpf_top.toml --record`` (43 minutes), on the partition's signed-off views and GDS::

   SIGNOFF PASS lpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: closing_top.png

Under the release bars, ``signoff run -j 12 signoff/lpf_top.toml --release`` on the same build then read::

   SIGNOFF PASS lpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first sign-off of this top, at 8 threads, was stopped after 16 minutes: its ``ir`` check passed both rails but
failed the two pending rows of the IR drop, which nothing failed under any more ("remove the row"). The rows were
removed and the run repeated.

=================================== ================================= ========================================
Target                              Measured                          From
=================================== ================================= ========================================
Die                                 290.304 x 345.600 um, 100,329 um2 sign-off ``goals`` (at most 101,600 um2)
Setup at SS, functional             +37.2 ps                          sign-off ``slack``
Hold at FF and SS, functional       +12.7 and +43.9 ps                sign-off ``slack``
Hold in scan shift, worst corner    +12.7 ps                          sign-off ``slack``
Static IR drop with the bump map    VDD 1.08%, VSS 0.45% (2%)         sign-off ``ir``
IR drop summed with the partition's VDD 1.75%, VSS 1.12% (3%)         both sign-off runs
Power at TT on the workload         159.6 mW                          sign-off ``power`` (estimate)
Clock slew                          31.9 ps                           sign-off
SLVT share                          4,563 of 37,634 cells, 12.1%      ``make -C flow top-vt-check``
Scan shift                          11 chains, 23,510 flops           ``make top-scan-shift`` (265 s)
Latency on the routed gates         9 cycles on every slice (11)      ``make latency-gates``
Pin order                           1,480 pins of 8 placements        ``make pin-order``
Bump map against the built top      unchanged, 30 VDD and 42 VSS      ``top-bumps-final``
DRC, LVS, routing                   clean                             sign-off
=================================== ================================= ========================================

The flow: global route without overflow (11.8% of the resources used), detailed route 53 minutes at 10 threads from
9,660 violations to none. The H-tree brought clk to the eight partition pins at 286.1 to 286.4 ps at SS and to the
spine's 3,497 registers at 512.1 to 535.2 ps. Repair after the tree left setup +35.3 ps and hold +29.8 ps on placement
parasitics, and the ECO stage read::

   ECO before repair: slow setup 37.2 ps, hold 44.6 ps
   ECO before repair: fast setup 363.3 ps, hold 13.0 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists, the partition's SPEF in all eight places::

   SS/func  setup WNS                                      21.8 ps                                              pass
   SS/func  hold WNS at least 10 ps                        38.2 ps                                              pass
   SS/shift hold WNS at least 10 ps                        41.3 ps                                              pass
   FF/func  hold WNS at least 10 ps                        4.8 ps                                               MISS
   FF/shift hold WNS at least 10 ps                        5.3 ps                                               MISS

Port-register skew per row is 17.7 to 29.4 ps at SS and 12.6 to 26.7 ps at FF, against 100 ps. The FF hold miss is on
the ``slice_data`` inputs that the top passes from the die's edge to the partitions' ``obs_`` pins, for example
``slice_data[317]`` through ``input287`` into ``u_slice_4/u_train.s1_data[61]``: the input's external delay counts from
a spine register clocked at 279 ps at FF, and the partition's register is clocked later. The first build read 1.6 ps
there. The top's sign-off, which times the partition through its Liberty view, reads the same path at +12.7 ps; the view's hold constraint at ``obs_data`` is 8 ps lighter than the partition's own paths read flat. Neither level's hold repair sees the path whole, so the margins before routing did not reach it. The port
budget tables (doc/port_budgets.rst, ``make port-budgets``) show the same figure for the ``obs`` group. It is open.

Not run or not seen
-------------------

- The ECO's repair and routing did not run, since neither level missed its margin.
- Flat timing at TT was not run.
- The recorded and release runs of both levels read an empty pending list. The row ``flat-hold``, our own check's miss,
  was added to it afterwards; the sign-off command matches no check to it.
- ``make handoff`` ran by hand on the closing build (305 s, 48 files, its own checks passing); its manifest is in
  runs/handoff_manifest.txt. The manifest's commit column names the gathering checkout, d061363 with the regenerated
  tables, the record and the pending list changed in its working tree.
- The cluster mesh's 48th stripe at the east edge of the wider die is not reserved (README, Closed and open).

CI
--

``.ci/run`` on a clean clone of commit d061363 with a copy of the specification's folder beside it and an empty HOME,
run at nice 10 beside the top's 12-thread sign-off: 16 passed, 0 failed in 17 minutes 46 seconds, against about
31 minutes for the same steps one after another. The longest lane was the partition's (placement 705 s, then the
partition's mutants).
