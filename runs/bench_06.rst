Bench run 06: replayed corruptions, project faults and mutant 25
================================================================

All runs below are on RTL 4bc2d41, which was not changed, in the simulator at
seed 1 unless a seed is named.

Replayed corruption (review case S6)
------------------------------------

The second review's case S6 had no run. A corrupted completion's lookup clears
its command entry, so the replayed copy of its flit must repeat the status from
the CORRUPT entry and make no lookup. The new run ``replay_corrupt`` sends flit
F with a CQ write of a corrupting queue at DW 0, a passed one at DW 8 and a
second corrupted one at DW 54 that crosses into G, where its status is
corrupted. F reaches the host with an uncorrectable error on the link, which
the bench models in its host receiver. While the NAK is held back, the queue's
policy is set to pass and both keys are fetched into the table again. The
replays then run as follows:

- NAK of F - 1: F comes corrected and is poisoned, G is clean and corrupted
  again, and the host drops G.
- The device's replay timer: F is clean and corrupted again, and G comes
  corrected and is poisoned.
- NAK of F, which also frees the entry of F: G is clean and corrupted again.

The host must take each corrupted completion once, with the status of the
corrupt policy. The second completions of both keys must then hit, which
fails if a replay had looked them up. The run prints::

  replay corrupt after the first copies: MATCHED 3 UNMATCHED 0 CORRUPTED 2
  replay corrupt after the replays: MATCHED 3 UNMATCHED 0 CORRUPTED 2 REPLAYS_REPEATED 3 POISONED 2
  replay corrupt after the second completions: MATCHED 5 UNMATCHED 0 CORRUPTED 2
  BENCH PASS

Every counter and the live entry count are compared at the end, and the run
fails unless the replays repeated three clean copies and poisoned two. That
check was seen to fail on a scratch copy of the bench without the link error
(``replay corrupt: 0 clean copies repeated and 0 poisoned where the replays
give 3 and 2``). The run passed with the seed plusargs 1 to 8. The design description already lists twelve
runs, the most that it may, so ``make bench-replay-control`` runs it alone and
against three copies of the RTL in ``tests/cases/bench/``::

  frozen RTL: pass, BENCH PASS
  replay_corrupt_dropped.patch: pass, exit status 0, BENCH FAIL 8 errors, first: clean replay of flit 3 left without its recorded changes
  corrupt_freed_early.patch: pass, exit status 0, BENCH FAIL 5 errors, first: corrected replay of changed flit 2 left unpoisoned
  corrupt_cancelled.patch: pass, exit status 0, BENCH FAIL 5 errors, first: clean replay of flit 2 left without its recorded changes
  bench-replay-control: 4 passed, 0 failed

The run ``replay`` also fails on all three copies. No copy makes a lookup for a
replayed flit, because no small change of the RTL does, so only the counters
above show that none is made. The run is not part of the sign-off command's
bench, coverage and mutant checks.

Mutant 25
---------

Mutant 25 ties the read enable of the queue state register file to 1. We
wrote it as a change of ``up_jam.sv`` (the enable of ``u_qstate`` set to
``1'b1``) and ran it in the simulator, which has four states:

- every run of the design description, ``review_tail`` and ``replay_corrupt``:
  all pass on the RTL and on the copy;
- the same runs with a register file model that returns unknown data when the
  read is not enabled, as the kit's behavioural model of
  ``fakeregfile_64x64`` does (a single-port model with other pins than its
  LEF): all pass on both;
- the four-state check at both rates on the copy, with either model, and on
  the RTL with the second: 37 passed, 0 failed, each;
- a probe, not kept, that read a queue state word soon after each of six
  core resets of 4 to 9 cycles (the ring frame alone takes 80 cycles, so
  these reads may all come after the 64-cycle clear), swept a read across doorbell writes to the
  same word at 260 offsets (the read came after both writes up to offset 83,
  between them at 84 and ahead of them from 85 on) and read four words back
  at the end. The 274 words read were the same on the RTL and on the copy,
  with either model.

The jam engine uses the read data only in the cycle after an enabled read,
and the mutant reads the same word at that edge, so no port can show it. Only
the power of the extra reads differs. The README lists it as a weakness. The
sign-off command's mutant check was not run again.
