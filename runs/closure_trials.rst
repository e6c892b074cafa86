Closure trials ahead of the closing build
=========================================

We tried each change of the closing build on the first routed build's databases (variant ``base``, commits ec0e914
and 70d4ec2) or on a floorplan, before the full rebuild. The trials ran in scratch variants of the build folder
(``outline``, ``floorplan_check`` and ``ecotest``), at 3 to 6 threads beside other work.

Partition outline
-----------------

The first routed partition held 3,177.2 um2 of standard cells (ties included) against 2,901.2 um2 in the synthesized
netlist with each flop counted at its scan twin's size, a growth of 9.5%, and 52.7 um2 of taps against the outline
script's estimate of 93.4 um2. Its routed utilization was 55.4% of the core.

The outline script now grows the netlist's cell area by ``SLICE_CELL_GROWTH`` = 1.10 before sizing the core for 53%,
and rounds the width down to its 1.728 um step so that the die stays within the area that the target gives.
``make -C flow slice-place FLOW_VARIANT=outline`` then gave::

   Outline 117.504 x 81.540 um, core of 293 rows: cells 3191.3 um2, macros 1685.4 um2, taps 94.9 um2, utilization 0.535
   Utilization 53% +-2 points (placed)              51.1% of the core (cells, taps, macros)  pass

The first build's placed figure was 53.6% against 55.4% routed, so about 53% is expected after routing. The die is
9,581 um2 against the 9,700 um2 ceiling, the aspect 1.44, and the channel between partition rows 4.86 um. The
floorplan check now holds a routed database to 1 point; the first routed partition fails it::

   Utilization 53% +-1 points (routed)              55.4% of the core (cells, taps, macros)  MISS

Top grid
--------

``make -C flow top-floorplan-check FLOW_VARIANT=outline`` built the top's floorplan from the placed partition of the
outline trial and the new grid script. Over the partitions every mesh gap has an M7 strap, VDD and VSS alternately;
over the spine the M7 straps come in pairs with two gaps left free; M9 is in every gap and M8 is 1.6 um wide. Every
floorplan target passed, among them::

   Die width of the columns, height of four row pitches     290.304 x 345.600 um, 100329 um2             pass
   Partition M6 straps crossed by M7 of their net every 2 mesh periods 240 of 240, spacing 2.00, ends 1.66 periods  pass
   A third of the M7 tracks blocked (within 1 point)        1504 of 4536, 33.2%                          pass

The first routed top's floorplan fails the new strap target (``0 of 240, spacing 3.99, ends 3.87 periods``). The first
attempt at the partitions' grids gave them M7 straps only in the gaps that the spine's pairs leave free, and pdngen
then took the core grid's M7 off the partitions, so that each net was crossed every four periods; the straps in every
gap over the partitions fixed that. ``make bump-map`` on this floorplan gave 30 VDD and 42 VSS pads, each over an M9
strap of its own net, with no bump moved (the first build moved 21 VSS bumps by 8.2 to 10.2 um).

Post-route ECO
--------------

The ECO stage extracts the routed database, reads the parasitics into each corner and repairs where setup or hold
misses its margin. On copies of the first build's routed databases it read timing as sign-off did:

======================= ============= ============= ============= =============
Copy                    ECO setup SS  Sign-off      ECO hold FF   Sign-off
======================= ============= ============= ============= =============
Partition               +38.2 ps      +41.7 ps      +10.4 ps      +10.4 ps
Top                     +35.6 ps      +35.6 ps      -1.2 ps       +0.5 ps
======================= ============= ============= ============= =============

With a 20 ps hold margin the partition's repair inserted 420 delay cells (HB4xp67, +0.9% of cell area) on 435
endpoints, and 837 nets were routed again. The top's repair found 1,893 endpoints below 20 ps and inserted about
2,300 delay cells.

In the first form of the stage, repair and routing ran in the fill-cell stage's own session. The incremental global
route first stopped on congestion (GRT-0116) and, allowed to finish, left congestion; the detailed route then ran
27 minutes, reported 5,049 nets with pins outside their guides and ended on a segmentation fault. We stopped the top's
copy in its detailed route.

The stage now runs repair and routing in a session of its own (``flow/scripts/eco_repair.tcl``), started only where a
margin is missed, with pin access for the new cells ahead of the incremental global route. A failed session leaves the
routed database unrepaired with a warning, for sign-off to judge. On the partition's copy this second form routed
without the guide errors, but its detailed route started from 9,484 violations, as a fresh route does (9,297 in the
closing build's own route), and had reached its third iteration after about an hour at 5 threads when we stopped it to
free the machine. The stop showed the fallback::

   ECO: margins missed at fast, repairing in a session of its own
   [WARNING FLW-0961] ECO repair session failed (child killed: software termination signal); the routed database goes on unrepaired

A third trial of the same form at 4 threads and the lowest priority, beside the closing build, went from 9,845
violations at its first iteration to 1,425 at its second in 90 minutes, and was stopped to free the machine for the
closing build.

So a repair after routing costs a full detailed route (80 minutes for the partition in the first build). The hold
margins before routing were therefore raised (20 ps in the partition, 30 ps at the top), and the ECO repairs only below
12 ps, the 10 ps target and the ECO's residual against sign-off. The ECO's repair and routing has not been seen to
finish on either level; that is listed as open.

Boundary hold after the closing build
-------------------------------------

Flat timing of the closing build of release 1.0 read 4.8 ps of hold at FF on the ``slice_data`` inputs into the
partitions' ``obs_`` pins, where the top's sign-off read +12.7 ps through the partition's view. Two causes were read off
that build's databases in sta:

- ``write_timing_model`` leaves the SDC's derates out of the view's input checks. The hold constraint at
  ``obs_data[61]`` was 72.93 ps in the view, and 82.14 ps from the partition's own paths with the SDC's derates
  (+9.2 ps). The view script now writes each input's setup and hold constraint again from the derated paths
  (``flow/lpf_top/view_derate.tcl``). Written for the partition of commit d061363, it changed 496 constraints of
  124 inputs; the same rule without derates gave the written figures within 0.0004 ps. The largest changes were 17 to
  21 ps, on the setup of ``scan_en``.
- The routed H-tree reached the partitions' clock pins 4 to 17 ps later at FF than at global route (routed arrivals
  179.4 to 192.8 ps by row, row 2 latest; estimated 175.4 to 176.0 ps), and the spine's tree, which the ``slice_``
  inputs' delays count from, came 7.5 ps earlier. Hold at ``obs_data[61]`` of row 2 fell from 37.2 ps at global route
  to 13.0 ps routed. The routed row-1 branch net carried 6.3 fF against 4.0 fF on row 3, and the two first-level
  branches 16.7 and 13.5 fF: coupling on unequal neighbours, which the estimate does not see. The flow now times the
  paths into the partitions with 12 ps more hold uncertainty at their clock pins (plan, Hold margin).

Flat timing read within about 1.3 ps of the top's sign-off through the derated view on that path, and the next worst
flat hold paths that do not end in a partition's ``obs_`` pins had 26 ps or more.

ECO on a copy of the closing top with the derated views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of commit d061363, copied to a scratch build folder with the derated views read in its place, read
3.8 ps of hold at FF in the ECO. The repair found 69 endpoints below its 12 ps margin and inserted 64 buffers; 128 nets
were routed again. The detailed route then rebuilt the whole top's routing: 1,801 violations at 20% of its first
iteration, as a fresh route has, and none after 67 minutes at 5 threads (79 minutes for the stage). Extracted again,
the repaired top read 2.5 ps of hold at FF, at ``u_slice_4/obs_data[61]``, and +40.4 ps of setup at SS. The ECO's
repair and routing thus finish, but the full reroute moved the clock wires again and took back the repair's gain. The
stage is kept, with margins before routing set so that it has nothing to do; routing that keeps the untouched wires
has not been found.

Closing build of commit b7b3b6a, cut off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j2 signoff`` at 10 threads on a clean clone of commit b7b3b6a (derated views, 20 ps flow hold uncertainty at
the partitions' clock pins, the 48th mesh stripe reserved). The partition of commit d061363 was up to date and was not
built again; its views were written anew with the derated checks. The run was cut off by a shutdown of the machine in
the top's ECO stage, and its results were lost with the machine.

- ``SIGNOFF PASS lpf_slice: 28 passed`` on the derated views; the partition's own checks passed, among them the
  derated-view case that must be refused.
- The top's repair after the tree inserted 7,187 hold buffers (5,728 in the closing build of release 1.0) and left
  hold at 29.6 ps; global route had no overflow (11.84% of the resources) and inserted 59 more. Estimated hold at the
  ``obs_`` inputs was 46.2 to 47.3 ps at global route with the project's SDC and the derated view. Detailed route took
  35 minutes to no violations.
- The ECO read, with the flow's SDC::

     ECO before repair: slow setup 44.8 ps, hold 31.3 ps
     ECO before repair: fast setup 366.5 ps, hold 11.2 ps

  and repaired (one hold buffer, 19 cells changed, 38 nets to route again), so its detailed route started again from
  the whole top. It was in its third iteration when the machine stopped.

The ECO had read the flow's SDC, whose 20 ps at the partitions' clock pins stands for the change of the H-tree from
estimated to routed wires. On the extracted routed database that change has happened, so the ECO of the top now times
those pins with the project's 8 ps (``flow/lpf_top/eco_constraints.tcl``), as sign-off does.

Incremental routing in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's routing first closed the repair's incremental global route with ``global_route -end_incremental`` and then
ran the detailed route. Every trial of that form, on the partition and on the top, started the detailed route from as
many violations as a fresh route. The same form on the flow's small ``gcd`` design for ASAP7, with one hold buffer
forced in, gave the same picture: 62 violations after the first iteration against 63 in its own route, and 108 of
its 440 untouched nets with a different wire afterwards. Leaving ``-end_incremental`` out, the first iteration read
6 violations, every net was routed, and 435 of the 440 untouched nets kept every wire point.

On a copy of the routed partition of the closing build of commit 8df9b9b (variant ``ecotest``), the stage's repair
session was run at 4 threads with the hold margin raised from 12 to 20 ps, so that it had something to repair, and
with ``-end_incremental`` left out::

   ECO before repair: slow setup 21.8 ps, hold 45.8 ps
   ECO before repair: fast setup 155.7 ps, hold 14.9 ps
   ECO: margins missed at fast
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 26 new or resized cells, 26 cells placed anew, 52 nets to route again

The detailed route went from 362 violations at its first iteration (9,297 in a fresh route of this partition) through
332 and 332 to none at its fourth; the session took 41 minutes. Of the 24,608 nets of the routed database, 24,368 kept
every wire point, 240 changed (the 52 touched nets and their neighbours, some of them clock nets) and 26 were new.
Extracted again in sessions of their own, the repaired partition read::

   slow setup 21.8 ps, hold 46.2 ps
   fast setup 155.6 ps, hold 19.9 ps

so the repair's gain at FF (14.9 to 19.9 ps against its 20 ps margin) held through routing, and setup did not move.
The same trial on a copy of the routed top of that build, also at 4 threads with a 20 ps hold margin and the top's
ECO constraints (the project's 8 ps at the partitions' clock pins)::

   ECO before repair: slow setup 44.8 ps, hold 31.3 ps
   ECO before repair: fast setup 366.5 ps, hold 16.2 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 2 new or resized cells, 2 cells placed anew, 4 nets to route again

Its detailed route went from 36 violations at its first iteration (10,563 in the top's own route) to none at its
fourth, in a session of 34 minutes. Of the 39,806 nets, 39,790 kept every wire point, 16 changed (among them
``clknet_spine``, the net from the H-tree's fifth branch to the spine's tree) and 2 were new. Extracted again, the top
read setup 44.8 ps at SS and hold 42.2 ps at SS and 22.6 ps at FF (from 16.2 ps).

The stage now routes this way (``flow/scripts/eco_repair.tcl``). Its detailed route still passes over the whole block
once (about half an hour at 4 threads at either level), so the margins before routing still aim to leave it nothing
to do.
