Measurements of the top
=======================

Read from the build of commit 2c9d097 (the closing run of release 1.2, runs/closing_build_5.rst) by make measure-top.
Hold is read at FF, setup at SS, power at TT.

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
scan_shift              4087       4087         4087      176       257       650      3886             3886           818
spine_clk               2939       2947         2938        0         0         1       118              118             2
spine_ring_clk           577        577          575        0         0         2        35               35             2
slice_ports              520        520          520        0        13       121       520              520           173
completion                12         12           12        8         8         8        12               12            37
req_ready                 11          7           14        0         0         2         7                7             2
request_ports              0          0            0        0         0         0         0                0             0
ring_ports                 9          9           10        0         0         0         1                1             0
spine_to_partition         1          1            3        0         0         0         0                0             0
partition_to_spine         0          0            0        0         0         0         0                0             0
reset                      0          0            0        0         0         0         0                0             0
total                   8156       8160         8159      184       278       784      4579             4579          1034
==================  ========  =========  ===========  =======  ========  ========  ========  ===============  ============

The routed database holds 1034 hold buffers (instances hold<N>).

Loss from the tree to the routed database in ps, over the endpoints below 60 ps in both. A positive loss means that
the routed slack is smaller.

==================  =========  =====  ======  ====  ====
class               endpoints    min  median   99%   max
==================  =========  =====  ======  ====  ====
scan_shift               4087  -41.3     0.1   3.0  10.2
spine_clk                2927   -5.6    -0.0   3.0  10.8
spine_ring_clk            575   -6.4    -0.2   3.2  25.5
slice_ports               520  -36.0     1.2   4.7   4.7
completion                 12   -2.1     8.1  15.4  15.4
req_ready                   7    1.9     3.8  14.1  14.1
request_ports               0   none    none  none  none
ring_ports                  9    4.1    10.3  23.7  23.7
spine_to_partition          1    2.7     2.7   2.7   2.7
partition_to_spine          0   none    none  none  none
reset                       0   none    none  none  none
all                      8138  -41.3     0.0   4.4  25.5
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
FF      routed, SPEF     spine registers (clk)       3499      228.1         237.6      248.8     258.5        270.0     283.4
FF      routed, SPEF     spine registers (ring_clk)   593      101.5         110.5      125.8     115.7        126.5     143.1
FF      routed, SPEF     partition clk pins             8      131.3         133.6      135.6     147.7        150.2     152.4
FF      routed, SPEF     partition registers            8      240.7         243.0      245.0     282.7        285.3     287.4
SS      tree, estimated  spine registers (clk)       3499      418.5         435.2      446.0     473.6        493.7     506.2
SS      tree, estimated  spine registers (ring_clk)   593      215.4         226.4      252.2     244.9        257.2     285.5
SS      tree, estimated  partition clk pins             8      255.2         255.4      255.5     286.1        286.3     286.4
SS      tree, estimated  partition registers            8      431.8         431.9      432.1     503.4        503.5     503.7
SS      routed, SPEF     spine registers (clk)       3499      378.2         391.4      407.0     429.4        446.3     463.6
SS      routed, SPEF     spine registers (ring_clk)   593      173.6         185.4      201.2     198.7        212.4     229.8
SS      routed, SPEF     partition clk pins             8      214.6         217.4      219.8     241.4        244.5     247.2
SS      routed, SPEF     partition registers            8      391.2         394.0      396.4     458.7        461.8     464.5
======  ===============  ==========================  ====  =========  ============  =========  ========  ===========  ========

Each partition's clk pin, early and late.

=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============
partition  FF tree early  FF tree late  FF routed early  FF routed late  SS tree early  SS tree late  SS routed early  SS routed late
=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============
u_slice_0          153.7         172.4            131.9           148.3          255.5         286.4            215.3           242.1
u_slice_1          153.5         172.2            131.3           147.7          255.3         286.2            214.6           241.4
u_slice_2          153.6         172.3            132.7           149.2          255.5         286.4            216.4           243.4
u_slice_3          153.4         172.1            132.0           148.4          255.3         286.2            215.6           242.5
u_slice_4          153.5         172.2            135.6           152.4          255.4         286.3            219.8           247.2
u_slice_5          153.3         172.0            134.8           151.7          255.2         286.1            219.0           246.4
u_slice_6          153.5         172.2            135.2           152.0          255.4         286.3            219.1           246.5
u_slice_7          153.3         172.0            134.4           151.2          255.2         286.1            218.3           245.6
=========  =============  ============  ===============  ==============  =============  ============  ===============  ==============

Spine registers on clk by 40 um band of height from the die's bottom edge, routed at FF. The change is the routed late
arrival less the tree's estimate, median over the band.

==========  =========  ============  =========  ========  =============
band (um)   registers  leaf buffers  early min  late max  change median
==========  =========  ============  =========  ========  =============
0 to 40             3             1      240.6     276.2          -25.1
40 to 80          439            43      228.1     281.8          -22.8
80 to 120         629            54      228.2     281.8          -21.8
120 to 160        338            39      229.0     282.9          -21.7
160 to 200        577            50      232.1     283.4          -22.8
200 to 240        481            46      232.2     275.8          -23.9
240 to 280        563            59      231.2     275.4          -25.1
280 to 320        469            38      233.6     277.1          -26.0
==========  =========  ============  =========  ========  =============

SLVT cells
----------

Every SLVT cell of the routed top but fillers and decaps, by origin and by the worst setup slack at SS through the
cell once it alone is swapped to its LVT twin, with the routed parasitics. Each cell is swapped with replace_cell and
back. The slack with the twin is first estimated as each output edge's slack less the change of that edge's arrival,
which leaves out the change of required times that the twin's slower edges cause further on. Every swap estimated
below 60 ps, and a sample of about 100 spread over the list, 139 cells in all, is timed again in full and counted with
the full figure. On those cells the estimate was within 2.46 ps of the full figure. A cell counts as synthesis when
the synthesized netlist has an instance of that name with an SLVT master. No path means that no constrained path
passes through the cell.

================================  =====  =============  ==========  ========  =======
origin                            cells  LVT slack < 0  0 to 30 ps  >= 30 ps  no path
================================  =====  =============  ==========  ========  =======
synthesis                             0              0           0         0        0
repair, swapped from LVT            255              0           9       246        0
repair, new instance                 73              0           7        66        0
tree builder (clkbuf*, clkload*)      0              0           0         0        0
total                               328              0          16       312        0
================================  =====  =============  ==========  ========  =======

As built, 0 of these cells have negative slack, 9 have 0 to 30 ps and 319 have 30 ps or more. The swap costs at most
16.6 ps at one cell. Synthesis placed 0 SLVT cells.

Power split
-----------

Power of the top's own instances at TT on the workload, from the sign-off's per-instance power. All power figures are
estimates, because the SRAMs have typical-only views. Instances fall into the first group that matches. Figures in µW.

=============================  =========  ========  =========  =======  ======  ======
group                          instances  internal  switching  leakage   total   share
=============================  =========  ========  =========  =======  ======  ======
partitions (zero here)                 8       0.0        0.0      0.0     0.0    0.0%
clock: H-tree (clkbuf_htree*)         13      65.1       85.1      0.0   150.3    2.0%
clock: tree buffers (clkbuf*)        330     850.6     1423.2      0.7  2274.5   30.3%
clock: dummy loads (clkload*)          0       0.0        0.0      0.0     0.0    0.0%
registers (SDF*, DFF*)              4092    3903.0       55.0     10.4  3968.4   52.8%
hold buffers (hold<N>)              1034      45.1       20.5      1.1    66.7    0.9%
decap, filler and tap cells        84932       0.0        0.0      0.0     0.0    0.0%
other logic                        27082     443.4      578.2     35.5  1057.1   14.1%
total                             117491    5307.2     2162.1     47.9  7517.1  100.0%
=============================  =========  ========  =========  =======  ======  ======

The same instances by threshold voltage, in µW.

==========  =========  =======  ======  =====
cells       instances  leakage   total  share
==========  =========  =======  ======  =====
LVT (_L)       116769     43.1  7496.9  99.7%
SLVT (_SL)        714      4.8    20.2   0.3%
==========  =========  =======  ======  =====

The sign-off gives the top 158.56 mW. The spine's instances sum to 7.52 mW, so the eight partitions take 151.04 mW
(95.3%).
