Mutation check
==============

``signoff run --only mutants -j 6`` at both levels, bench of commit 3800fd1. The first runs, on the bench of commit
683061a, caught too few, and each survivor got a sharper check from the specification: exact issue order by priority
after a core reset, single and double completions against a quota of 3 on all 16 PIDs, a PID at level 3 holding every
buffer of a slice, full snapshots read back over the ring, a second tag pool in way 1 under stress, and a ring reset one
ring edge long.

===== ========================= ========================= =====================
Level All drawn (bar 26 of 30)  Control (bar 14 of 20)    First run
===== ========================= ========================= =====================
top   27 of 30 (90%)            18 of 20 (90%)            18 and 13
slice 28 of 30 (93%)            20 of 20 (100%)           23 and 16
===== ========================= ========================= =====================

Survivors left, and why no test from the specification reaches them:

- Top 7, the reset of the spine's event-kind register: it is reloaded every cycle and read only with the event's valid
  bit, which keeps its reset, so no output can change.
- Top 12, bit 9 of QUOTA_DROPS stuck at 0: catching it needs more than 512 drops with an exactly known count, and the
  model bounds drops only loosely once demand passes a dropped line.
- Top 26, the reset value of the stage-4 candidate line: the register reloads in the first cycle after reset, before
  any use.
- Top 97, the register file model's read enable stuck at 1: a mutant of the simulation model, and the design reads the
  output only in the cycle after an enabled read.
- Top 103, the write buffer's fourth entry taken as always free: the buffer can never hold four writes, because a write
  is pushed only by a lookup that reserved room for it.
- Partition 9 and 12, the SRAM model's output while the bank is idle, and a read of an idle bank: bank data is compared
  only in the cycle after its own read.

The bench's loops were kept from unrolling in Verilator, so the twelve runs still take about 3 s together.
