Top to GDS and sign-off
=======================

``lpf_top`` with the RTL of commit 683061a, on the views of the routed partition (``make -C flow slice-views``, one
corner a session, from the partition's signed-off database). Two runs were made. The first, at commit 221f764 (variant
base, 4 to 8 threads by stage), missed hold in shift mode at the spine chains' scan inputs. The second, at commit
70d4ec2, ran ``make -C flow top-gds TOP_THREADS=8`` from synthesis and is the one kept. Synthesis to GDS took about
95 minutes, 52 of them in detailed routing.

.. image:: top_route.png

Clock tree
----------

Our own hook (``flow/lpf_top/clock_tree.tcl``) builds the H-tree of the plan before the tree builder runs, and the
tree builder is given only the spine's branch and ``ring_clk``. The arrivals printed after the tree, at SS with
estimated wires, were::

   Clock arrival at u_slice_0/clk     283.5 ps
   ...                                (u_slice_1 to u_slice_7 within 283.3 to 283.7 ps)
   Clock arrival at the spine's 3497 registers: 483.2 to 507.1 ps, mean 496.6 ps

The partition's view puts its registers 168 to 244 ps behind its ``clk`` pin, at 451 to 527 ps, so the four stages of
the spine chain put the spine's registers inside that spread.

First run
---------

Global route had no overflow and detailed routing ended with no violation (9,788, 1,081, 564, 10, 4, 4, 0 over its
iterations). The full sign-off failed on two items and passed the other 27, DRC and LVS included::

   FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[10], scan_in[8], scan_in[9]
   FAIL  slack        hold/shift/SS: -0.071804 ns (at least 0), scan_in[9] to u_core_reset.pipe_n[0]$_DFF_P_/SI

The spine's chains are stitched after placement, so their scan inputs had missed the port buffers, and the flow's
constraints cut the scan ports as in functional mode, so no repair saw their hold in shift mode. The scan stitch now
puts a buffer at each such port, and the flow's constraints time the scan ports at the core period with no external
delay, which gives the shift mode's hold requirement to every repair after the tree. Flat timing of the first run
showed the same misses on the same three ports (-69.6 ps at SS, -45.1 ps at FF) and closed in functional mode.

Second run
----------

The spine chains' port buffers and the flow's new constraints gave 948 hold buffers after the tree (884 endpoints
first) against 961 in the first run, and setup +32.7 ps after the repair, with a 30 ps margin kept for routing. Global
route had no overflow (10.7% of the resources used), and detailed routing ended with no violation (9,770, 1,143, 691,
4, 1, 1, 0). ``signoff run signoff/lpf_top.toml -j 8 --record`` took 53 minutes, 3,166 s of it in DRC::

   SIGNOFF OPEN lpf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS pass 0.035587 ns, u_spine.u_epoch.select_issued[7]$_SDFFE_PN0P_/QN to
                                       u_spine.u_epoch.product_mid[18]$_SDFF_PN0_/D
   slack hold/func/FF  pass 0.00053 ns, cpl_valid[0] to u_spine.u_inflight.completion_take[0]$_SDFF_PN0_/D
   clocks port_skew/func/SS/clk pass 0.0084815 ns (at most 0.0588); 0 of 116 port registers over
   fail drop/VDD: 3.5994 % (at most 2), 25.2 mV at u_slice_7 (222.048, 40.514) [open]
   fail drop/VSS: 2.7157 % (at most 2), 19 mV at u_slice_4 (64.8, 126.885) [open]
   levels lpf_slice pass build/signoff/lpf_slice/report.json says PASS

Flat timing across both levels (``make flat-timing``, four ``sta`` sessions of one thread, about 6 minutes each) closes
at both corners in both modes, and the skew at the partition port registers stays within 100 ps on every row.

=============================================== ================ ================ ==================================
Item                                            First run        Second run       Note
=============================================== ================ ================ ==================================
Setup, SS, func (top through the views)         +25.4 ps         +35.6 ps
Hold, FF, func (top through the views)          +2.9 ps          +0.5 ps          at ``cpl_valid[0]``
Hold, SS, shift                                 -71.8 ps         +11.7 ps         scan inputs
Port buffers on every input                     3 missing        all
Flat setup, SS, func                            +25.4 ps         +35.6 ps
Flat hold, SS and FF, func                      +22.4, +6.0 ps   +17.0, +1.6 ps
Flat hold, SS and FF, shift                     -69.6, -45.1 ps  +15.6, +2.0 ps
Flat port-register skew per row, SS             23.9 to 31.0 ps  19.2 to 34.2 ps  limit 100 ps
Flat port-register skew per row, FF             14.6 to 28.6 ps  18.9 to 32.4 ps  limit 100 ps
Clock latency, mean at the spine's registers    451 ps           464 ps           SS, sign-off
Clock slew at TT                                59.0 ps          32.9 ps          limit 60 ps
Top cells placed, without fill                  32,746           32,678           29,093 logic
Utilization of the top's rows                   78.6%            78.6%
Power, workload at TT                           212.1 mW         212.1 mW         203.7 mW in the partitions
IR drop, fed over every M9 strap                1.79%, 1.85%     not run
IR drop with the bump map, VDD and VSS          not run          3.60%, 2.72%     limit 2% (open)
Routing violations, DRC, LVS                    0                0
=============================================== ================ ================ ==================================

The scan shift through the routed top (``make top-scan-shift``) passes on all 11 chains: 8 column chains of 2,428 flops,
spine chains of 1,747, 1,748 and 591, 23,510 scan flops in all, in 217 s. The SLVT share of the top's own cells is 13.9%
(4,555 of 32,678, ``make -C flow top-vt-check TOP_STAGE=6_final``). Hold at FF on the completion port has only 0.5 ps
left at the top and 1.6 ps flat. The flow repaired hold with a 15 ps margin against its own estimate, whose final
report read -2.2 ps with both corners loaded in one session. A larger hold margin on the top's inputs in the next
build would give the port room.

On the routed top, ``make -C flow top-vt-check-bad TOP_STAGE=6_final`` fails on a copy swapped wholly to SLVT (100.0%),
``make top-scan-shift-bad`` fails on exactly the two chains that its copy cuts (chains 1 and 8), and ``make
flat-timing-bad`` fails on a partition SPEF without nets (191,888 unannotated drivers) and on a top SPEF that clocks
row 2 late (skew 187.3 ps on row 2).

Open and not checked
--------------------

- IR drop with the bump map misses its 2% (runs/ir_bumps.rst).
- The top's sign-off times the partitions through their Liberty views. Flat timing across both levels is our own
  script, run in ``sta`` on both levels' netlists and extracted parasitics. Its port budgets count from the mean
  arrival over the registers of both levels, where the top's own sign-off counts over the spine's registers alone.
- The SRAM views are typical only, with a 10% derate, so every figure through an SRAM is an estimate.
