Static IR drop with the bump map
================================

We measured the static drop of both levels with the sign-off's ``ir`` check. The partition's figure is that of its
recorded sign-off run, fed over its own M6 pins as the top feeds it. The top's figures come from
``signoff run <copy> --only power,ir`` on copies of the top's configuration under ``build/ir``, whose only change is
``include = ["signoff/lpf_top.limits.toml", <bump map>]``. The check needs a routed database, since the power step
extracts parasitics (``extraction found no routed net`` on the placed top), so we used the routed top of commit
221f764 (variant base) and, for trials of the grid, a scratch route of the placed top (variant noregion), detailed
routed with no clock tree or repair. Each top run takes 8 to 9 minutes at 2 threads.

Bump map
--------

``make bump-map`` runs ``scripts/bump_map.tcl`` on the top's database and writes ``signoff/lpf_top.bumps.toml``.

- Each rail's bumps lie on a 50 um grid, VSS 25 um from VDD in x and y, with a VDD column on the spine's centre line
  so that both rails are mirror images about it.
- The rows are shifted so that every tag-bank band (the bottom 42 um of each partition) has a row within 6.8 um of its
  centre. The row at y = 0.6 um is left out, since its pads would stand outside the die.
- A bump is a 16 um square pad. The plan names no pad size, and 16 um is our choice. Its source points are squares of
  the strap's width (1.6 um) along each M9 strap of its net under the pad, 10 points a strap. In the point model a bump
  is one point on the nearest strap of its net, level with the bump.
- On the routed top (286.848 x 345.6 um) this gives 30 VDD and 42 VSS bumps, 300 and 420 points.

The bumps and the M9 straps do not line up. The grid puts an M7 and M9 column in every second gap of the cluster mesh,
VDD and VSS alternately, so each net has a column every 24.512 um. The VDD bumps find a VDD strap within 2.6 to
6.5 um, but a VSS bump 25 um from a VDD column falls almost on the next VDD column. On the routed top 21 of the 42
VSS bumps (the three columns left of the spine) have no VSS strap under their pad. The generator moves each of them
onto the nearest VSS strap, 8.2 to 10.2 um, and writes the move beside the bump in the map.

Results
-------

The partition, from its recorded run (``SIGNOFF PASS lpf_slice``, 25.46 mW)::

   drop/VDD: 0.66857 % (at most 1), 4.68 mV at place2931 (6.237, 33.75)
   drop/VSS: 0.58886 % (at most 1), 4.12 mV at place2931 (6.237, 33.48)

The routed top draws 212.06 mW, of which each partition counts with the 25.46 mW of its own run (203.70 mW) and the
spine's cells with 8.36 mW. With the committed grid and the pad map::

   fail drop/VDD: 3.5991 % (at most 2), 25.2 mV at u_slice_7 (222.048, 40.514)
   fail drop/VSS: 2.7157 % (at most 2), 19 mV at u_slice_4 (64.8, 126.885)

======================================================= ====== ======= ======= =====================================
Top grid                                                Bumps  VDD %   VSS %   Worst place
======================================================= ====== ======= ======= =====================================
Routed top, committed grid                              point  4.77    4.09    ``u_slice_7``, ``u_slice_6``
Routed top, committed grid                              pad    3.60    2.72    ``u_slice_7``, ``u_slice_4``
Routed top, proposed grid (below)                       point  2.81    1.57    ``u_slice_7``
Routed top, proposed grid (below)                       pad    1.54    0.91    ``u_slice_7``, ``u_slice_5``
Scratch route, committed grid                           point  3.85    4.10    ``u_slice_6``
Scratch route, committed grid                           pad    2.80    2.71    ``u_slice_6``, ``u_slice_4``
Scratch route, M9 alone moved under the bumps           point  4.05    5.06    ``u_slice_7``, ``u_slice_6``
Scratch route, M9 alone moved under the bumps           pad    3.01    3.70    ``u_slice_7``, ``u_slice_6``
Scratch route, columns in the order VDD VDD VSS VSS     pad    4.06    2.13    ``u_slice_7``, spine at (142, 226)
Scratch route, the same with 1.6 um M8                  pad    3.44    1.56    ``u_slice_7``, spine at (142, 226)
Scratch route, a column in every mesh gap               pad    2.49    1.54    ``u_slice_7``, spine at (142, 226)
Scratch route, every mesh gap and 1.6 um M8             pad    1.48    1.22    spine at (123, 298)
======================================================= ====== ======= ======= =====================================

The pads take a quarter to a half off the drop of single points, but the committed grid still misses the top's 2% on
both rails. With the proposed grid and pads both rails meet it, and the sums with the partition are 2.21%
(VDD) and 1.50% (VSS) against the 3% of the specification.

Cause
-----

A partition's current reaches it only through its M6 pin straps, and the top reaches those only where an M7 strap of
the same net crosses them. The solver takes the partition's current at nodes along each pin strap, including its ends
and its centre, so the drop is set mainly by how far those nodes lie from an M7 crossing along the 0.288 um M6, and by
the 0.288 um M8 that joins M9 columns without a bump to those with one. The trials show it. Where the VSS columns
flank the partitions' centres (order VDD VDD VSS VSS) VSS drops only 0.6 to 1.0% at the partitions, while VDD, whose
columns lie 11 to 19 um from the centres there, drops 3 to 4%. Moving M9 alone under the bumps breaks the M7 to M9 via
stacks, and current then crosses the thin M8, which made both rails worse.

What the grid script would need
-------------------------------

The proposed grid, tried on copies of both routed databases by running ``pdngen`` again with an edited copy of the
top's grid script, changes three lines of it:

- The mesh period is taken between two unclipped stripes. The first stripe is clipped at the die edge, which makes the
  period 6.128 um instead of 6.144 um, so the M7 columns drift 32 nm each and the last ones stand 0.7 um off their gap
  centres.
- The M7 and M9 column pitch is two mesh periods instead of four, a column in every gap, VDD and VSS alternately, so
  each net has a column every 12.288 um. Any 16 um pad then covers a strap of its own net wherever it lies, and the
  map needs no moves.
- M8 straps are 1.6 um wide on the 5.4 um pitch instead of 0.288 um, a pair centred 2.7 um apart. M8 then no longer
  lies exactly over the partitions' M6 pin pairs, which it does not connect to.

The extra M7 straps take about 10 of every 96 M7 tracks instead of 5, which leaves 54 of 96 for signals where there were
59. Placing the added M7 straps over the partitions only, in the partitions' macro grid, would keep the spine's
tracks for the wires that cross it.

Not checked
-----------

- The SRAM powers are estimates. The sign-off adds the specification's 1.2 mW and 1.8 mW to what the kit's abstract
  Liberty already states (2.42 mW for each 256x32 and 4.71 mW for the 128x64 at TT), so the partition's macros count
  with 20.99 of its 25.46 mW, and both levels' figures are pessimistic by that margin.
- The proposed grid was built on routed databases, where its new M7 straps overlap signal wires. Its figures are for
  the grid alone. The top has not been routed, checked for DRC or timed with it.
- The scratch route has no clock tree and no repair, so the spine's power there differs from the routed top's.
- The pad size and the bump grid's origin are ours. A chip-level bump plan would replace both.
- Current density is not judged, and the partition's figure assumes its M6 pins at the supply along their whole
  length.
