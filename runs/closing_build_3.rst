Closing run of release 1.0.1
============================

Release 1.0.1 is the design of commit 550c288. Both levels were built from RTL to GDS by
``make -k -j2 signoff BUILD_THREADS=10`` in a clean clone of that commit, with its build folder a link to an empty
folder under /var/cache and a copy of the specification's folder beside the clone. The machine has 15 cores of an AMD
EPYC and 47 GB. The run went through without a stop, a restart or a step by hand, and make reported no failed target:

====================================================== ==========
Step                                                   Time
====================================================== ==========
Make's run started in the clone                        23:25
Partition synthesis written                            23:27
Partition GDS                                          00:01
Partition views                                        00:02
Top synthesis                                          00:04
Partition sign-off, recorded                           00:19
Top GDS                                                00:40
Top's LEF and its check                                00:53
Top's Liberty views and their check                    00:59
Top sign-off, recorded                                 01:27
Hand-off                                               01:30
====================================================== ==========

Make's run took 2 hours 4 minutes in all (23:25:38 to 01:29:46, the night of 21 to 22 December). The partition's
release run ran beside the top's build from 00:29 to 00:47, with an output folder of its own so that the top's
sign-off could read the partition's recorded run, and a CI run ran beside the partition's build. The top's release
run followed make's run alone.

Commit 550c288 changes nothing that builds either level against the closing build of commit 8df9b9b
(runs/closing_build_2.rst). It adds the top's own abstract and its checks, flat timing at TT, a bench test that catches
top mutant 12, and a two-clock form of the rule that derates the views' input checks. Both levels came out the same:
the DEF and netlist of each level and the partition's four views are byte for byte those of that build, the SPEF
differ only in their date line, and the GDS are of the same size and differ only in the dates of their library and
structure records (read record by record). Every sign-off figure below equals that build's, inside the record check's
2% and in fact to the last digit written.

Partition lpf_slice
-------------------

``signoff run -j 4 signoff/lpf_slice.toml --record`` (in make's run, about 16 minutes)::

   SIGNOFF PASS lpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: closing2_slice.png

The picture drawn from this run's database (``make -C flow slice-picture``) is byte for byte that of the closing build
of commit 8df9b9b, so that one is shown. The same holds for the top's below.

=========================== ============================== ======================================
Target                      Measured                       From
=========================== ============================== ======================================
Outline                     117.504 x 81.540 um, 9,581 um2 sign-off ``goals`` (at most 9,700 um2)
Utilization after routing   53.2% (53% +-1)                sign-off and the floorplan check
Setup at SS, functional     +21.8 ps                       sign-off ``slack``
Hold at FF, both modes      +14.9 ps                       sign-off ``slack``
Hold at SS                  +45.8 ps                       sign-off ``slack``
Static IR drop              0.67% (1%)                     sign-off ``ir``
Power at TT on the workload 18.9 mW, 14.4 mW of it SRAMs   sign-off ``power`` (estimate)
Mutants caught              29 of 30 (97%), control 20/20  sign-off ``mutants``
Bench                       1,999 requests per 1,000       sign-off ``bench``
                            cycles, 9 cycles latency
DRC, LVS, routing           clean                          sign-off
=========================== ============================== ======================================

The ECO stage read the same as in the closing build of 8df9b9b and found nothing to repair::

   ECO before repair: slow setup 21.8 ps, hold 45.8 ps
   ECO before repair: fast setup 155.7 ps, hold 14.9 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

Top lpf_top
-----------

::

   ECO before repair: slow setup 44.8 ps, hold 31.3 ps
   ECO before repair: fast setup 366.5 ps, hold 16.2 ps
   ECO: nothing to repair, setup and hold meet their margins (0 and 12 ps)

``signoff run -j 8 signoff/lpf_top.toml --record`` (in make's run, about 46 minutes beside the top's own checks), on
the partition's signed-off views and GDS::

   SIGNOFF PASS lpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: closing2_top.png

=================================== ================================= ========================================
Target                              Measured                          From
=================================== ================================= ========================================
Die                                 290.304 x 345.600 um, 100,329 um2 sign-off ``goals`` (at most 101,600 um2)
Setup at SS, functional             +44.8 ps                          sign-off ``slack``
Hold at FF, TT and SS, functional   +12.1, +19.9 and +30.4 ps         sign-off ``slack``
Hold in scan shift, FF and SS       +12.1 and +30.0 ps                sign-off ``slack``
Static IR drop with the bump map    1.14% (2%)                        sign-off ``ir``
Power at TT on the workload         159.9 mW                          sign-off ``power`` (estimate)
Clock slew                          35.4 ps                           sign-off
Mutants caught                      28 of 30 (93%), control 18 of 20  sign-off ``mutants``
Coverage of lines and branches      99.7% and 99.3%                   sign-off ``coverage``
SLVT share                          4,601 of 39,005 cells, 11.8%      ``make -C flow top-vt-check``
Scan shift                          11 chains, 23,510 flops           ``make top-scan-shift`` (181 s)
Latency on the routed gates         9 cycles on every slice (11)      ``make latency-gates`` (719 s)
Pin order                           185 of 185 pins in each of 8      ``make pin-order``
                                    placements
Bump map against the built top      unchanged                         ``top-bumps-final``
DRC, LVS, routing                   clean                             sign-off
=================================== ================================= ========================================

The sign-off's ``record`` wrote its 15 figures to runs/signoff.csv, and the file came out unchanged, so the clone's
tree stayed clean through make's run. Top mutant 12 (bit 9 of ``QUOTA_DROPS`` stuck at 0), which survived in both
earlier closing builds, is caught by the quota run's flood of drops (runs/mutants.rst).

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists, the partition's SPEF in all eight places, now at TT as well:

====== ============= ============= ============ ====================
Corner Setup, func   Hold, func    Hold, shift  Port-register skew
====== ============= ============= ============ ====================
SS     +21.8 ps      +41.0 ps      +30.0 ps     24.9 to 53.6 ps
TT     +286.2 ps     +28.2 ps      +23.5 ps     25.7 to 50.5 ps
FF     +355.7 ps     +14.9 ps      +14.9 ps     25.9 to 47.6 ps
====== ============= ============= ============ ====================

At TT the worst functional setup is ``req_ready[1]`` into the request port, and the worst hold is the demand queue's
scan path inside the partitions (28.2 ps). Each TT session took about 140 s at one thread.

The top's own abstract
----------------------

``make top-lef`` (its check 21 s on one thread), five of its 34 lines with the spaces closed up::

   Signal pins: layer and shape 679 of 679 on M4 M5 M6 pass
   Supply pins under every bump of the map, and only there VDD 300 of 300 points of 30 bumps, 0 shapes without one;
      VSS 700 of 700 points of 42 bumps, 0 shapes without one pass
   M7 mesh tracks free over the whole die height 1528 of 1528 free, 48 open runs pass
   Other M7 tracks blocked over the whole die height 3008 of 3008 blocked pass
   TOP LEF CHECK: PASS

``make top-lef-bad``: M7 covered over the whole die read ``0 of 1528 free ... MISS``, and ``req_data[0]`` moved one M5
track east read ``678 of 679 ... not req_data[0] MISS`` with its clearance and 0.015 um2 of M5 left open.

``make top-views-lib`` (three sessions side by side, about 4.5 minutes and 3.5 GB each): every port group's worst
setup and hold slack in the views, timed alone in a wrapper, came within 0.01 ps of the flat session's at SS, TT and
FF (``SS TOP VIEW CHECK PASS``, and the same at TT and FF). The input checks were rewritten from the derated paths after
the rule reproduced ``write_timing_model``'s own figures within 0.0014 ps, and 214 clock-to-output tables were moved to
the flat late and early arrivals, by at most 46.3 ps at SS. The 22 tables of ``scan_out``, which the functional mode
leaves without a path, were kept as written.

``make top-views-lib-bad``: the view before the rewrite read the ``slice_`` inputs' hold at 122.11 ps against
87.68 ps, the views with ``cpl_pid[4]``'s hold cut by 5 ps read 49.28 ps against 44.28 ps, and the late view read for
hold as well read the ``req_`` outputs' hold at 114.14 ps against 96.83 ps, each a MISS.

Hand-off
--------

``make handoff`` in make's run: 62 files in 157 s at 3 threads. It took the top's LEF and its six Liberty views only
after finding their checks passed, and its own checks passed (pin order, GDS, 12 of 12 SDC read back alone, flat
netlist elaborated). Its manifest, in runs/closing_build_3_manifest.txt, reads::

   Gathered by scripts/handoff.sh on 2026-12-22 01:29 UTC at commit 550c288, clean.
   Flat timing: FF/func FLAT TIMING PASS, FF/shift FLAT TIMING PASS, SS/func FLAT TIMING PASS, SS/shift FLAT TIMING
   PASS, TT/func FLAT TIMING PASS, TT/shift FLAT TIMING PASS.
   Checks made here: pin_order PASS, gds PASS, top_lef check PASS, lpf_top_slow_view check PASS,
   lpf_top_typ_view check PASS, lpf_top_fast_view check PASS, SDC read back alone 12 of 12 PASS, flat netlist
   elaborated with yosys.

The manifest of the closing build of commit 8df9b9b had been gathered with two tracked files changed (the regenerated
port budget table and the sign-off record); this one replaces it as the release's.

Release bars
------------

::

   signoff run -j 4 signoff/lpf_slice.toml --release --out build/signoff/lpf_slice.release   (00:29 to 00:47)
   SIGNOFF PASS lpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 12 signoff/lpf_top.toml --release --out build/signoff/lpf_top.release      (01:30 to 01:51)
   SIGNOFF PASS lpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``record`` against runs/signoff.csv (16 and 17 items). The tree of the clone was still clean after the
release runs.

CI
--

``.ci/run`` on a clean clone of commit 550c288 with a copy of the specification's folder beside it and an empty HOME,
at nice 10, beside this run's partition build: 16 steps passed, none failed, in 11 minutes 12 seconds.

Not run or not seen
-------------------

- The ECO's repair and routing ran at neither level, since neither missed its margin.
- The top's LEF was tried with OpenROAD's router only, on five nets across a die that holds one instance, as a trial
  outside the make targets. The chip's own router has not been tried.
- The top's Liberty views were checked against flat timing in the functional mode only. Scan shift has no view.
- SRAM figures rest on the kit's typical-only abstract views and are estimates.
