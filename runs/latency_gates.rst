Latency on the routed gates
===========================

The architecture bounds the uncontended latency from an access at a ``slice_`` port to its request at a ``req_`` port
at 11 cycles, farthest pair included, and Longboat-PF interface (Latency and throughput) gives 9. The top's sign-off
simulates each partition as its RTL, so we ran the bench's latency test on the assembled netlist of the base build:
the routed top (``lpf_top/base/6_final.v``) with all eight partition instances as the routed partition's netlist
(``lpf_slice/base/6_final.v``).

How it was run
--------------

``make latency-gates`` runs ``scripts/latency_gates.sh``. The standard cells are modelled from the kit's typical
Liberty views through Yosys, the clock gate by the hand-written model of the scan shift check, and the SRAMs by the
behavioural models in ``sim/``. Verilator simulates the cells with no delay, so this is a zero-delay gate simulation.
The bench holds ``scan_en`` and ``scan_in`` at 0 throughout, and a run in which ``scan_en`` rises fails.

The bench is used unchanged with ``+test=latency``. It trains one load in each slice, alone in the engine, and holds
every slice to the specification's 9 cycles and every request to its modelled edge. It prints only the worst slice,
so a monitor bound into it (``tb/latency_monitor.sv``) measures each slice at the ports. A latency counts from the edge
that samples the access on ``slice_`` to the edge from which its first request, the line one trained stride on, is
presented on ``req_``. Accesses inside the drain window after the core reset are left out, since no grant is made
there. The check passes only when, in both runs (a start of zeros and a random start of every flop, memory and
uninitialized bench variable, seed 1):

- every slice has a measured request, within the bound (11 cycles, ``LATENCY_BOUND``),
- the bench prints ``BENCH PASS``, and its ``FIGURE obs_to_req_cycles`` equals the worst slice measured,
- ``scan_en`` stayed low.

A missing netlist, cell library or result line, a failed compile, a crash or a time-out fails it. The netlists follow
``TOP_ODB`` and ``SLICE_FINAL_ODB`` as ``make top-scan-shift`` does, or are given as ``LATENCY_TOP_NETLIST`` and
``LATENCY_SLICE_NETLIST``.

Results
-------

The model took 922 s to build at 3 threads on a loaded machine, and both runs together 4 s (1,857 core edges each). A
second call reuses the model while its sources are unchanged. Row 0 lies at the top of the die (partitions at
y = 259.2 um) and the request ports at its bottom edge (y = 0.12 um), so slices 0 and 1 form the farthest pair. ::

   zero start: BENCH PASS; FIGURE obs_to_req_cycles 9; worst slice 9 cycles: pass
   random start: BENCH PASS; FIGURE obs_to_req_cycles 9; worst slice 9 cycles: pass
   LATENCY PASS: every slice within 11 cycles

===== ===== ========================= ==================
Slice Row   Cycles (zero and random)  Result, bound 11
===== ===== ========================= ==================
0     0     9                         pass
1     0     9                         pass
2     1     9                         pass
3     1     9                         pass
4     2     9                         pass
5     2     9                         pass
6     3     9                         pass
7     3     9                         pass
===== ===== ========================= ==================

Every slice meets the planned 9 cycles, which leaves the two spare cycles of the bound unused.

Failing cases
-------------

``make latency-gates-bad`` expects two failures. The same model held to a bound of 8 misses on all eight slices at
9 cycles while the bench passes. A copy of the top in which ``u_slice_0`` sees ``obs_valid`` and ``obs_data`` through
three added flops (``scripts/latency_delayed_slice.py``, model built in 820 s) gives::

   0      0    12                   12                   11     MISS
   1      0    9                    9                    11     pass
   zero start: BENCH FAIL slice 0: first request 12 cycles after its access, the specification gives 9; ...

Slices 1 to 7 stay at 9, so the measure follows each slice's own path through the gates.

Not shown
---------

- No delays were simulated. The cycle count holds on silicon only where the netlist meets timing, which the sign-off
  and flat timing show separately.
- The latency is measured without contention, one trained load per slice. Latency under load is not bounded here.
- The check ran on the base build only, not yet on the closing build.
- Two starts were run, not the three random starts and the start of ones that the sign-off's gate runs use.
- The SRAMs are behavioural models, not the kit's views.
- The bench requires exactly 9 cycles, so a slice at 10 or 11 cycles fails the check although it is within the bound.
- The monitor leaves out accesses in the default drain window of 1,024 cycles, which the latency test keeps.

Closing build
-------------

``make latency-gates`` ran again inside ``make -k -j2 signoff`` on the closing build of commit d061363
(runs/closing_build.rst), whose routed netlists replace those of the first build under the same paths. Building the
model took about 17 minutes at 3 threads beside the top's sign-off, and both runs about 4 s::

   LATENCY PASS: every slice within 11 cycles

Every slice, the farthest pair (row 0, slices 0 and 1) included, took 9 cycles from both starts, as in the first build.
