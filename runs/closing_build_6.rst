Closing run of commit 23f2f9a
=============================

Commit 23f2f9a keeps the RTL of release 1.2 (commit 2c9d097) and changes the top's flow alone: once the power grid is
built, ``flow/lpf_top/pin_keepouts.tcl`` puts routing obstructions around every signal pin of the top, so that no other
net's metal lands in the opening that the top's LEF leaves at the pin (runs/pin_keepout_trials.rst). It adds a failing
case to the top's LEF check: a copy of the routed top with an M5 pad of the net of ``scan_in[4]`` at the place of the
via that failed release 1.2's check. Both levels were built by ``make -k -j2 signoff BUILD_THREADS=10`` in a clean clone
of that commit, its build folder a link to an empty folder under /var/cache, on the build machine of release 1.2. A CI
run of the same commit ran beside it.

====================================================== ==========
Step                                                   Time
====================================================== ==========
Make's run started in the clone                        07:47
Partition GDS                                          08:30
Partition views                                        08:31
Top synthesis                                          08:33
Top clock tree and its repair                          08:44
Partition sign-off, recorded                           08:50
Top detailed route                                     09:16
Top GDS, after the post-route ECO                      09:35
Top LEF check                                          09:45
Top sign-off, recorded; make's run ended               about 10:25
====================================================== ==========

Make's run took about 2 hours 38 minutes and ended with "Target 'signoff' not remade because of errors": one target
failed, the failing cases of the top's functional view check (below). So the hand-off was not gathered. The machine
was replaced before the top's release bars, the measurement tables, the power split and the layout picture had been
read, and the build folder was lost with it. The figures below are those read from the run's logs while it ran; no
picture or report excerpt beyond them is kept.

Partition lpf_slice
-------------------

The partition's netlist, DEF, LEF and three Liberty views are byte for byte those of release 1.2 and 1.1.
``signoff run -j 4 signoff/lpf_slice.toml --record`` gave ``SIGNOFF PASS lpf_slice``, 28 passed, with the figures of
release 1.2, and the release bars ``SIGNOFF PASS lpf_slice: 29 passed``.

Top lpf_top
-----------

Detailed routing with the keep-outs settled after 7 iterations (violations 9,920, 1,122, 734, 22, 1, 1, 0). The
post-route ECO::

   ECO before repair: slow setup 25.7 ps, hold 14.0 ps
   ECO before repair: fast setup 365.3 ps, hold 10.6 ps
   ECO: margins missed at slow, fast
   ECO: 112 new or resized cells, 224 nets to route again

The sign-off then read the same setup and hold as the ECO before repair. The next clean run of the same layout shows
the ECO's detailed route stopping with DRT-1231 and the flow going on unrepaired (runs/closing_build_7.rst); this
run's ECO log was not read before it was lost.

``signoff run -j 8 signoff/lpf_top.toml --record`` gave ``SIGNOFF PASS lpf_top``, 29 passed (crossings 9 of 9): setup
+25.7 ps at SS, hold +10.6 ps at FF, power 158.55 mW at TT (estimate), 33,249 cells at synthesis and 4,251 um2 of
cell area. The top's release bars had not ended when the machine was replaced.

Flat timing across both levels
------------------------------

====== ============= ============= ============================================
Corner Setup, func   Hold, func    Hold, shift
====== ============= ============= ============================================
SS     +21.8 ps      +30.5 ps      +14.9 ps, ``scan_in[10]`` to a ``transfer`` flop's SI
TT     +286.0 ps     +18.1 ps      +13.9 ps
FF     +355.6 ps     +10.6 ps      +10.6 ps
====== ============= ============= ============================================

The closest hold at FF is inside the spine, between two flops of the ``issued`` counters' scan path. The plan's 10 ps
holds; release 1.2 kept 14.0 ps. Port-register skew on row 1 at FF was 25.5 ps; the other rows were not read.

Own checks
----------

Passed: the top's LEF check (M4 70,268, M5 20,652 and M6 6,667 shapes, 0 outside) and its failing cases, the new
foreign-via case among them; scan shift; latency on the routed gates (every slice within 11 cycles); pin order; port
budgets; the top's Liberty views at SS, TT and FF in both modes; the failing cases of the shift view check.

Failed: ``top-views-lib-bad``. Its completion case cut the hold constraints of ``cpl_pid[7]``, the group's worst pin
in release 1.2, by 5 ps. On this layout the group's worst pin after the cut is ``cpl_valid[1]``, 0.86 ps above flat
timing, within the check's 1 ps, so the case passed where it must fail::

   SS   completion_in  hold  flat     76.44 ps view     77.30 ps difference  +0.86 ps within 1.00 ps at cpl_valid[1] pass

The cause is the case, not the view: it cut one pin, and the check compares each group's worst pin. Commit 77fcb17
makes each case cut every pin of its group (``cpl_valid`` and ``cpl_pid``, 10 pins; the 7 ``scan_in`` pins that have
hold constraints). Run by hand on this build's views, both cases then missed as they must::

   completion_in  +5.00 ps at cpl_pid[7]  MISS
   scan_in        +5.00 ps at scan_in[10] MISS

and both check targets passed on the unchanged views. A clean run of the later commit stands for the sign-off.
