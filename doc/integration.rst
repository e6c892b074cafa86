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
clock tree are derived in the Longboat-PF implementation plan. These notes describe release 1.2.1, the design of commit
3fb1223. Figures below come from its closing run, which built both levels from RTL to GDS with ``make signoff`` in a
clean checkout in 1 h 57 min (run record Closing run of release 1.2.1), unless a line says otherwise. The partition's
layout is the same byte for byte as in release 1.0.1 (its DEF, netlist, LEF and Liberty views), so the partition's
figures are unchanged from that release, and each names the run it comes from. The top's LEF is byte for byte that of
release 1.1.

Release 1.2.1 has the RTL of release 1.2, whose configuration handshake resets its core side with the ring domain, so
that the ring never takes a status set that the core is changing (see Clocks and Resets). Its top keeps every other
net's metal out of the opening that the top's LEF leaves at each pin (see LEF). Release 1.1 before them changed the
top's flow: hold repair sized to measured losses, synthesis mapped to LVT alone, ``BUFx6f_ASAP7_75t_L`` leaves with no
dummy loads in the spine's tree, and the H-tree's trunk, root and branch nets at twice the spacing. The routed top of
release 1.2.1 holds 931 hold buffers, and 328 of its own 32,448 cells are SLVT (1.0%).

The run reads ``SIGNOFF PASS lpf_slice`` and ``SIGNOFF PASS lpf_top``, every own check passes, and flat timing across
both levels closes at SS, TT and FF in both modes, with at least 10.6 ps of hold at FF. In that run the post-route
ECO stopped with an error, so the top is the detailed-routed database without the ECO's repair (see Open items).

Outline
=======

The die is 290.304 x 345.600 um (100,329 um2 against the specification's ceiling of 101,600 um2). From west to east
it holds a 6.912 um margin for the ``slice_`` port buffers, the left column of partitions in R0, the 41.472 um spine,
the right column in MY and a second 6.912 um margin. Column edges lie on a
1.728 um grid, a whole number of sites and of every track pitch from M1 to M7.

The partition is 117.504 x 81.540 um (9,581 um2 against its ceiling of 9,700 um2, run record Closing build of
commit 8df9b9b). The four rows repeat at a pitch of 86.4 um from the south edge, so the plain channels between them are
4.86 um wide and hold wires only. Row 0 is at the top. Slice ``2r`` sits left and slice ``2r+1`` right in row ``r``,
and each partition's spine-side pins face the spine. The placements of the eight instances are listed with the pin
order at the end of these notes.

Ports
-----

Every signal port has a fixed place on the die edge. The supply pins are the M9 straps. The routed database also marks
the ends of the M7 columns that meet the south edge over row 3 as pins of their net (20 for VDD and 18 for VSS,
0.544 x 0.032 um).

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
spine's centre line (x = 145.164 um). Offsets are in um from that centre pin, west negative.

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

The worst slack of each group across both levels follows. ``make top-views-lib`` reads it in sessions that load the
routed databases and extracted parasitics as the flat timing session (``scripts/flat_timing.tcl``) does, groups it by
port, and writes it per group at SS, TT and FF as the figures that the views are checked against under Abstract of the
top. Setup is at SS and hold at SS and FF, in functional mode. The last column is the port of the closest hold path at
FF.

================================= =========== ========= ========= ===================================
Ports                             Setup, SS   Hold, SS  Hold, FF  Closest hold at FF
================================= =========== ========= ========= ===================================
``slice_valid``, ``slice_data``   +416.0 ps   +53.4 ps  +18.1 ps  ``slice_data[316]`` (``u_slice_4``)
``cpl_valid``, ``cpl_pid``        +337.3 ps   +76.4 ps  +36.3 ps  ``cpl_pid[7]``
``req_ready``                     +163.6 ps   +49.6 ps  +23.5 ps  ``req_ready[0]``
``req_valid``, ``req_data``       +341.9 ps   +116.9 ps +55.6 ps  ``req_data[32]``
``ring_in_valid``,                +2,735.5 ps +42.3 ps  +15.7 ps  ``ring_in_valid``
``ring_in_data``
``ring_id``                       +2,379.0 ps +177.4 ps +86.8 ps  ``ring_id[0]``
``ring_out_valid``,               +2,743.0 ps +124.7 ps +68.9 ps  ``ring_out_data[2]``
``ring_out_data``
================================= =========== ========= ========= ===================================

Every group holds at FF with more than the 10 ps that the plan's hold margin asks for across both levels. The
ring inputs (15.7 ps) and the ``slice_`` inputs (18.1 ps) are the closest groups. The flow repairs them to its 14 ps
margin alone. The ring inputs lost up to 26.5 ps from the tree's repair to routing, against the 20 ps allowed for them
(runs/measurements_1_2_1.rst). The closest ``slice_`` path enters row 2 (``u_slice_4``), the row clocked latest by a
few ps (see Clocks).

In shift mode the ``slice_`` inputs hold with 17.8 ps at FF. The scan inputs have +6,422.9 ps of setup at SS and
+12.1 ps of hold at FF (``scan_in[10]``), and the scan outputs +6,724.9 ps and +62.2 ps (``scan_out[8]``).
``make top-views-shift-lib`` gives every group in shift mode at SS, TT and FF under Abstract of the top.

The top's own sign-off times the partitions through their Liberty views, whose input checks carry the partition's
derates, and takes the mean arrival over the spine's registers alone. It passes in both modes at every corner, with
setup +25.7 ps at SS and hold +30.5 ps at SS and +10.6 ps at FF. Its closest setup path at SS lies inside the spine,
from one candidate queue's head data into the in-flight table. Its closest hold at FF, in both modes, is the scan link
from the spine's ``u_counts.issued[127]`` into the scan input of ``issued[120]``, which flat timing also reads at
10.6 ps.

Clocks
======

``clk`` (1.176 ns, 850 MHz) and ``ring_clk`` (5 ns, 200 MHz) are asynchronous to each other. The one relation that the
design needs is that three ``clk`` periods, with a flop's setup and clock-to-output time, be shorter than one
``ring_clk`` period, and the rated clocks leave 1.47 ns to spare. A ring reset alone needs it. The ring returns its side
of the configuration handshake to its reset state at a ring edge. By then the core must have loaded the set that the
ring acknowledged, which it does at the latest three ``clk`` edges after the acknowledgement, and it must have seen the
ring reset, which it does within three ``clk`` edges, so that the core's side is reset while the ring's side is still
held in reset. A core reset alone needs no relation between the clocks. In scan shift mode both run at 10 ns on the same
ports and stay asynchronous. Each clock has 35 ps of setup and 8 ps of hold uncertainty, and every corner carries 5%
on-chip variation. Signals cross between the clocks only through two-flop synchronizers and the configuration handshake,
and each crossing is bounded to one core period with no hold relation.

``clk`` enters on the south edge at the spine's centre. Our own H-tree of ``BUFx12_ASAP7_75t_L`` buffers carries it up
the spine's centre line to a root midway between rows 1 and 2 (169.8 um above the south edge). Two levels of equal
branches reach a tap level with each row's partition ``clk`` pins, and each tap drives its row's two pins over equal
wires. The trunk, root and branch nets are routed at twice the spacing of each layer, so that the routed branches to the
upper and the lower rows carry the same coupling. A fifth branch from the root runs through four delay stages to the
spine buffer, placed with its origin 154.2 um above the south edge in the routed database, which drives the spine's own
tree. The tree builder makes that tree from ``BUFx12_ASAP7_75t_L`` buffers down to 240 leaf buffers of
``BUFx6f_ASAP7_75t_L`` over the spine's 3,499 core registers, with no dummy loads. The chain makes the spine's registers
about as late as the partitions' registers behind their own tree, so that registers on both sides of every partition
port stay within 100 ps through the hierarchy. ``ring_clk`` enters on the north edge and has a tree of its own over its
593 registers, which lie from 115 um to 332 um above the south edge.

The arrivals below were read at SS and FF by ``make measure-top`` on the closing run's routed top with its extracted
parasitics, early (launch) and late (capture) with the SDC's derates. A partition's registers are its ``clk`` pin
plus the partition view's own tree, 176.6 to 217.3 ps at SS and 109.4 to 135.0 ps at FF, so the early column gives
each partition's first register and the late column its last. The SRAMs' clock pins are among them.

=============================== ================= ================= ================= =================
Clock arrival                   SS, early         SS, late          FF, early         FF, late
=============================== ================= ================= ================= =================
Partition ``clk`` pins          214.8 to 217.7 ps 241.6 to 244.8 ps 131.6 to 133.9 ps 148.0 to 150.6 ps
Partition registers             391.4 to 394.3 ps 458.9 to 462.1 ps 241.0 to 243.3 ps 283.0 to 285.6 ps
Spine registers on ``clk``      377.6 to 406.7 ps 428.8 to 463.2 ps 227.7 to 248.3 ps 257.8 to 282.8 ps
Spine registers on ``ring_clk`` 174.0 to 201.8 ps 199.2 to 230.4 ps 102.1 to 126.5 ps 116.3 to 143.8 ps
=============================== ================= ================= ================= =================

Flat timing (``make flat-timing``) gives the port-register skew through the hierarchy per row at 25.6 to 33.7 ps at SS
and 25.5 to 31.4 ps at FF. The partition side of each port is the later one, and the skew is largest in row 3.

The H-tree's taps reach the four rows within a few ps of each other after routing. Row 2 is the latest, about 2 ps after
row 0 at SS and at FF, where release 1.0.1 clocked it about 20 ps after row 0 at SS and 17 ps at FF. The two pins of a
row lie within 1 ps of each other. The flow's clock tree stage, on estimated wires, put the early arrival of all eight
pins at 255.2 to 255.5 ps at SS and 153.3 to 153.7 ps at FF. Routed, they arrive 19.6 to 21.9 ps earlier at FF, and
the spine's registers on ``clk`` come about as much earlier (a median of 21.9 to 26.6 ps per 40 um band of height), because
both hang on the root's net.

The mean arrival at our registers is the moment from which every port budget counts. The top's sign-off in the
closing run measures it as follows.

========== ========= ========= ========= ===================================================
Clock      SS        TT        FF        Skew at the top's port registers, SS
========== ========= ========= ========= ===================================================
clk        417.9 ps  311.9 ps  252.8 ps  16.5 ps over 116 port registers
ring_clk   198.2 ps  147.0 ps  118.8 ps  13.9 ps over 224 port registers
========== ========= ========= ========= ===================================================

These figures are from the report of that sign-off run. The worst clock slew is 33.2 ps at TT against 60 ps, at a flop
of the ring side of the configuration handshake (51.0 ps in release 1.1). Clock gates are the kit's integrated gating
cell behind a wrapper, and ``scan_en`` opens all of them.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each enters a synchronizer of two flops with an
asynchronous clear, followed by two plain flops, so either can change at any time relative to its clock. The flops
behind the synchronizer have synchronous resets. A domain enters reset at the third edge of its clock after the pin
falls and stays in reset until edge 4 after the release, so the clock must run during assertion and through the
release. While a domain is in reset, ``req_valid`` and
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
first accepted access at edge 262. A core reset alone leaves the ring registers as they were, and the status registers
keep the last copy taken before it. Requests already taken by the mesh stop are not recalled, and their completions fall
in the drain window.

In the ring domain, ring edge 1 is the first edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high. The ring node
leaves reset after ring edge 4 and then drops every symbol until it samples a cycle with ``ring_in_valid`` at 0. The
first symbol it can take is therefore sampled at ring edge 6 at the earliest, after an idle cycle at ring edge 5, and a
packet cut by the reset is neither served nor passed on whole. A ring reset alone returns the ring registers to their
defaults, the core keeps running, and the core copy takes the defaults within 40 ring cycles of ring edge 4. Note that a
node in reset passes no symbol, so a ring reset of one cluster stops the chip's ring for as long as it lasts.

The top's sign-off runs the bench on the RTL, and on the synthesized and routed netlists from three random starting
states and from all ones, and both reset tests pass in each (sign-off of the closing run). The core reset test sends
accesses at edges 100, 261 and 262 after the first release and after each of two core resets in mid-traffic, and expects
only the one at edge 262 to be taken and the first request at DRAIN + 6 (DRAIN 400 and 300). It then resets the core
fourteen more times, stepping the reset over a whole exchange of the configuration handshake, and reads
COMPLETION_DROPS during each reset, which must return the count from before it. The sign-off's coverage and mutation
checks also run the core reset, ring reset and ring tests with a monitor bound into the spine, which fails when either
held set of the handshake changes while the other domain may take it. The ring reset test resets
the ring in the middle of a read packet while symbols keep arriving through the release, again while the ring is idle,
and once for a single ring edge. The four-state reset simulation (``make reset-x``) shows no control output unknown
after reset.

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
little M7 for signals (1,766.3 um of 231,233 um of wire, sign-off of the closing run).

The chip's cluster mesh passes over the die on M7. The M7 tracks are 0.064 um apart, the first at x = 0.016 um, and in
every 96 tracks the first 32 belong to the mesh. Stripe i therefore covers x = 6.144 i - 0.016 um to 6.144 i + 2.032 um
over the full die height, the first one cut at the west edge. They are routing obstructions in our database, so none
of our wires or straps lies in them. The 4.096 um gap between two stripes is ours, and its centre lies at
x = 6.144 i + 4.080 um.

Our database blocks 48 stripes (i = 0 to 47, 1,528 of the 4,536 tracks, 33.7%). On the 290.304 um die the last of them
starts at x = 288.752 um and is cut by the east edge, so it holds 24 tracks. The top floorplan check holds the pattern
to the east edge. It is not part of ``make signoff``. CI runs it, and it passed in CI on commit 3fb1223, the design of
release 1.2.1. The LEF check of the closing run finds the 1,528 mesh tracks reserved on
the routed top's M7 and none off the pattern.

The supply columns take part of each gap. A 0.544 um M7 strap blocks about 10 tracks, so a gap with a column keeps
about 54 of its 64 tracks for signals (run record Static IR drop with the bump map). Over the partitions every gap has
a column. Over the spine two gaps of every four have one, which leaves about 59 of every 96 tracks there. The one gap
in each side margin holds two columns.

Power
=====

The partition's supply pins are its M6 straps, 0.288 um wide in VSS and VDD pairs on a 5.4 um pitch. The top reaches a
partition only where an M7 column of the same net crosses one of those straps. The top's grid in the closing run is as
follows.

====== ================================================================ ==============================================
Layer  Straps                                                           Where
====== ================================================================ ==============================================
M1, M2 0.018 um followpins on every cell row                            spine and margins
M5     0.12 um pairs on a 5.4 um pitch                                  spine and margins
M6     pairs of the partition's own width, spacing and pitch, level     spine and margins
       with the partitions' M6 straps
M7     0.544 um columns in the mesh gaps, VDD and VSS alternately       one at the centre of every gap over the
                                                                        partitions (each net every 12.288 um), a
                                                                        pair in two neighbouring gaps of every four
                                                                        over the spine, and a VDD and a VSS column
                                                                        side by side in the gap of each margin
M8     1.6 um horizontal straps, a VDD and VSS pair 2.7 um apart on     whole die
       the 5.4 um pitch
M9     1.6 um vertical columns at the centres of the mesh gaps, VDD     whole die, one in every gap
       and VSS alternately
====== ================================================================ ==============================================

The floorplan check holds every partition M6 strap to an M7 crossing of its own net at most two mesh periods apart.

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
- The committed map has 30 VDD and 42 VSS bumps with 300 and 700 source points. Every pad covers an M9 strap of its
  own net, so no bump is moved. ``make signoff`` makes the map again from the routed top and fails if it differs from
  the committed one, and in the closing run the two are the same.

The pad size and the grid's origin are ours. The chip's bump plan replaces both, and the top's drop must then be
measured again with it.

IR drop
-------

The specification allows 3% static drop per rail, and since the drops of the two levels add, the limit is shared:
1% in the partition, from its M6 pins to its cells, and 2% at the top, from the bumps to the partition pins and the
spine's cells. The locked limits of the two levels hold exactly these shares.

======================================= ====== ======== ======== =========================================
Level                                   Limit  VDD      VSS      Where the drop is largest
======================================= ====== ======== ======== =========================================
Partition, fed over its M6 pins         1%     0.666%   0.669%   a clock load cell (VDD), a hold buffer
                                                                 (VSS)
Top, fed from the bumps as pads         2%     1.069%   0.454%   ``u_slice_7`` (VDD), ``u_slice_5`` (VSS)
Sum of both levels                      3%     1.735%   1.123%
======================================= ====== ======== ======== =========================================

Both levels' drops are from their sign-off in the closing run, the top's with the committed bump map. Each is static,
from ideal supplies at the level's own pins or bumps.

The routed top draws 158.6 mW on the workload at TT, 151.0 mW of it in the eight partitions. The spine takes the other
7.5 mW (7.51 mW in the closing run), 2.4 mW of it in its clock network against 3.3 mW in release 1.0.1. Each partition
counts at the 18.9 mW of its own sign-off, 14.4 mW of it in its SRAMs. The SRAMs count at their Liberty power (2.42 mW
for each 256x32 and 4.71 mW for the 128x64), above the specification's 1.2 and 1.8 mW, so the power and both drops are
estimates and upper bounds. Current density was not judged.

Scan
====

Every flop except the two with an asynchronous clear in each reset synchronizer is a scan flop of the kit, 23,512 in
all. The top has 11 chains, one for each bit of ``scan_in`` and ``scan_out``. The chain lengths, clocks and
polarities below were traced and shifted through the routed top of the closing run by ``make top-scan-shift``,
which passed on every chain. A chain that inverts shifts out the complement of what it shifted in.

====== ========== ======== ======= ======== ===================================================================
Chain  Ports      Clock    Flops   Inverts  Order from ``scan_in`` to ``scan_out``
====== ========== ======== ======= ======== ===================================================================
0 to 3 bit k      clk      2,428   no       partition chain k of ``u_slice_0``, ``u_slice_2``, ``u_slice_4``,
                                            ``u_slice_6``, 607 flops each
4 to 7 bit k      clk      2,428   no       partition chain k - 4 of ``u_slice_1``, ``u_slice_3``, ``u_slice_5``,
                                            ``u_slice_7``, 607 flops each
8      bit 8      clk      1,748   no       the spine's core flops west of their median
9      bit 9      clk      1,749   yes      the spine's core flops east of their median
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

The flow repairs the links of the chains to its 14 ps hold margin like every other path. ``make measure-top`` counts
766 of the top's 931 hold buffers on scan shift paths, against 5,810 of 7,246 in release 1.0.1, and the closest hold
of the spine's chains at FF is 10.6 ps in flat timing.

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

Abstract of the top
===================

The chip places ``lpf_top`` from its own abstract, a LEF and Liberty views at each corner in functional mode and scan
shift, all written from the routed top. ``make top-lef``, ``make top-views-lib`` and ``make top-views-shift-lib`` write
and check them in ``build/top_lef`` and ``build/top_views``, and ``make handoff`` takes them into ``abstract`` only when
their checks pass. Each check has a failing case of its own (``make top-lef-bad``, ``make top-views-lib-bad``,
``make top-views-shift-lib-bad``).

LEF
---

``scripts/top_lef.tcl`` writes the LEF from the routed database and the committed bump map. We write it directly
rather than with ``write_abstract_lef``, which covers every layer over the whole die, M7 included, leaves no opening at
the pins and gives the supply as whole straps.

================ =========================================================================================================
Item             In the abstract
================ =========================================================================================================
Macro            ``CLASS BLOCK``, ``SIZE 290.304 BY 345.600``, ``ORIGIN 0 0``. There is no ``SYMMETRY``, so the macro is
                 placed in R0 only, because a mirror would move the mesh stripes off the chip's mesh tracks.
Signal pins      679 pins, each with the shape, layer and direction of its port in the routed top (304 on M4, 159 on M5,
                 216 on M6). ``clk`` and ``ring_clk`` have ``USE CLOCK``.
Supply pins      ``VDD`` and ``VSS`` on M9 only. Each bump of the map has one pin shape on every M9 strap of its net under
                 its pad, the strap over the 16 um of the bump's source points. There are 30 shapes for the 30 VDD
                 bumps and 70 for the 42 VSS bumps.
M1 to M3, M8     One rectangle over the die.
M4 to M6         The die, less an opening at each signal pin on its own layer, the pin grown by 0.072 um (the widest
                 spacing in the layer's table).
M7               47 rectangles, one between each pair of mesh stripes, with ``DESIGNRULEWIDTH 0.032``. The 48 stripes
                 are left open.
M9               The die and the 9 nm by which the M9 straps reach past the north and south edges, less an opening
                 of 1.0 um around each supply pin shape.
================ =========================================================================================================

No other net of the top has metal in a pin's opening, so the chip's router may bring its own metal to the opening's
edge. The flow adds routing obstructions one minimum width wide around every signal pin on its layer once the power
grid is built (``flow/lpf_top/pin_keepouts.tcl``). Two side pieces end on the opening's edges and leave a gap beside
the pin too narrow for another net's wire. The pin's own track stays open for its own wire up to a cap 0.130 um past
the pin's end (0.131 um on M6), which is too close for another net's shortest wire to fit between. These obstructions
are routing keep-outs inside the top and are not part of the abstract.

Stripe i is open from x = 6.144 i - 0.032 um to 6.144 i + 2.048 um, which is half a wire width plus the minimum
spacing beyond its outermost tracks. The first stripe starts at the west edge and the last one (24 tracks) runs from
288.736 um to the east edge. The M7 obstruction is given a design rule width of 0.032 um, because the layer's table
asks 0.072 um of space next to metal wider than 0.033 um, which would cost the mesh a track on each side of every
stripe. Our own wider M7 metal (supply columns and their via landings) lies at least 0.416 um from any mesh track.

``scripts/check_top_lef.py`` reads the abstract back with the kit's tech LEF in an OpenROAD session and compares it
with the routed top. In the closing run of release 1.2.1 it passed on every line.

============================================================== ==================================================
Check                                                          Closing run of release 1.2.1
============================================================== ==================================================
Reads back with the tech LEF                                   0 errors, 0 warnings
Signal pins: names, direction and use, layer and shape         679 of 679 each, on the die edge
Supply pins on the routed top's M9 straps of their net         100 of 100 shapes
Supply pins under every bump of the map, and only there        VDD 300 of 300 source points, VSS 700 of 700
Pins clear of the obstructions on their layer by its spacing   681 of 681
Mesh tracks from ``MESH_PERIOD`` and ``MESH_TRACKS``           1,528 of 4,536 in 48 stripes, as the routed top
                                                               reserves them
Mesh tracks free over the whole die height                     1,528 of 1,528
Other M7 tracks blocked over the whole die height              3,008 of 3,008
M1 to M6, M8 and M9 covered except at pin openings             0 um2 open elsewhere
Routed metal under an obstruction or its own pin's opening     every shape on M1 to M9 (70,268 on M4, 20,652 on
                                                               M5, 6,667 on M6)
============================================================== ==================================================

A track is free when a minimum-width wire along it over the whole die height keeps the spacing of the layer's table
from every M7 obstruction, taken at its design rule width. The failing case with M7 covered over the whole die reads
0 of 1,528 mesh tracks free, and the case with ``req_data[0]`` moved one M5 track east misses on its shape, its
clearance and 0.015 um2 of M5 left open. The case that gives the net of ``scan_in[4]`` an M5 pad inside the opening of
``scan_in[3]`` reads 1 M5 shape outside.

The abstract leaves out antenna figures (every signal port connects to one buffer and nothing else), cut and implant
layers, and the 38 short M7 supply pins that the routed database marks at the south edge over row 3. The supply pins
follow our own bump map, so a different bump plan from the chip needs the abstract to be written again. We routed five
nets across a die holding one instance with OpenROAD's router as a trial, and each crossed on mesh tracks with no
violation. The chip's own router has not been tried.

Liberty
-------

``scripts/top_views.tcl`` writes two views of ``lpf_top`` at each corner (``lpf_top_slow.lib``, ``lpf_top_typ.lib``,
``lpf_top_fast.lib``, each with a ``_min`` twin). The session loads the design as flat timing does, the routed top
with the routed partition in all eight places and both SPEF files, with the functional mode's constraints and the
SRAMs' 10% derate, and runs ``write_timing_model``. Both clocks are in the views. Each input is checked against the
clock that the interface note gives it, and each output has a clock-to-output arc from its clock.

The views follow the partition's: every number in them is nominal, and the parent derates the arcs by its own
on-chip variation, except the input checks, which carry ours.

- ``write_timing_model`` leaves the SDC's derates out of the input checks. We write each setup and hold constraint
  again from the derated paths with the partition's rule, after the same rule without derates has given
  ``write_timing_model``'s own figures within 0.01 ps. The rule takes each input's clock from the view. The two resets
  are bounded by a maximum delay that ignores clock latency, so their constraints come from that bound alone.
- ``write_timing_model`` gives each output one clock-to-output arc, close to the late path, which a parent would also
  use for hold. Each table is therefore moved by a constant, so that at the budgeted 10 fF plus the view's own pin
  capacitance the 5% derate gives the flat session's late arrival in the main view and its early arrival in the
  ``_min`` view. The parent must read the ``_min`` view for hold (``read_liberty -min``, or its tool's minimum
  library), since the main view alone is optimistic at the outputs by up to the spread of the spine's clock tree.
- Every input keeps the specification's driver (``BUFx2_ASAP7_75t_L``), the clocks included. The chip must time the
  pins with ideal transitions and no driver of its own, or count its driver against the specification's.

``scripts/top_view_check.tcl`` times each corner's views alone in a wrapper that holds one instance, every port wired
straight through, against the port budgets that the same session writes from the ideal edge (each budget plus this
corner's clock arrival at its reference register). The worst setup and hold slack of each port group must come within
1 ps, or 1% of the flat slack where that is larger, of the flat session's figure with the same constraints. A group
that has no constrained path fails unless the functional mode removes the path on purpose (scan ports, ``scan_en`` and
the resets' hold).

In the closing run every group's slack in the views came within 0.01 ps of the flat figure below, at all three
corners, in functional mode.

============================== ====== ============ ============ ============
Ports                          Check  SS           TT           FF
============================== ====== ============ ============ ============
``slice_``                     setup  +416.02 ps   +495.23 ps   +536.57 ps
``slice_``                     hold   +53.44 ps    +33.27 ps    +18.11 ps
``cpl_``                       setup  +337.32 ps   +416.96 ps   +459.04 ps
``cpl_``                       hold   +76.44 ps    +50.54 ps    +36.31 ps
``req_ready``                  setup  +163.63 ps   +286.04 ps   +355.56 ps
``req_ready``                  hold   +49.56 ps    +32.70 ps    +23.54 ps
``req_valid``, ``req_data``    setup  +341.92 ps   +412.91 ps   +450.94 ps
``req_valid``, ``req_data``    hold   +116.91 ps   +77.53 ps    +55.56 ps
``ring_in_``                   setup  +2,735.46 ps +2,804.10 ps +2,841.66 ps
``ring_in_``                   hold   +42.30 ps    +25.56 ps    +15.68 ps
``ring_id``                    setup  +2,379.04 ps +2,542.36 ps +2,635.13 ps
``ring_id``                    hold   +177.37 ps   +121.62 ps   +86.81 ps
``ring_out_``                  setup  +2,743.01 ps +2,809.71 ps +2,837.23 ps
``ring_out_``                  hold   +124.66 ps   +89.70 ps    +68.87 ps
``rst_n``                      setup  +1,175.55 ps +1,176.90 ps +1,176.04 ps
``ring_rst_n``                 setup  +4,985.22 ps +4,990.42 ps +4,992.40 ps
============================== ====== ============ ============ ============

The figures count from the mean register arrival over both levels, as flat timing's budgets do, so they differ from
the top's own sign-off, which counts from the spine's registers alone. The sign-off reads the ``req_`` outputs' setup
at SS at 331.1 ps, against 341.92 ps here.

The failing cases at SS must miss on the expected lines. ``write_timing_model``'s own view, before the input checks are
rewritten, reads the ``slice_`` inputs' hold at 81.83 ps against 53.44 ps. The views with both hold constraints of
every pin of the completion group (``cpl_valid`` and ``cpl_pid``, 10 pins) lowered by 5 ps read the group's hold at
81.44 ps, at ``cpl_pid[7]``, against 76.44 ps. The check compares each group's worst pin, so a wrong figure at a pin
that is not its group's worst is not seen. The late view read for hold as well reads the ``req_`` outputs' hold at
133.63 ps against 116.91 ps.

In these views ``clk`` and ``ring_clk`` are asynchronous and have no arc between them, ``scan_en`` and the scan inputs
have no check, and the scan outputs keep ``write_timing_model``'s own arcs, since their paths are false in functional
mode. Each constraint is a single value, so it holds for the specification's driver only, and every arc through a
stride table or tag bank rests on the SRAMs' typical-only views, so those figures are estimates.

Liberty in scan shift
---------------------

The chip shifts its chains through all sixteen engines at 100 MHz, and its scan wires between engines are hold
critical, so the top has a second set of views for scan shift: ``lpf_top_shift_slow.lib``, ``lpf_top_shift_typ.lib``
and ``lpf_top_shift_fast.lib``, each with a ``_min`` twin. The cell is ``lpf_top`` in both sets and each library is
named after its file, so the chip reads one mode's set at a time.

``make top-views-shift-lib`` runs the same session and check as the functional views with the shift mode's SDC
(``constraints/lpf_top_shift.sdc``). ``scan_en`` is held at 1, both clocks run at 10 ns, and every port but the resets
has 3,000 ps of external delay in and out. Chains 0 to 9 are timed on ``clk`` and chain 10 on ``ring_clk``. The input
checks are derated and the output tables moved as in the functional views. The resets keep their functional bounds
under the 10 ns clocks (1,176 ps for ``rst_n``, 5,000 ps for ``ring_rst_n``), so their constraints are written from
the bound that the SDC gives rather than from the period. The two are equal in functional mode, and the functional
views that the changed scripts wrote on the release 1.0.1 build are byte-identical to the release's.

The check holds every group to the flat figure of the shift session in the same way. ``scan_en`` has no path in
either, because case analysis holds it at 1, and the resets have no hold check. In the closing run every other group's
slack in the views came within 0.01 ps of the flat figure below, at all three corners.

============================== ====== ============ ============ ============
Ports                          Check  SS           TT           FF
============================== ====== ============ ============ ============
``slice_``                     setup  +6,712.67 ps +6,790.83 ps +6,831.43 ps
``slice_``                     hold   +53.46 ps    +32.99 ps    +17.79 ps
``cpl_``                       setup  +6,693.97 ps +6,772.56 ps +6,813.89 ps
``cpl_``                       hold   +76.46 ps    +50.27 ps    +36.00 ps
``req_ready``                  setup  +6,520.29 ps +6,641.64 ps +6,710.42 ps
``req_ready``                  hold   +49.58 ps    +32.43 ps    +23.22 ps
``req_valid``, ``req_data``    setup  +6,753.26 ps +6,825.31 ps +6,864.08 ps
``req_valid``, ``req_data``    hold   +116.89 ps   +77.80 ps    +55.87 ps
``ring_in_``                   setup  +6,735.46 ps +6,804.10 ps +6,841.66 ps
``ring_in_``                   hold   +42.30 ps    +25.56 ps    +15.68 ps
``ring_id``                    setup  +6,379.04 ps +6,542.36 ps +6,635.13 ps
``ring_id``                    hold   +177.37 ps   +121.62 ps   +86.81 ps
``ring_out_``                  setup  +6,743.01 ps +6,809.71 ps +6,837.23 ps
``ring_out_``                  hold   +124.66 ps   +89.70 ps    +68.87 ps
``rst_n``                      setup  +1,175.55 ps +1,176.90 ps +1,176.04 ps
``ring_rst_n``                 setup  +4,985.22 ps +4,990.42 ps +4,992.40 ps
``scan_in``                    setup  +6,422.91 ps +6,503.37 ps +6,553.62 ps
``scan_in``                    hold   +14.88 ps    +13.89 ps    +12.07 ps
``scan_out``                   setup  +6,724.94 ps +6,797.16 ps +6,836.47 ps
``scan_out``                   hold   +121.85 ps   +83.20 ps    +62.19 ps
============================== ====== ============ ============ ============

The closest hold of the chains is at ``scan_in[10]`` at SS and FF, and the closest ``scan_out`` hold at ``scan_out[8]``.
As in functional mode, every minimum external delay is 0 from the mean register arrival given under Clocks, so the chip
keeps its own hold margin between one engine's ``scan_out`` and the next engine's ``scan_in``.

The failing cases at SS must miss on the expected lines. The functional views read against the shift budgets have no
path at ``scan_in`` (14.88 ps in flat) and read the ``scan_out`` hold at 157.46 ps against 121.85 ps. The shift views
with both hold constraints of every scan input that has them (7 of the 11) lowered by 5 ps read 19.88 ps, at
``scan_in[10]``, against 14.88 ps, and the ``slice_`` inputs still pass. The late shift view read for hold as well
reads the ``scan_out`` hold at 138.80 ps against 121.85 ps.

The shift views leave out scan capture. ``scan_en`` is held at 1, so neither its change before and after capture nor
the capture cycle is timed, and the chip must time ``scan_en`` against its own test clocking. The functional crossings
between the two clocks keep their 1,176 ps bound and have no arc, and the driver and SRAM notes of the functional views
hold here too.

Hand-off
========

``make handoff`` gathers the hand-off into ``build/handoff`` from the routed databases of both levels, their sign-off
runs, flat timing and the top's abstract. It builds nothing and fails on any missing input or on an abstract whose check
did not pass. In the closing run of release 1.2.1 it ran last and gathered 68 files, and its own checks passed: the pin
order, the merged GDS against the partition's GDS and the top's database, all 12 SDC files read back alone, and the
flat netlist elaborated. Its manifest, gathered again from a clean tree, is kept with the run record. Release 1.2 has
no hand-off.

============= ==========================================================================================================
Folder        Holds
============= ==========================================================================================================
``gds``       the merged GDS of the top, which holds the partition's layout, and the partition's own GDS
``netlist``   both levels as routed, each again with supply pins, and a flat netlist of the top and one ``lpf_slice``
              module that all eight instances share
``abstract``  the top's LEF and its late and early Liberty views at the slow, typical and fast corners in functional
              mode and scan shift, and the partition's LEF, its Liberty views at the same corners, its pin order and
              its port budgets as SDC
``spef``      the sign-off's parasitics of both levels at SS, TT and FF, the partition's to be read once for every
              instance (``read_spef -path u_slice_K``)
``sdc``       each level in each mode at SS and at FF, standalone
``flat``      flat timing's summaries, worst paths and port-register skew, and the partition's port budget tables
============= ==========================================================================================================

``MANIFEST.txt`` gives the size, checksum, source, run and commit of every file. The handed-off SDC needs no file of
ours beside it. The reference arrival of the port budgets is written into each delay as a number, counted from the
ideal clock edge, so each file holds at its own corner only. At SS, for example, the ``slice_`` inputs' 470 ps becomes
914.8 ps and their minimum of 0 becomes 391.1 ps in release 1.2.1's hand-off. The sign-off extracts one RC corner,
so its three SPEF files are the same.


Open items
==========

This list follows the open items of the README and ``signoff/pending``, and must be brought up to date with each
build.

- Release 1.2 is not signed off and has no hand-off: the top's LEF check misses once on it. Release 1.2.1 replaces
  it.
- A ring reset alone needs three ``clk`` periods to be shorter than one ``ring_clk`` period (see Clocks).
- The top's Liberty views model functional mode and scan shift, not scan capture, and hold for the specification's
  input driver alone. Their check compares each port group's worst pin only.
- The top's LEF follows our own bump map and has no antenna figures, and it has been tried with OpenROAD's router
  only.
- The SRAMs have no layout, and their timing and power rest on typical-only abstract views. The power and IR drop
  figures are therefore estimates and upper bounds.
- The spine is 33,249 cells at synthesis, against the plan's first estimate of 15,000, and is placed without the
  region at the bottom of the spine that the plan first asked for.
- The post-route ECO stage did not repair the top in the closing run. It found 10.6 ps of hold at FF against its
  14 ps margin and placed 112 new or resized cells, but its detailed route stopped with DRT-1231 on a pin that it had
  not touched (the scan enable of ``u_spine.u_counts.useless[95]``), and the flow went on with the routed database
  unrepaired. The top therefore holds 10.6 ps at FF, at its sign-off and across both levels. Its detailed route also
  passes over the whole block once.

.. include:: pin_order.rst
