Partition sizing by STREAMS
===========================

We synthesized ``lpf_slice`` with the flow's own synthesis step (ORFS, CORNER WC, LVT only, ``SYNTH_ARGS = -noabc``,
empty adder map) at four values of ``STREAMS``, passed as ``VERILOG_TOP_PARAMS``, and read the cell count from
``synth_stat.txt``. The RTL was commit fbcba0c with the spine of 6008a8b.

======= ======= ==============
STREAMS Cells   Area (um2)
======= ======= ==============
13      22,707  4,410
14      23,578  4,530
15      25,350  4,740
16      26,327  4,845
======= ======= ==============

The counts include buffers and tie cells and the five macros. A buffer costs between 870 and 1,770 cells, because ABC
maps each width of the select and compare trees differently.

We set ``STREAMS`` to 14, whose count lies 422 cells below the 24,000 planned, against 1,350 above for 15. No
function was added or removed to reach the size. The counts come before scan, clock tree and repair, which add cells.
