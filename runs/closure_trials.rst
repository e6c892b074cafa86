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
