Mutation check
==============

The figures below come from ``signoff run signoff/lpf_top.toml --only mutants -j 4`` (440 s) and ``signoff run
signoff/lpf_slice.toml --only mutants -j 4`` (383 s), on the bench whose quota run ends with a flood of drops at a
quota. The first runs, on the bench of commit 683061a, caught too few, and each survivor got a sharper check from the
specification: exact issue order by priority after a core reset, single and double completions against a quota of 3
on all 16 PIDs, a PID at level 3 holding every buffer of a slice, full snapshots read back over the ring, a second tag
pool in way 1 under stress, and a ring reset one ring edge long. The bench of commit 3800fd1, run with ``-j 6``, still
left top 12, and the flood was added for it.

===== ========================= ========================= ================= =================
Level All drawn (bar 26 of 30)  Control (bar 14 of 20)    Commit 3800fd1    Commit 683061a
===== ========================= ========================= ================= =================
top   28 of 30 (93%)            18 of 20 (90%)            27 and 18         18 and 13
slice 29 of 30 (97%)            20 of 20 (100%)           28 and 20         23 and 16
===== ========================= ========================= ================= =================

Top 12, bit 9 of QUOTA_DROPS stuck at 0, is now caught by the quota run. At the end of that run every one of the 112
buffers is reloaded or allocated for PID 6, which is at its quota of 3, and issues four lines. Once the ports are
quiet, two misses on lines that each buffer has already issued let it issue two more. No demand reaches a line that
its buffer has not issued, so each of the 672 lines is either granted or dropped, and the model knows the drops
exactly. QUOTA_DROPS rises from 97 to 659 over the flood (562 drops), and the bench compares the rise exactly. The
mutant reads 147 and fails the run. The flood adds 451 cycles to the quota run (3,396 to 3,847 edges).

Survivors left, and why no test from the specification reaches them:

- Top 7, the reset of the spine's event-kind register: it is reloaded every cycle and read only with the event's valid
  bit, which keeps its reset, so no output can change.
- Top 26, the reset value of the stage-4 candidate line: the register reloads in the first cycle after reset, before
  any use.
- Top 97, the register file model's read enable stuck at 1: a mutant of the simulation model, and the design reads the
  output only in the cycle after an enabled read.
- Top 103, the write buffer's fourth entry taken as always free: the buffer can never hold four writes, because a write
  is pushed only by a lookup that reserved room for it.
- Partition 12, a read of an idle bank: bank data is compared only in the cycle after its own read.

In the partition's run the check set partition 9, the SRAM model's output while the bank is idle, aside by its rule
for a RAM's idle pins, and drew another mutant in its place, which the stream_break run catches.

The bench's loops were kept from unrolling in Verilator, so the twelve runs take about 2 s of simulation together
(1.9 s at the top with the flood, 1.7 s before it).
