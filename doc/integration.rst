=============================
Longboat-PF integration notes
=============================

``lpf_top`` is one Longboat-PF engine, placed by the chip once in every cluster. It is a hard block in ASAP7 that
holds eight copies of the slice partition ``lpf_slice`` in four mirrored pairs around a vertical spine. The L3 slices
feed it on its west and east edges, the mesh stop takes its requests and returns completions at the bottom of the
spine, and the configuration ring passes through the top of the spine. It runs on ``clk`` at 850 MHz and on
``ring_clk`` at 200 MHz. Signals are routed on M2 to M7, a third of the M7 tracks is left to the cluster mesh, and M8
and M9 carry the supply.

These notes give what the chip needs to place, connect, clock, reset, power and test the block. What is seen at the
ports and in the configuration registers is specified in the Longboat-PF interface note, and the sizes, budgets and
clock tree are derived in the Longboat-PF implementation plan. The block is not yet signed off. Its last routed build
reads ``SIGNOFF OPEN lpf_top`` on the static IR drop alone. Figures below name the run record that holds them, and all
of them come from that build (variant ``base``, commit 70d4ec2 for the top) unless a line says otherwise. The next
build changes the die, the power grid and every figure that follows from them.

Outline
=======

The die is 286.848 x 345.600 um (99,135 um2 against the specification's ceiling of 101,600 um2, run record Top to GDS
and sign-off). From west to east it holds a 6.912 um margin for the ``slice_`` port buffers, the left column of
partitions in R0, the 41.472 um spine, the right column in MY and a second 6.912 um margin. Column edges lie on a
1.728 um grid, a whole number of sites and of every track pitch from M1 to M7.

The partition is 115.776 x 79.110 um (run record Partition to GDS and sign-off). The four rows repeat at a pitch of
86.4 um from the south edge, so the plain channels between them are 7.29 um wide and hold wires only. Row 0 is at the
top. Slice ``2r`` sits left and slice ``2r+1`` right in row ``r``, and each partition's spine-side pins face the
spine. The placements of the eight instances are listed with the pin order at the end of these notes.

Ports
-----

Every signal port has a fixed place on the die edge. The supply pins are the M9 straps.

================================================ ====== ===== ==========================================================
Ports                                            Edge   Layer Place
================================================ ====== ===== ==========================================================
``slice_valid[k]``, ``slice_data[64k+63:64k]``,  west   M4,   level with the ``obs_`` pin of ``u_slice_k`` that each
k even                                                  M6    feeds, on the same layer
``slice_valid[k]``, ``slice_data[64k+63:64k]``,  east   M4,   the same, mirrored
k odd                                                   M6
``req_``, ``cpl_``, ``clk``, ``rst_n``,          south  M5    135 pins at the spine's centre, 25.728 um in all
``scan_en``, ``scan_in``, ``scan_out``
``ring_in_``, ``ring_out_``, ``ring_id``,        north  M5    24 pins at the spine's centre, 4.416 um in all
``ring_clk``, ``ring_rst_n``
================================================ ====== ===== ==========================================================

A ``slice_`` pin lies at the height of its partition's row plus the offset of its ``obs_`` pin in the pin order, so
the margin holds one straight wire and the port buffer. Slice pins are 0.240 um deep and as wide as the partition pin
they face (0.024 um on M4, 0.032 um on M6).

The spine pins are 0.024 um wide and 0.240 um deep, on every fourth M5 track (0.192 um apart). The order is fixed
about one centre pin, ``clk`` on the south edge and ``ring_rst_n`` on the north edge, each on the M5 track nearest the
spine's centre line (x = 143.436 um in the base build). Offsets are in um from that centre pin, west negative.

=================================================== =========================
South edge, west to east                            Offset (um)
=================================================== =========================
``scan_in[0]`` to ``scan_in[10]``                   -12.864 to -10.944
``scan_en``                                         -10.752
``req_valid[0]``, ``req_ready[0]``                  -10.560, -10.368
``req_data[0]`` to ``req_data[47]``                 -10.176 to -1.152
``cpl_valid[0]``, ``cpl_pid[0]`` to ``cpl_pid[3]``  -0.960, -0.768 to -0.192
``clk``                                             0
``rst_n``                                           0.192
``cpl_valid[1]``, ``cpl_pid[4]`` to ``cpl_pid[7]``  0.384, 0.576 to 1.152
``req_valid[1]``, ``req_ready[1]``                  1.344, 1.536
``req_data[48]`` to ``req_data[95]``                1.728 to 10.752
``scan_out[0]`` to ``scan_out[10]``                 10.944 to 12.864
=================================================== =========================

=================================================== =========================
North edge, west to east                            Offset (um)
=================================================== =========================
``ring_in_valid``                                   -2.304
``ring_in_data[0]`` to ``ring_in_data[7]``          -2.112 to -0.768
``ring_id[0]``, ``ring_id[1]``                      -0.576, -0.384
``ring_clk``                                        -0.192
``ring_rst_n``                                      0
``ring_id[2]``, ``ring_id[3]``                      0.192, 0.384
``ring_out_valid``                                  0.576
``ring_out_data[0]`` to ``ring_out_data[7]``        0.768 to 2.112
=================================================== =========================

Port budgets
============

The top's ports carry the specification's budgets, in both modes, with a ``BUFx2_ASAP7_75t_L`` driving every input
and 10 fF on every output. The partition's own ports use the same driver and load, and their budgets and slack in all
eight placements are given in the Partition port budgets note.

Every external delay counts from the clock's mean arrival at our own registers, not from the clock pin. The SDC names
the register whose clock arrives nearest that mean as the reference of each delay. The chip's registers that drive or
take these ports are therefore assumed to be clocked at the same moment as ours, and the latencies of that moment are
given under Clocks. The minimum external delay is 0 at every port, so the chip must keep its own hold margin at our
outputs and must not change our inputs before that moment.

========================================= ==== ======== ========= ============ ===================================
Ports                                     Dir  Clock    External  Left inside  Driven or taken by
========================================= ==== ======== ========= ============ ===================================
``slice_valid``, ``slice_data``           in   clk      470 ps    671 ps       the L3 slices
``cpl_valid``, ``cpl_pid``, ``req_ready`` in   clk      530 ps    611 ps       the mesh stop's registers
``req_valid``, ``req_data``               out  clk      590 ps    551 ps       the mesh stop
``ring_in_valid``, ``ring_in_data``       in   ring_clk 2,000 ps  2,965 ps     the previous cluster's ring node
``ring_id``                               in   ring_clk 2,000 ps  2,965 ps     a strap of the chip
``ring_out_valid``, ``ring_out_data``     out  ring_clk 2,000 ps  2,965 ps     the next cluster's ring node
========================================= ==== ======== ========= ============ ===================================

"Left inside" is the period less 35 ps of setup uncertainty and the external delay. ``ring_id`` is a strap and never
changes, but it keeps the ring budget so that it is timed all the same.

The other ports have no budget in functional mode:

- ``scan_en`` is held at 0 by case analysis.
- ``scan_in`` and ``scan_out`` are false paths. With ``scan_en`` low every scan flop loads its D input, and the chip
  samples ``scan_out`` only in shift mode.
- ``rst_n`` and ``ring_rst_n`` reach only the clear pins of their reset synchronizer. Each is bounded to one period of
  its own clock (1,176 ps and 5,000 ps) from the pin, with no hold check against an asynchronous edge.

In scan shift mode both clocks run at 10 ns, ``scan_en`` is held at 1, and every other port but the two resets, the
scan ports included, has 3,000 ps of external delay in and out. Chains 0 to 9 are timed on ``clk`` and chain 10 on
``ring_clk``.

Slack at the ports
------------------

The worst slack of each group across both levels follows. The slacks were read for these notes in the flat timing
session (``scripts/flat_timing.tcl``) on the routed databases and extracted parasitics of the run record Top to GDS and
sign-off, grouped by port. No run record keeps them per group. Setup is at SS and hold at SS and FF, in functional mode.

================================= =========== ========= ========= ======================================================
Ports                             Setup, SS   Hold, SS  Hold, FF  Worst hold at FF
================================= =========== ========= ========= ======================================================
``slice_valid``, ``slice_data``   +412.8 ps   +33.6 ps  +1.6 ps   ``slice_data[149]`` to ``u_slice_2`` stage 1
``cpl_valid``, ``cpl_pid``        +393.0 ps   +17.0 ps  +5.7 ps   ``cpl_valid[0]`` to the in-flight counts
``req_ready``                     +200.3 ps   +41.5 ps  +15.4 ps  ``req_ready[1]`` to the request port
``req_valid``, ``req_data``       +345.7 ps   +106.5 ps +51.1 ps  ``req_data[45]``
``ring_in_valid``,                +2,677.3 ps +37.1 ps  +14.2 ps  ``ring_in_data[6]`` to the ring node
``ring_in_data``
``ring_id``                       +2,385.8 ps +148.4 ps +69.8 ps  ``ring_id[0]`` to the read reply
``ring_out_valid``,               +2,786.5 ps +128.0 ps +71.2 ps  ``ring_out_valid``
``ring_out_data``
================================= =========== ========= ========= ======================================================

The top's own sign-off, which times the partitions through their Liberty views and takes the mean arrival over the
spine's registers alone, reads the completion port closer: hold +0.5 ps at FF from ``cpl_valid[0]`` (run record Top to
GDS and sign-off). In shift mode the scan inputs have +6,302.8 ps of setup at SS and +13.5 ps of hold at FF
(``scan_in[8]``), and the scan outputs +6,679.0 ps and +59.3 ps (``scan_out[8]``).

Clocks
======

``clk`` (1.176 ns, 850 MHz) and ``ring_clk`` (5 ns, 200 MHz) are asynchronous to each other, and the chip needs no
relation between them. In scan shift mode both run at 10 ns on the same ports and stay asynchronous. Each clock has
35 ps of setup and 8 ps of hold uncertainty, and every corner carries 5% on-chip variation. Signals cross between the
clocks only through two-flop synchronizers and the configuration handshake, and each crossing is bounded to one core
period with no hold relation.

``clk`` enters on the south edge at the spine's centre. Our own H-tree of ``BUFx12_ASAP7_75t_L`` buffers carries it up
the spine's centre line to a root midway between rows 1 and 2 (169.0 um above the south edge). Two levels of equal
branches reach a tap level with each row's partition ``clk`` pins, and each tap drives its row's two pins over equal
wires. A fifth branch from the root runs through four delay stages to the spine's own tree, which starts 155.2 um above
the south edge. The chain makes the spine's registers about as late as the partitions' registers behind their own tree,
so that registers on both sides of every partition port stay within 100 ps through the hierarchy. ``ring_clk`` enters
on the north edge and has a tree of its own over its 593 registers, which lie from 118 um above the south edge up to
the ring pins.

=================================================== ==================== ===========================================
Clock arrival, SS                                   Figure               Run record
=================================================== ==================== ===========================================
Partition ``clk`` pins, after the tree              283.3 to 283.7 ps    Top to GDS and sign-off (estimated wires)
Partition registers behind their pin                168 to 244 ps        Top to GDS and sign-off (partition view)
Spine registers, after the tree                     483.2 to 507.1 ps    Top to GDS and sign-off (estimated wires)
Port-register skew per row, flat across both levels 19.2 to 34.2 ps      Top to GDS and sign-off (18.9 to 32.4 at FF)
=================================================== ==================== ===========================================

The mean arrival at our registers is the moment from which every port budget counts. The sign-off of the routed top
measures it as follows.

========== ========= ========= ========= ===================================================
Clock      SS        TT        FF        Skew at the top's port registers, SS
========== ========= ========= ========= ===================================================
clk        463.7 ps  346.8 ps  282.1 ps  8.5 ps over 116 port registers
ring_clk   202.5 ps  151.6 ps  123.5 ps  37.5 ps over 224 port registers
========== ========= ========= ========= ===================================================

These figures are from the report of the sign-off run that the run record Top to GDS and sign-off describes, and the
record itself quotes the figure of ``clk`` at SS. The clock slew is 32.9 ps at TT against 60 ps. Clock gates are the
kit's integrated gating cell behind a wrapper, and ``scan_en`` opens all of them.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously and released
through a synchronizer of two flops with an asynchronous clear, followed by two plain flops, so either can change at any
time relative to its clock. The flops behind the synchronizer have synchronous resets, and the domain stays in reset
until edge 4 after the release, so the clock must run through the release. While a domain is in reset, ``req_valid`` and
``ring_out_valid`` are 0 and the ``slice_``, ``cpl_`` and ``ring_in_`` inputs are ignored.

In the core domain, edge 1 is the first edge of ``clk`` at which ``rst_n`` is sampled high.

================================================================ ===================================================
Event                                                            Edge of ``clk``
================================================================ ===================================================
Spine leaves reset, partitions' ``rst_n`` driven high            after 4
Partitions leave reset (their ``rst_n`` is registered once)      after 5
Stride tables and tracking tags written invalid                  6 to 261
First ``slice_`` access taken                                    sampled at 262 (accesses at 1 to 261 are ignored)
Drain window (no grant, completions dropped and counted)         DRAIN cycles from edge 4 (1,024 by default)
First request on ``req_``                                        from DRAIN + 6 at the earliest (1,030 by default)
Core copy of the configuration equal to the ring registers again within 40 ring cycles of edge 4
================================================================ ===================================================

The partitions take their ``rst_n`` directly from the last flop of the spine's synchronizer, which is what places the
first accepted access at edge 262. A core reset alone leaves the ring registers as they were. Requests already taken by
the mesh stop are not recalled, and their completions fall in the drain window.

In the ring domain, ring edge 1 is the first edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high. The ring node
leaves reset after ring edge 4 and then drops every symbol until it samples a cycle with ``ring_in_valid`` at 0. The
first symbol it can take is therefore sampled at ring edge 6 at the earliest, after an idle cycle at ring edge 5, and a
packet cut by the reset is neither served nor passed on whole. A ring reset alone returns the ring registers to their
defaults, the core keeps running, and the core copy takes the defaults within 40 ring cycles of ring edge 4. Note that a
node in reset passes no symbol, so a ring reset of one cluster stops the chip's ring for as long as it lasts.

The top's sign-off runs the bench on the RTL and on the synthesized and routed netlists from random starting states,
and both reset tests pass in each (run record Top to GDS and sign-off). The core reset test sends accesses at edges
100, 261 and 262 after the first release and after each of two core resets in mid-traffic, and expects only the one
at edge 262 to be taken and the first request at DRAIN + 6 (DRAIN 400 and 300). The ring reset test resets the ring in
the middle of a read packet while symbols keep arriving through the release, again while the ring is idle, and once
for a single ring edge. The four-state reset simulation (``make reset-x``) shows no control
output unknown after reset.

Configuration ring
==================

The ring is a chain of 8-bit stages on ``ring_clk``, one per cluster. ``ring_in_`` takes the previous cluster's
``ring_out_``, and every symbol that a node accepts leaves it exactly 5 ring cycles later. A packet is exactly four
consecutive valid symbols followed by at least one idle cycle:

====== =====================================================================================
Symbol Content
====== =====================================================================================
0      header, with bits 7:4 the destination ``ring_id``, bit 3 write (1) or read (0), bit 2
       response and bits 1:0 zero
1      register number
2      data bits 15:8
3      data bits 7:0
====== =====================================================================================

A node serves a packet whose destination equals its ``ring_id``, with the response bit and bits 1:0 at 0. The packet
leaves with its response bit set, and a read leaves with symbols 2 and 3 replaced by the register's value. Every other
packet passes unchanged. The registers and their defaults are listed in the Longboat-PF interface, section Ring node.
The defaults let the engine run with no configuration.

``ring_id`` must be strapped by the chip to a constant, with a different value for each cluster on one ring. It is
compared with every header without a register of its own, so it must never change while ``ring_clk`` runs.

Routing layers and the cluster mesh
===================================

================= ===================================================== ===============================================
Layer             Partition                                             Top
================= ===================================================== ===============================================
M1, M2            cell pins, followpins, signals on M2                  the same in the spine and margins
M3 to M6          signals, M5 and M6 supply straps, pins on M4 and M6   the same outside the partitions, ports on M4,
                                                                        M5 and M6
M7                none                                                  signals and supply straps in 64 of every 96
                                                                        tracks, over the whole die
M8                none                                                  supply only, horizontal straps
M9                none                                                  supply only, vertical straps, bumps
================= ===================================================== ===============================================

Over the partitions the top routes on M7 alone, since the partition's abstract covers M1 to M6. The routed top uses
little M7 for signals (556.5 um of 230,882 um of wire, run record Top to GDS and sign-off).

The chip's cluster mesh passes over the die on M7. The M7 tracks are 0.064 um apart, the first at x = 0.016 um, and in
every 96 tracks the first 32 belong to the mesh. Stripe i therefore covers x = 6.144 i - 0.016 um to 6.144 i + 2.032 um
over the full die height, the first one cut at the west edge, and the base die holds 47 stripes. They are routing
obstructions in our database, so none of our wires or straps lies in them. The 4.096 um gap between two stripes is
ours, and its centre lies at x = 6.144 i + 4.080 um.

The supply columns take part of each gap. A 0.544 um M7 strap blocks about 10 tracks, so a gap with a column keeps
about 54 of its 64 tracks for signals (run record Static IR drop with the bump map). Over the partitions every gap has
a column. Over the spine and margins two gaps of every four have one, which leaves about 59 of every 96 tracks there.

Power
=====

The partition's supply pins are its M6 straps, 0.288 um wide in VSS and VDD pairs on a 5.4 um pitch. The top reaches a
partition only where an M7 column of the same net crosses one of those straps. The top's grid, as the flow's grid
script now builds it, is as follows.

====== ================================================================ ==============================================
Layer  Straps                                                           Where
====== ================================================================ ==============================================
M1, M2 0.018 um followpins on every cell row                            spine and margins
M5     0.12 um pairs on a 5.4 um pitch                                  spine and margins
M6     pairs of the partition's own width, spacing and pitch, level     spine and margins
       with the partitions' M6 straps
M7     0.544 um columns at the centres of the mesh gaps, VDD and VSS    one in every gap over the partitions (each
       alternately                                                      net every 12.288 um), and a pair in two
                                                                        neighbouring gaps of every four over the
                                                                        spine and margins
M8     1.6 um horizontal straps, a VDD and VSS pair 2.7 um apart on     whole die
       the 5.4 um pitch
M9     1.6 um vertical columns at the centres of the mesh gaps, VDD     whole die, one in every gap
       and VSS alternately
====== ================================================================ ==============================================

The floorplan check holds every partition M6 strap to an M7 crossing of its own net at most two mesh periods apart.
The routed base build had the earlier grid, with a column in every second gap and 0.288 um M8, and the figures below
say which grid each comes from.

Bumps
-----

We assumed a bump plan of our own, since the chip's plan was not available. ``make bump-map`` writes it to
``signoff/lpf_top.bumps.toml`` from the top's M9 straps, and the top's sign-off reads it for its IR drop.

- Each rail's bumps lie on a 50 um grid, VSS 25 um from VDD in x and in y, with a VDD column on the spine's centre
  line, so that both rails are mirror images about it.
- The rows are shifted so that each band of tag banks (the bottom 42 um of every partition) has a row within 6.8 um of
  its centre.
- A bump is a 16 um square pad wholly inside the die. It is modelled as 1.6 um squares along every M9 strap of its net
  under the pad, 10 to a strap.
- The committed map, made on the floorplan of the next build (partition 117.504 x 81.540 um, the grid above), has 30
  VDD and 42 VSS bumps with 300 and 700 source points, and every pad covers an M9 strap of its own net. On the base
  grid 21 VSS bumps had to be moved by up to 10.2 um onto a strap.

The pad size and the grid's origin are ours. The chip's bump plan replaces both, and the top's drop must then be
measured again with it.

IR drop
-------

The specification allows 3% static drop per rail, and since the drops of the two levels add, the limit is shared:
1% in the partition, from its M6 pins to its cells, and 2% at the top, from the bumps to the partition pins and the
spine's cells. The locked limits of the two levels hold exactly these shares.

=============================================== ====== ======= ======= ============================================
Level and grid                                  Limit  VDD     VSS     Run record
=============================================== ====== ======= ======= ============================================
Partition, fed over its M6 pins                 1%     0.67%   0.59%   Partition to GDS and sign-off
Top, base grid, bumps as pads                   2%     3.60%   2.72%   Top to GDS and sign-off
Top, a column in every gap, on a copy           2%     1.54%   0.91%   Static IR drop with the bump map
Sum of the partition and that grid              3%     2.21%   1.50%   Static IR drop with the bump map
=============================================== ====== ======= ======= ============================================

The third row is the routed base top with its grid replaced by one with an M7 and M9 column in every mesh gap over the
whole die and 1.6 um M8. The committed grid differs from it over the spine, where it keeps the M7 columns in pairs, and
has not yet been routed or measured.

The routed base top draws 212.1 mW on the workload at TT, 203.7 mW of it in the partitions (run record Top to GDS and
sign-off). These figures counted each SRAM at its Liberty power plus the specification's 1.2 mW or 1.8 mW, which the
limits then added. The limits now count the Liberty power alone, 6.6 mW less in each partition, so the figures above are
upper bounds. Current density was not judged.

Scan
====

Every flop except the two with an asynchronous clear in each reset synchronizer is a scan flop of the kit, 23,510 in
all. The top has 11 chains, one for each bit of ``scan_in`` and ``scan_out``. The chain lengths, clocks and
polarities below were traced and shifted through the routed base top by ``make top-scan-shift`` (run record Top to GDS
and sign-off). The record gives the lengths, and the polarities are from the same run's table. A chain that inverts
shifts out the complement of what it shifted in.

====== ========== ======== ======= ======== ===================================================================
Chain  Ports      Clock    Flops   Inverts  Order from ``scan_in`` to ``scan_out``
====== ========== ======== ======= ======== ===================================================================
0 to 3 bit k      clk      2,428   no       partition chain k of ``u_slice_0``, ``u_slice_2``, ``u_slice_4``,
                                            ``u_slice_6``, 607 flops each
4 to 7 bit k      clk      2,428   no       partition chain k - 4 of ``u_slice_1``, ``u_slice_3``, ``u_slice_5``,
                                            ``u_slice_7``, 607 flops each
8      bit 8      clk      1,747   yes      the spine's core flops west of their median
9      bit 9      clk      1,748   no       the spine's core flops east of their median
10     bit 10     ring_clk 591     yes      the spine's ring-domain flops
====== ========== ======== ======= ======== ===================================================================

Each column's chains run from row 0 at the top down to row 3. Inside a partition chain 0 takes the lowest quarter of
its flops by height and chain 3 the highest, each walked in stripes of alternating direction. The spine's chains are
stitched by location after placement, each rising through one half of its flops and coming down the other, so they
start and end at the scan ports on the south edge. The RTL ties ``scan_out`` low in the partition and ``scan_out[10:8]``
in the top, so the chains exist only in the netlists.

To shift, ``scan_en`` is held at 1, which also opens every clock gate, ``rst_n`` and ``ring_rst_n`` are held at 1 as
the scan shift check holds them, and both clocks run at 10 ns with 3 ns of external delay at every scan port. Chain 10
must be shifted on ``ring_clk``. The constraints define two modes, functional and scan shift, and no capture mode of
its own.

What rests on the SRAM views
============================

The SRAMs are the kit's abstract macros: one ``fakeregfile_128x64`` and four ``fakeram7_256x32`` in every partition, 40
in all. They have a LEF and a typical-only Liberty view and no layout. Everything that depends on them is an estimate:

- Timing through an SRAM pin. The typical view is used at every corner with 10% early and late derate, twice the
  corner derate. This holds for the partition's Liberty views in the hand-off, the flat timing and every slack above
  that runs through a stride table or tag bank.
- Power and IR drop at both levels, which take the SRAMs' Liberty power on the workload at TT (2.42 mW for each
  256x32 and 4.71 mW for the 128x64).
- Layout. The merged GDS holds the SRAMs as empty cells of their names, so DRC and LVS say nothing about their insides,
  and the chip must supply real macros with the same footprint and pins.
- Function. The bench, the scan shift and the gate simulations use our behavioural models of the two SRAMs.

Hand-off
========

``make handoff`` gathers the hand-off into ``build/handoff`` from the routed databases of both levels, their sign-off
runs and flat timing. It builds nothing and fails on any missing input.

============= ==========================================================================================================
Folder        Holds
============= ==========================================================================================================
``gds``       the merged GDS of the top, which holds the partition's layout, and the partition's own GDS
``netlist``   both levels as routed, each again with supply pins, and a flat netlist of the top and one ``lpf_slice``
              module that all eight instances share
``abstract``  the partition's LEF, its Liberty views at the slow, typical and fast corners, its pin order and its port
              budgets as SDC
``spef``      the sign-off's parasitics of both levels at SS, TT and FF, the partition's to be read once for every
              instance (``read_spef -path u_slice_K``)
``sdc``       each level in each mode at SS and at FF, standalone
``flat``      flat timing's summaries, worst paths and port-register skew, and the partition's port budget tables
============= ==========================================================================================================

``MANIFEST.txt`` gives the size, checksum, source, run and commit of every file. The handed-off SDC needs no file of
ours beside it. The reference arrival of the port budgets is written into each delay as a number, counted from the
ideal clock edge, so each file holds at its own corner only. At SS, for example, the ``slice_`` inputs' 470 ps becomes
963.3 ps in the base build's hand-off. The sign-off extracts one RC corner, so its three SPEF files are the same.

No abstract of ``lpf_top`` itself is handed over. Its outline, ports and the stripes left to the mesh are given in
these notes and in its GDS.

Open items
==========

This list follows the open items of the README and ``signoff/pending``, and must be brought up to date with each
build.

- Static IR drop at the top with the bump map is 3.60% (VDD) and 2.72% (VSS) against its 2% share, on the base grid.
  A grid with a column in every gap gave 1.54% and 0.91% on a copy of the routed top. The committed grid, which keeps
  pairs over the spine, has not yet been routed or measured.
- The partition's utilization is 55.4% after routing against 53%. The next build sizes the outline for 53% after
  routing.
- Hold at FF at the completion port has 0.5 ps in the top's sign-off, and the flat worst hold at FF is 1.6 ps at a
  ``slice_`` port. Both are below the 10 ps that the plan's hold margin now asks for.
- The spine is about twice its planned 15,000 cells. Its logic is placed beside rows 0 to 2, without the region at
  the bottom of the spine that the plan first asked for.
- The bump plan is ours. The SRAMs have no layout, and their timing and power are estimates.

.. include:: pin_order.rst
