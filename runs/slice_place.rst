Partition to global placement
=============================

``lpf_slice`` with ``STREAMS`` at 14, RTL of commit 61559cb (the partition is unchanged since), flow of this commit,
``make -C flow slice-place`` at 5 threads, variant base. Synthesis to global placement took about 11 minutes.

Floorplan and placement
-----------------------

The outline came out at 114.048 x 78.840 um (283 core rows, aspect 1.45), so at the top's row pitch of 86.4 um the
plain channel is 7.56 um. A first run of this RTL sized the outline from the whole synthesized netlist, 117.504 x
80.460 um, and placed at 51.6% utilization, because floorplan repair takes out most of the 2,300 buffers that ABC
leaves. The outline now leaves those buffers out of its sum, and the placed utilization is 54.2% against the 53%
planned (the floorplan check allows 2 points).

.. image:: slice_place.png

=============================================== ================================
Item                                            Result
=============================================== ================================
Cells at first synthesis                        23,578 (2,428 flops, 46 clock gates, 5 macros)
Standard cells after global placement           22,453 without taps, 0 SLVT
Utilization (cells, taps, macros over the core) 54.2%
Scan chains                                     4 of 607 flops, every scan flop on one
Setup at SS, 5% OCV, 35 ps uncertainty          WNS 0, TNS 0, worst slack +105.3 ps
Hold, ideal clocks, FF                          worst slack +18.4 ps
Floorplan and scan target check                 all targets met
Flow check (constraints, macros, supplies)      pass
=============================================== ================================

The worst paths start at the lookup register of the tracking tags and end in the write buffer, 19 or 20 cells deep of
which 3 or 4 are buffers or inverters::

   105.3   20 ( 4)  u_tags.lookup_line[8]$_SDFF_PN0_/QN  ->  u_tags.u_write_buffer.entry[1][41]$_SDFFCE_PN0P_/D
   106.9   19 ( 3)  u_tags.lookup_line[8]$_SDFF_PN0_/QN  ->  u_tags.u_write_buffer.entry[0][28]$_SDFFCE_PN0P_/D
   107.0   19 ( 3)  u_tags.lookup_line[8]$_SDFF_PN0_/QN  ->  u_tags.u_write_buffer.entry[0][27]$_SDFFCE_PN0P_/D

The earlier run at ``STREAMS`` 16 (26,327 cells at synthesis, outline 120.960 x 83.160 um) met with +50.2 ps on the
same kind of path.

Not run here: the clock tree, routing and sign-off. Hold is judged with ideal clocks only. The SRAM views are typical
only and carry a 10% derate, so every figure that involves an SRAM path is an estimate.
