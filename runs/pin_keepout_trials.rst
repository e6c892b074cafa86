Pin keep-out trials on the top of release 1.2
=============================================

The top's LEF leaves each signal pin open on its own layer by the layer's widest spacing, 0.072 um on M4 to M6. The
router keeps another net only the minimum spacing (0.024 um on M4 and M5) from a pin, so nothing kept other nets out
of the opening, and in the closing run of release 1.2 an M5 via of ``net2158`` landed in the opening of ``scan_in[3]``
(runs/closing_build_5.rst). We tried two shapes of routing obstruction around every signal pin. Each trial read the
global-routed top of that run (``5_1_grt.odb``), added the obstructions and ran ``detailed_route`` with the flow's
arguments at 10 threads.

Closed frames
-------------

The first trial framed each pin with the pin grown by the opening (0.072 um) less the pin grown by 0.048 um (0.040 um
on M6), cut back to the die: 2,037 obstructions around 679 pins. Detailed routing did not settle:

====================== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Iteration              0      1      2      3    4    5    6    12   13   14   15   17   19   20
====================== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Violations             10,760 2,017  1,612  925  909  909  902  894  892  892  444  460  436  223
====================== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The report of iteration 5 holds 909 violations, and 904 of them lie between a pin's own net and the frame's end
piece, at every pin:

::

   152 Metal Spacing + 152 Lef58SpacingEndOfLine                 M4   obstruction and the pin's own net
   117 Metal Spacing + 117 Lef58SpacingEndOfLine + 42 Short      M5   obstruction and the pin's own net
   108 Metal Spacing + 108 Lef58SpacingEndOfLine + 108 Short     M6   obstruction and the pin's own net

The router leaves each pin along its own track and drops its via past the pin's end. In release 1.2's routed top, the
net of ``scan_in[3]`` runs on M5 from the pin to a via at y = 0.252 um, 0.012 um past the pin, and that of
``slice_data[5]`` runs on M4 to a via at x = 0.369 um. The end piece stands across that track. The trial was stopped in
its 21st iteration. The message of the commit that added the keep-outs gives 898 violations after 18 iterations;
the log shows 898 at about the 12th iteration and 223 at the 20th. For about six minutes the stopped trial was still
running beside the first minutes of the second one, and both wrote one log, which lost the lines between the 7th
and 12th iterations. The second trial was then started again alone.

Side pieces and a cap
---------------------

The second trial keeps the two side pieces, whose outer edges lie on the opening's edges, from the die edge to the
opening's far end, and leaves the pin's own track open up to a cap one width wide. The cap stands 0.130 um past the
pin's end on M4 and M5 (0.131 um on M6), which is less than another net's metal needs between them: the spacing to the
pin, a wire of minimum area (0.083 um long on M5) and the spacing to the cap. These are the obstructions of
``flow/lpf_top/pin_keepouts.tcl``, again 2,037 of them. Detailed routing then converged as in the closing run:

============================================ ====== ===== ===== === === === === ===========
Detailed route                               0      1     2     3   4   5   6   Time
============================================ ====== ===== ===== === === === === ===========
Closing run of release 1.2, no keep-outs     9,817  1,079 684   20  1   1   0   24 min 7 s
Side pieces and a cap                        9,988  1,180 770   25  2   2   0   19 min 22 s
============================================ ====== ===== ===== === === === === ===========

The closing run's route ran beside other work, so the times are not comparable. The top's LEF, written from the
trial's database, passes its check there, where release 1.2's database missed once:

::

   M5 routed metal under obstructions or its own pin's opening    20642 shapes, 0 outside     pass
   TOP LEF CHECK: PASS

The new failing case of ``make top-lef-bad``, a copy of the trial's database with a via pad of ``scan_in[4]``'s net
where release 1.2 had ``net2158``'s, reads ``20643 shapes, 1 outside (scan_in[4])`` and ``TOP LEF CHECK: FAIL, 1
misses``.

The trials ran no ECO, fill, timing or sign-off, and the obstructions came after global routing. In the flow they are
added after the power grid, so that global routing, detailed routing and the post-route ECO all see them, and the
closing run of release 1.2.1 is the test of the whole flow.
