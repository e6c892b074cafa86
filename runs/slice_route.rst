Partition to GDS and sign-off
=============================

``lpf_slice`` with ``STREAMS`` at 14, ``make -C flow slice-gds`` at 6 threads, variant base, then ``signoff run
signoff/lpf_slice.toml -j 8 --record``. The flow is that of commit ec0e914. The clock tree step and the repair after it
are unchanged since, but the shared repair hook now lives in ``flow/scripts/tree_repair.tcl``. Synthesis to GDS took
about 95 minutes, 80 of them in detailed routing. Sign-off took 26 minutes and read ``SIGNOFF PASS lpf_slice: 27
passed``.

.. image:: slice_route.png

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree builder runs. After the tree is built, each SRAM gets
a buffer of its own, fed from the same net as the leaf buffer nearest to it, so the SRAMs are clocked at the level of
the flops around them. Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um. The SDC is then
read again on the built tree, so the port budgets count from the registers' mean arrival, and setup and hold are
repaired at both corners with a 30 ps setup margin kept for detailed routing.

Results
-------

===================================================== ====================================================
Item                                                  Result
===================================================== ====================================================
Outline                                               115.776 x 79.110 um, core 115.776 x 76.680 um
Cells                                                 23,732 at synthesis, 24,030 placed without fill
Utilization (cells, taps, macros, no fill)            55.4%, against 53% planned
Setup, SS, func                                       +41.7 ps
Hold, FF, func                                        +10.4 ps
Port-register skew (sign-off, SS)                     15.1 ps over 182 port registers
Clock latency at SS, mean                             229.5 ps
Clock slew at TT                                      31.7 ps (limit 60)
Static IR drop, VDD and VSS, fed over the M6 pins     0.67% and 0.59% (limit 1%)
Power, workload at TT                                 25.5 mW, of which 21.0 mW the SRAMs' estimate
Routing, DRC, LVS                                     0 violations
SLVT share                                            167 of 24,030 cells (0.7%)
===================================================== ====================================================

The worst setup path at SS runs from the stride entry register to a stream buffer's candidate clock gate::

   setup/func/SS   +0.041713 ns  u_train.s3_entry[46]$_SDFF_PN0_/QN to
                                 u_streams.g_stream[10].u_stream.u_candidate_gate.u_icg/ENA
   hold/func/FF    +0.010357 ns  u_tags.u_write_buffer.entry[0][22]$_SDFFCE_PN0P_/QN to
                                 u_tags.g_bank[3].u_bank.u_ram/wd_in[22]
   ir drop/VDD     0.66857 % (at most 1), 4.68 mV at place2931 (6.237, 33.75)

A first routed run, with the repair after the tree but no setup margin, missed setup by 28.5 ps at SS and had 4.6 ps of
hold at FF. Detailed routing had taken 30 ps from the global route's figure, so the margin of 30 ps was added to the
repair after the tree and at global route, and a hold margin of 15 ps was set for flat timing.

Open and not checked
--------------------

- Utilization is 55.4% after routing, 2.4 points over the plan's 53%. It was 54.2% at global placement. The clock tree,
  its SRAM buffers and hold repair add the rest. The floorplan check holds the placed database to 53% +-2 points and
  misses on the routed one. Lowering the outline's target utilization to 52% would bring the routed figure within it.
- The SRAM timing and power views are typical only, with a 10% derate, so every figure that involves an SRAM is an
  estimate.
- Flat timing across both levels is not part of this run.
