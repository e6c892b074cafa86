Measurements of the top
=======================

Read from the build of commit 3fb1223 (the closing run of release 1.2.1, runs/closing_build_7.rst) by make
measure-top. Hold is read at FF, setup at SS, power at TT.

Hold census
-----------

Hold slack at FF per endpoint and path class, counted from the worst path into each endpoint. Every endpoint is timed
with 8 ps of hold uncertainty, as sign-off times it. The pre columns read the tree's database with its hold buffers
removed and wires estimated from placement, tree reads that database as built, and routed the final database with its
extracted parasitics. The flow rule is 30 ps, or 42 ps at the partitions' pins. A hold buffer is counted in the class
of the first worst path found through it.

==================  ========  =========  ===========  =======  ========  ========  ========  ===============  ============
class               pre < 60  tree < 60  routed < 60  pre < 8  pre < 10  pre < 14  pre < 30  pre < flow rule  hold buffers
==================  ========  =========  ===========  =======  ========  ========  ========  ===============  ============
scan_shift              4087       4087         4087      176       257       650      3886             3886           766
spine_clk               2939       2947         2931        0         0         1       118              118             2
spine_ring_clk           577        577          575        0         0         2        35               35             2
slice_ports              520        520          520        0        13       121       520              520           122
completion                12         12           12        8         8         8        12               12            37
req_ready                 11          7           14        0         0         2         7                7             2
request_ports              0          0            0        0         0         0         0                0             0
ring_ports                 9          9           10        0         0         0         1                1             0
spine_to_partition         1          1            3        0         0         0         0                0             0
partition_to_spine         0          0            0        0         0         0         0                0             0
reset                      0          0            0        0         0         0         0                0             0
total                   8156       8160         8152      184       278       784      4579             4579           931
==================  ========  =========  ===========  =======  ========  ========  ========  ===============  ============

The routed database holds 931 hold buffers (instances hold<N>).

Loss from the tree to the routed database in ps, over the endpoints below 60 ps in both. A positive loss means that
the routed slack is smaller.

==================  =========  =====  ======  ====  ====
class               endpoints    min  median   99%   max
==================  =========  =====  ======  ====  ====
scan_shift               4087  -18.6     0.1   3.1  26.2
spine_clk                2922   -5.9    -0.0   3.0  11.1
spine_ring_clk            575   -6.5    -0.2   2.9  28.5
slice_ports               520    0.3     2.2   3.3   3.4
completion                 12   -1.8     8.6  15.2  15.2
req_ready                   7    2.0     3.5  13.6  13.6
request_ports               0   none    none  none  none
ring_ports                  9    4.6    10.1  26.5  26.5
spine_to_partition          1    1.3     1.3   1.3   1.3
partition_to_spine          0   none    none  none  none
reset                       0   none    none  none  none
all                      8133  -18.6     0.1   3.4  28.5
==================  =========  =====  ======  ====  ====

Clock arrivals
--------------

Rising clock arrivals in ps, early (launch) and late (capture) with the SDC's derates. The tree rows read the tree's
database with wires estimated from placement, the routed rows the final database with its extracted parasitics. A
partition register is its clk pin plus the partition view's own tree, 109.4 to 135.0 ps at FF and 176.6 to 217.3 ps at
SS (min and max clock tree path of the view, which carries no derate).

======  ===============  ==========================  ====  =========  ============  =========  ========  ===========  ========
corner  wires            group                       pins  early min  early median  early max  late min  late median  late max
======  ===============  ==========================  ====  =========  ============  =========  ========  ===========  ========
FF      tree, estimated  spine registers (clk)       3499      248.2         259.1      268.1     280.5        293.3     304.4
FF      tree, estimated  spine registers (ring_clk)   593      123.1         131.4      153.6     139.3        149.5     173.7
FF      tree, estimated  partition clk pins             8      153.3         153.5      153.7     172.0        172.2     172.4
FF      tree, estimated  partition registers            8      262.7         262.9      263.1     307.0        307.2     307.4
FF      routed, SPEF     spine registers (clk)       3499      227.7         237.2      248.3     257.8        269.4     282.8
FF      routed, SPEF     spine registers (ring_clk)   593      102.1         111.1      126.5     116.3        127.1     143.8
FF      routed, SPEF     partition clk pins             8      131.6         133.0      133.9     148.0        149.6     150.6
FF      routed, SPEF     partition registers            8      241.0         242.4      243.3     283.0        284.6     285.6
SS      tree, estimated  spine registers (clk)       3499      418.5         435.2      446.0     473.6        493.7     506.2
SS      tree, estimated  spine registers (ring_clk)   593      215.4         226.4      252.2     244.9        257.2     285.5
SS      tree, estimated  partition clk pins             8      255.2         255.4      255.5     286.1        286.3     286.4
SS      tree, estimated  partition registers            8      431.8         431.9      432.1     503.4        503.5     503.7
SS      routed, SPEF     spine registers (clk)       3499      377.6         390.9      406.7     428.8        445.7     463.2
SS      routed, SPEF     spine registers (ring_clk)   593      174.0         185.7      201.8     199.2        212.7     230.4
SS      routed, SPEF     partition clk pins             8      214.8         216.5      217.7     241.6        243.5     244.8
SS      routed, SPEF     partition registers            8      391.4         393.1      394.3     458.9        460.7     462.1
======  ===============  ==========================  ====  =========  ============  =========  ========  ===========  ========

Each partition's clk pin, early and late.

=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============
partition  FF tree early  FF tree late  FF routed early  FF routed late  SS tree early  SS tree late  SS routed early  SS routed late
=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============
u_slice_0          153.7         172.4            132.3           148.8          255.5         286.4            215.6           242.4
u_slice_1          153.5         172.2            131.6           148.0          255.3         286.2            214.8           241.6
u_slice_2          153.6         172.3            133.0           149.6          255.5         286.4            216.6           243.5
u_slice_3          153.4         172.1            132.2           148.7          255.3         286.2            215.7           242.6
u_slice_4          153.5         172.2            133.9           150.6          255.4         286.3            217.7           244.8
u_slice_5          153.3         172.0            133.2           149.8          255.2         286.1            217.0           244.0
u_slice_6          153.5         172.2            133.8           150.4          255.4         286.3            217.2           244.3
u_slice_7          153.3         172.0            133.0           149.6          255.2         286.1            216.4           243.4
=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============

Spine registers on clk by 40 um band of height from the die's bottom edge, routed at FF. The change is the routed late
arrival less the tree's estimate, median over the band.

==========  =========  ============  =========  ========  =============
band (um)   registers  leaf buffers  early min  late max  change median
==========  =========  ============  =========  ========  =============
0 to 40             3             1      239.2     276.4          -24.8
40 to 80          439            43      227.7     281.4          -23.7
80 to 120         629            54      227.7     281.3          -22.4
120 to 160        338            39      228.6     282.1          -21.9
160 to 200        577            50      231.6     282.8          -23.5
200 to 240        481            46      231.7     275.1          -24.5
240 to 280        563            59      230.8     274.9          -25.6
280 to 320        469            38      233.2     276.6          -26.6
==========  =========  ============  =========  ========  =============

SLVT cells
----------

Every SLVT cell of the routed top but fillers and decaps, by origin and by the worst setup slack at SS through the
cell once it alone is swapped to its LVT twin, with the routed parasitics. Each cell is swapped with replace_cell and
back. The slack with the twin is first estimated as each output edge's slack less the change of that edge's arrival,
which leaves out the change of required times that the twin's slower edges cause further on. Every swap estimated
below 60 ps, and a sample of about 100 spread over the list, 140 cells in all, is timed again in full and counted with
the full figure. On those cells the estimate was within 2.44 ps of the full figure. A cell counts as synthesis when
the synthesized netlist has an instance of that name with an SLVT master. No path means that no constrained path
passes through the cell.

================================  =====  =============  ==========  ========  =======
origin                            cells  LVT slack < 0  0 to 30 ps  >= 30 ps  no path
================================  =====  =============  ==========  ========  =======
synthesis                             0              0           0         0        0
repair, swapped from LVT            255              0          13       242        0
repair, new instance                 73              0           7        66        0
tree builder (clkbuf*, clkload*)      0              0           0         0        0
total                               328              0          20       308        0
================================  =====  =============  ==========  ========  =======

As built, 0 of these cells have negative slack, 9 have 0 to 30 ps and 319 have 30 ps or more. The swap costs at most
17.1 ps at one cell. Synthesis placed 0 SLVT cells.

Power split
-----------

Power of the top's own instances at TT on the workload, from the sign-off's per-instance power. All power figures are
estimates, because the SRAMs have typical-only views. Instances fall into the first group that matches. Figures in µW.

=============================  =========  ========  =========  =======  ======  ======
group                          instances  internal  switching  leakage   total   share
=============================  =========  ========  =========  =======  ======  ======
partitions (zero here)                 8       0.0        0.0      0.0     0.0    0.0%
clock: H-tree (clkbuf_htree*)         13      65.1       85.0      0.0   150.2    2.0%
clock: tree buffers (clkbuf*)        330     850.4     1422.3      0.7  2273.4   30.3%
clock: dummy loads (clkload*)          0       0.0        0.0      0.0     0.0    0.0%
registers (SDF*, DFF*)              4092    3903.1       55.0     10.4  3968.5   52.9%
hold buffers (hold<N>)               931      38.1       16.4      1.1    55.6    0.7%
decap, filler and tap cells        84875       0.0        0.0      0.0     0.0    0.0%
other logic                        27082     443.0      578.8     35.5  1057.4   14.1%
total                             117331    5299.7     2157.5     47.8  7505.0  100.0%
=============================  =========  ========  =========  =======  ======  ======

The same instances by threshold voltage, in µW.

==========  =========  =======  ======  =====
cells       instances  leakage   total  share
==========  =========  =======  ======  =====
LVT (_L)       116607     43.0  7484.7  99.7%
SLVT (_SL)        716      4.8    20.3   0.3%
==========  =========  =======  ======  =====

The sign-off gives the top 158.55 mW. The spine's instances sum to 7.51 mW, so the eight partitions take 151.04 mW
(95.3%).
