Longboat-PF interface
=====================

Longboat-PF watches the accesses of the eight L3 slices of one cluster and issues prefetch requests to the mesh stop.
Each slice feeds its own slice partition (``lpf_slice``), which trains a stride table, runs stream buffers and filters
candidates against its tracking tags. The spine in ``lpf_top`` keeps per-PID counts, throttles each PID once an epoch
and grants up to two candidates a cycle onto the request ports. Configuration arrives on a chip-wide 8-bit ring.

This note gives what is seen at the ports and in the configuration registers. Cycle counts are in ``clk`` cycles
unless a ring cycle is named. An edge is a rising edge of the clock named.

Top-level ports
---------------

All ports are on ``clk`` unless the table says otherwise. Bundles of several slices or ports are packed, slice or port
0 in the lowest bits.

================== ==== ======== ==========================================================================
Port               Dir  Width    Meaning
================== ==== ======== ==========================================================================
``clk``            in   1        core clock, 1.176 ns
``rst_n``          in   1        core reset, active low, asserted at any time
``ring_clk``       in   1        ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``     in   1        ring reset, active low, asserted at any time
``slice_valid``    in   8        one observed access per slice per cycle, no back-pressure
``slice_data``     in   8 x 64   access of slice k in bits 64k+63 to 64k
``req_valid``      out  2        request port p holds a request
``req_ready``      in   2        the mesh stop takes the request of port p at this edge
``req_data``       out  2 x 48   ``{line_addr[43:0], pid[3:0]}`` of port p in bits 48p+47 to 48p
``cpl_valid``      in   2        a completion on lane c
``cpl_pid``        in   2 x 4    PID of lane c in bits 4c+3 to 4c
``ring_in_valid``  in   1        ring symbol from the previous cluster (``ring_clk``)
``ring_in_data``   in   8        (``ring_clk``)
``ring_out_valid`` out  1        ring symbol to the next cluster (``ring_clk``)
``ring_out_data``  out  8        (``ring_clk``)
``ring_id``        in   4        this cluster's ring address, strapped (``ring_clk``, static)
``scan_en``        in   1        scan shift enable, 0 in functional mode
``scan_in``        in   11       chains 0 to 3 left column, 4 to 7 right column, 8 and 9 spine core, 10 ring
``scan_out``       out  11      
================== ==== ======== ==========================================================================

An observed access is ``{line_addr[43:0], pc_hash[13:0], pid[3:0], hit, pf_hit}``, most significant bit first. The line
address is the physical address less its six offset bits. The kinds of access are:

====== ======== =======================================================
hit    pf_hit   Kind
====== ======== =======================================================
0      0        miss
1      0        plain hit
x      1        prefetched hit (first demand hit on a prefetched line)
====== ======== =======================================================

A request is taken at an edge where ``req_valid`` and ``req_ready`` of its port are both 1. ``req_data`` is stable
while ``req_valid`` is 1 and ``req_ready`` is 0. A completion returns one in-flight credit of its PID. Both lanes may
carry the same PID in one cycle.

Partition ports
---------------

The top connects ``obs_valid`` and ``obs_data`` of ``u_slice_k`` to slice k. The spine-side ports run to the spine.

======================= ==== ====== ================================================================
Port                    Dir  Width  Meaning
======================= ==== ====== ================================================================
``clk``                 in   1      core clock
``rst_n``               in   1      reset from the spine's reset pipeline, synchronous to ``clk``
``obs_valid``           in   1      observed access
``obs_data``            in   64     as ``slice_data``
``cand_valid``          out  1      one candidate, sent against a credit
``cand_data``           out  48     ``{line_addr[43:0], pid[3:0]}``
``cand_credit``         in   1      one credit returned
``evt_valid``           out  1      one event
``evt_useful``          out  1      1 for a useful event, 0 for a useless one
``evt_pid``             out  4      PID charged with the event
``evt_drop``            out  1      a prefetched hit was dropped at a full demand queue
``thr_level``           in   32     throttle level of PID p in bits 2p+1 to 2p
``thr_full``            in   16     PID p is at its quota
``cfg_enable``          in   1      ENABLE register
``cfg_alloc_threshold`` in   3      ALLOC_THRESHOLD register
``scan_en``             in   1      scan shift enable, also opens the clock gates
``scan_in``             in   4      partition chains
``scan_out``            out  4
======================= ==== ====== ================================================================

Every output of the partition and of the top leaves a flop, and every input of the partition is registered before
any logic but the first stage's decode.

Reset and start-up
------------------

Each reset pin enters a synchronizer of two flops, which the pin clears at once, followed by two plain flops, so that
assertion and release both reach the synchronous resets of the domain from a clocked flop. Every other flop has a
synchronous reset, except on the core side of the configuration handshake (see Core copy). A domain enters reset at the
third edge of its own clock after its reset pin falls, and its ports work as usual until then, so its clock must run
while the reset is asserted as well as through the release.

Let edge 1 be the first edge of ``clk`` at which ``rst_n`` is sampled high. Then:

- The spine leaves reset after edge 4 and drives ``rst_n`` of every partition high from edge 4.
- Each partition registers its ``rst_n`` once and leaves reset after edge 5.
- Each partition clears its stride table and tracking tags in 256 cycles, writing every one of the 128 stride entries
  and 256 rows of each tag bank invalid. The writes take edges 6 to 261.
- An access sampled at edge 262 or later is accepted. An access sampled at edges 1 to 261 is ignored.
- The drain window of the spine starts after edge 4 (see Drain window).

While a domain is in reset no port of it accepts a transfer. ``req_valid`` and ``ring_out_valid`` are 0, ``cpl_``,
``slice_`` and ``ring_in_`` inputs are ignored, and partitions send no candidate or event.

The ring domain behaves alike: let ring edge 1 be the first edge of ``ring_clk`` at which ``ring_rst_n`` is sampled
high. The ring node leaves reset after ring edge 4, and then ignores ``ring_in_`` until it samples a cycle with
``ring_in_valid`` at 0 (see Ring node).

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears every stream buffer, count, queue, credit and request in flight inside the design, and the
core copy of the configuration returns to its defaults. Requests already taken by the mesh stop are not recalled, and
their completions are dropped in the drain window. The ring registers keep their values, and the whole configuration
is transferred to the core copy again after the core leaves reset, so the core copy equals the ring registers again
within 40 ring cycles of edge 4. The partitions clear their SRAMs as above.

A ring reset alone returns every ring register to its default and drops symbols in flight in the node. The core keeps
running. The defaults are transferred to the core copy after the ring leaves reset, so the core copy equals the ring
registers within 40 ring cycles of ring edge 4.

Partition
---------

The partition takes one access a cycle and never refuses one. It is handled in six stages, counted from the edge that
samples ``obs_``. Stages 1 to 4 never stall. The lookup slot of the tracking tags is shared by candidates and demand
updates, and a candidate waits in stage 4 while it cannot start a lookup.

``cfg_enable`` is sampled with each access in stage 1. An access sampled while it is 0 is ignored, and while it is 0
no buffer is selected for issue. An access accepted before it falls completes stages 2 and 3, and a candidate already in
the stage-4 register still goes to its lookup.

Stride table
~~~~~~~~~~~~

The stride table has 128 entries, indexed by ``pc_hash[6:0]``. An entry is:

========= ======== ==========================================
Bits      Field    Meaning
========= ======== ==========================================
63        valid
62:56     tag      ``pc_hash[13:7]``
55:12     last     last line address of the load
11:3      stride   in lines, two's complement, -256 to 255
2:0       accuracy saturating counter, 0 to 7
========= ======== ==========================================

Every accepted access updates the entry of its index, whatever its kind. ``cfg_alloc_threshold`` is sampled at edge
n+1 for an access sampled at edge n. Let delta be the line address less ``last``,
modulo 2^44, read as a signed number.

- If the entry is invalid or its tag differs, it is replaced by ``{1, tag, line_addr, 0, 0}``.
- Else, if delta is 0, the entry is unchanged.
- Else, if delta equals the stride, the accuracy rises by one (saturating at 7) and ``last`` takes the line address.
- Else the stride takes delta (0 if delta lies outside -256 to 255), the accuracy returns to 0 and ``last`` takes the
  line address.

Each access sees the entry as left by every earlier access, including the access of the previous cycle. The load
passes when the updated accuracy is at least ``cfg_alloc_threshold`` and the updated stride is not 0.

Stream buffers
~~~~~~~~~~~~~~

There are ``STREAMS`` buffers, 14 in this design. A buffer holds valid, its load's table index (``pc_hash[6:0]``), its
PID, the next line address expected from the load (``expected``), the stride, the lines issued ahead of ``expected``
(``ahead``, 0 to 4) and a priority (0 to 7). Its next candidate is ``expected + ahead * stride``, modulo 2^44.

A miss or a prefetched hit in stage 3 is compared with ``expected`` of every valid buffer. Plain hits do not take
part.

- Every buffer that matches advances: ``expected`` rises by the stride, ``ahead`` falls by one unless it is 0, and the
  priority rises by one, saturating at 7.
- A miss that matches no buffer, whose load passes, and whose table index is already held by a valid buffer reloads
  that buffer: ``expected`` becomes the line address plus the updated stride, the stride and PID are the access's,
  and ``ahead`` is 0. The priority is kept. A load whose stream breaks therefore moves its buffer to the new stream.
- A miss that matches no buffer, whose load passes, and whose index no buffer holds allocates a buffer. The victim is
  the invalid buffer with the lowest number, else the valid buffer with the lowest priority, lowest number first. The
  new buffer gets ``ahead`` 0 and priority 4, and every other valid buffer's priority falls by one, saturating at 0.
- A prefetched hit that matches no buffer, and any other case, changes no buffer.

Issue select
~~~~~~~~~~~~

In stage 4 a buffer is eligible when it is valid, ``thr_full`` of its PID is 0, and ``ahead`` is below the depth of
its PID's throttle level:

===== ============
Level Depth (lines)
===== ============
0     4
1     2
2     1
3     0
===== ============

When the stage-4 register is free, the eligible buffer with the highest priority wins, lowest number first. Its next
candidate ``{expected + ahead * stride, pid}`` is registered and its ``ahead`` rises by one. The selection reads the
buffers as they stood at the start of the cycle. If stage 3 advances the same buffer in that cycle, the issue counts
first and the advance second, so a buffer at ``ahead`` 0 can issue the line that the same cycle's access demands. If
stage 3 reloads or replaces the selected buffer in that cycle, the candidate is still issued and the new contents
start at ``ahead`` 0.

``thr_level`` and ``thr_full`` are registered at the partition's inputs, so a change at the port is seen by the
select one cycle later.

Demand queue
~~~~~~~~~~~~

An accepted prefetched hit enters a 4-entry demand queue in stage 3. If the queue held 4 entries at the start of the
cycle it is dropped, even if the head leaves in that cycle, and ``evt_drop`` is 1 for one cycle, the one that begins at
edge n+3 for an access sampled at edge n.

Tracking tags
~~~~~~~~~~~~~

The tags track 1,024 lines in 512 sets of 2 ways, held in four 256x32 banks. The set of a line is ``s =
line_addr[8:0] ^ line_addr[17:9]``. Bit ``s[0]`` picks a half (banks 0 and 1, or banks 2 and 3), ``s[8:1]`` the row,
and the way picks the bank within the half. An entry is:

====== ======== ===========================================
Bits   Field    Meaning
====== ======== ===========================================
31     valid    the line was prefetched and is tracked
30     used     a demand hit has been seen
29:26  pid      PID that prefetched the line
25:0   tag      ``line_addr[34:9]``
====== ======== ===========================================

A line is found when one way of its set is valid with an equal tag. Lines that differ only above bit 34 alias.

One lookup starts a cycle, either the candidate in stage 4 or the head of the demand queue. When both can start, the
kind that did not start the previous lookup goes first, and the candidate goes first if no lookup has started since
reset. The stage-4 register is free in a cycle in which it is empty or its candidate starts a lookup. A lookup starts
only when it can finish without stalling:

- at most three writes are pending or reserved in the 4-entry write buffer at the start of the cycle, since every
  lookup reserves one. Pending writes drain one a cycle, oldest first, when the lookup that starts in that cycle does
  not read the half of the oldest one;
- for a candidate, a credit is free after those held by candidates already in lookup.

Lookups take effect in the order in which they start, and each sees the tags as left by every earlier lookup, including
the one that started in the previous cycle. Two lookups of one set therefore never choose the same victim for two
lines, and one line proposed twice is sent once.

The result of a lookup, one stage later than its start:

- Candidate found: the candidate is dropped and its credit is free again.
- Candidate not found: the victim way is written with ``{1, 0, pid, tag}`` and the candidate is sent on ``cand_``.
  The victim is the first invalid way (way 0 first), else the first way with ``used`` set, else the way named by the
  half's rotating pointer, which then moves to the other way. Both rotating pointers name way 0 after reset. Evicting
  a valid way with ``used`` clear sends a useless event with that way's PID.
- Demand update, found with ``used`` clear: ``used`` is set, and a useful event is sent with the entry's PID.
- Demand update found with ``used`` set, or not found: nothing.

A candidate and its events leave on ``cand_`` and ``evt_`` one cycle after the lookup result. At most one event leaves
a cycle.

Credits
~~~~~~~

A partition holds 2 credits after reset. Each candidate sent uses one, and each pulse on ``cand_credit`` returns one.
The spine returns a credit when it grants or drops the candidate, so a partition never has more than 2. A pulse on
``cand_credit`` in one cycle frees a credit for lookups that start from two cycles later.

Spine
-----

Candidate queues and grant
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's candidates enter a 2-entry queue in the spine one cycle after they leave the partition. Each cycle the
grant stage looks at the eight queue heads, in a round-robin order that starts after the partition granted last
(partition 0 first after reset).

- A head whose PID has an in-flight count at or above its quota is dropped, its credit is returned and QUOTA_DROPS
  counts it. Every such head is dropped in the same cycle.
- The other heads are granted in round-robin order, at most two a cycle. A head is granted only while its PID's
  in-flight count plus the grants given to that PID earlier in the cycle stays below its quota, and only into a request
  port with room. A head that is not granted stays.
- The first grant of a cycle goes to the lower-numbered port with room, the second to the other port.
- A grant raises its PID's in-flight count and the issued count of the epoch, and returns the partition's credit.

``cand_credit`` is 1 in the cycle after the one in which the head is granted or dropped. The in-flight counts are
registered, so a grant is seen by the next cycle's check. Each check compares with the QUOTA of the core copy as it
stood in the previous cycle.

``thr_full`` of a PID is 1 when the previous cycle's check found its in-flight count at or above its quota.

Request ports
~~~~~~~~~~~~~

Each port has a 2-entry skid buffer in front of its output register. A port has room for a grant when its skid buffer
held fewer than 2 entries at the start of the cycle. A granted candidate enters the skid buffer at the next edge and
moves to the output register at the following edge if that register is empty or its request is taken at that edge.
Requests leave each port in grant order.

Completions
~~~~~~~~~~~

Completions are registered at the port. Each completion lowers its PID's in-flight count by one, saturating at 0, at
the edge after the one that samples it. Two completions of one PID sampled at one edge lower it by two. A grant and
completions of one PID applied at one edge add up, and the sum saturates at 0.

Drain window
~~~~~~~~~~~~

For DRAIN cycles after the spine leaves reset, no grant and no drop is made and every completion sampled at an edge that
ends a cycle of the window is dropped (edges 5 to 1,028 with the default DRAIN) and counted in COMPLETION_DROPS.
Candidates that arrive in the window wait in their queues. The window ends at the first cycle in which the count of
cycles since edge 4 reaches the core copy of DRAIN. This keeps completions of requests made before a core reset from
being charged to new grants.

Counts, epochs and throttling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine counts per PID, in the current epoch, the issued prefetches (grants), useful events and useless events, each
saturating at 65,535. An event on ``evt_`` in one cycle counts as an increment of the next cycle. Up to eight events a
cycle are counted.

An epoch ends with every cycle in which the low EPOCH_LOG2 bits of the count of cycles since edge 4 are all 1, so the
first epoch starts with the cycle that begins at edge 4 and a new EPOCH_LOG2 takes effect at once. In the last cycle of
an epoch the counts are copied to a snapshot, and each live count is loaded with the increment of that same cycle, so
nothing is lost at the boundary. In the following 16 cycles the spine computes a new level for PID 0 to 15 in turn, from
the snapshot:

- If issued is below MIN_ISSUED, the level moves one step toward 0 (a PID at level 0 stays there). A stopped PID is
  thus tried again.
- Else the level is 0 if 16 x useful >= ACC_HIGH x issued, 1 if 16 x useful >= ACC_MID x issued, 2 if
  16 x useful >= ACC_LOW x issued, and 3 otherwise.

The whole ``thr_level`` vector changes at once, at the 17th edge after the one that ends the epoch's last cycle. All
levels are 0 after a core reset.

Ring node
---------

The ring is a chain of 8-bit stages, one per cluster, on ``ring_clk``. A packet is exactly four consecutive valid
symbols followed by at least one idle cycle:

====== =====================================================================================
Symbol Content
====== =====================================================================================
0      header: bits 7:4 destination ``ring_id``, bit 3 write (1) or read (0), bit 2 response,
       bits 1:0 zero
1      register number
2      data bits 15:8
3      data bits 7:0
====== =====================================================================================

Every symbol that the node accepts appears on ``ring_out_`` exactly 5 ring cycles after the edge that sampled it on
``ring_in_``. The node serves a packet when it has exactly four symbols, its header's destination equals ``ring_id``,
its response bit is 0 and bits 1:0 are 0:

- A write stores symbols 2 and 3 in the register named (a read-only or unmapped number stores nothing). The packet
  leaves with its response bit set.
- A read leaves with its response bit set and symbols 2 and 3 replaced by the register's value (0 for an unmapped
  number).

Every other packet, a malformed one included, passes unchanged and is not acted on. After the ring leaves reset the
node drops input symbols until it samples an idle cycle, so a packet cut by a reset is never served by this node and
never reaches the next one whole.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Values are 16 bits. Unused bits read 0 and are ignored on write.

========= ================= ====== ======= ==================================================
Number    Name              Bits   Default Meaning
========= ================= ====== ======= ==================================================
0x00-0x0F QUOTA             7:0    16      in-flight quota of PID 0 to 15
0x10      ALLOC_THRESHOLD   2:0    2       accuracy that a load needs for a buffer
0x11      ACC_HIGH          4:0    12      level 0 threshold, in sixteenths
0x12      ACC_MID           4:0    8       level 1 threshold, in sixteenths
0x13      ACC_LOW           4:0    4       level 2 threshold, in sixteenths
0x14      MIN_ISSUED        15:0   8       issued prefetches below which a PID steps toward level 0
0x15      EPOCH_LOG2        4:0    12      epoch length, 2^n cycles; 6 to 20, other values act as the nearer end
0x16      DRAIN             15:0   1024    drain window after a core reset, in cycles
0x17      ENABLE            0      1       partitions take accesses and issue
0x18      STAT_PID          3:0    0       PID shown at 0x25 to 0x28
========= ================= ====== ======= ==================================================

Status registers are read-only. Each is a copy taken in the core domain and carried to the ring domain, at most 40 ring
cycles old when it is read, except that while the core is in reset no copy is taken and they keep the last copy taken
before it. The drop counts wrap at 2^16 and start again from 0 when the core leaves reset.

====== ================= ==================================================================
Number Name              Meaning
====== ================= ==================================================================
0x20   QUOTA_DROPS       heads dropped at their PID's quota
0x21   COMPLETION_DROPS  completions dropped in the drain window
0x22   UPDATE_DROPS      prefetched hits dropped at a full demand queue, all partitions
0x23   LEVELS_LOW        ``thr_level[15:0]``
0x24   LEVELS_HIGH       ``thr_level[31:16]``
0x25   SNAP_ISSUED       issued count of STAT_PID in the last snapshot
0x26   SNAP_USEFUL       useful count of STAT_PID in the last snapshot
0x27   SNAP_USELESS      useless count of STAT_PID in the last snapshot
0x28   IN_FLIGHT         in-flight count of STAT_PID, bits 7:0
====== ================= ==================================================================

Core copy
~~~~~~~~~

The core uses a copy of registers 0x00 to 0x18, loaded only through a handshake from the ring domain. After a write
packet is served, and after either domain leaves reset, the whole set is sent again. The core copy equals the ring
registers within 40 ring cycles of the edge that sampled the last symbol of the write, and every register of the copy
changes in the same ``clk`` cycle, and a new QUOTA acts one cycle later (see Candidate queues and grant). Until then
the old values apply.

The handshake is reset with the ring domain. On the core side its request flop takes the ring's reset through a
synchronizer on ``clk``, and the status set that it offers, like its two synchronizers, has no reset. A core reset
alone only keeps it from starting a new exchange, so the core never changes the status set while the ring may be
taking it.

Latency and throughput
----------------------

An access sampled at the ``slice_`` port at edge n, by a load whose stride entry is trained and whose accuracy
passes, that misses and matches no buffer, allocates a buffer at edge n+3. With no other traffic its first candidate
(the line after the access) is presented on ``req_`` from edge n+9, so the latency is 9 cycles. This holds for every
slice, the farthest included.

The design sustains two requests a cycle when every slice has candidates and ``req_ready`` is 1.

Where two requests meet
-----------------------

===================================================== ================================================================
Case                                                  Outcome
===================================================== ================================================================
Two accesses of one PC in consecutive cycles          the second sees the entry written by the first
A stride entry read and written at one index          the write of the earlier access is seen (bypass)
Stage 3 advance and stage 4 issue of one buffer       issue first, then advance
Allocation or reload of the buffer selected for issue the old candidate is sent, the new buffer starts at ``ahead`` 0
Two buffers that expect the same line                 both advance
Candidate and demand update ready for the lookup slot they take turns
Two lookups of one set in consecutive cycles          the later one sees the earlier one's write
One line proposed by two buffers                      sent once, the second is dropped as found
A demand update and a candidate of one line           in the order in which they start their lookups
Two heads of one PID with one quota slot left         the first in round-robin order is granted, the other waits
Grant and completion of one PID in one cycle          both apply
Two completions of one PID in one cycle               the count falls by two, saturating at 0
Epoch boundary and an event or grant in that cycle    counted in the new epoch
A ring write and a ring read of one register          in ring order; the read after the write sees the new value
Ring write while a transfer to the core is under way  the set is sent again after it, with the new value
Completion during the drain window                    dropped and counted
Two events of one PID from different partitions       both counted in the same cycle
===================================================== ================================================================
