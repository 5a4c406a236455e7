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
give 3 and 2``). The run passed with the seed plusargs 1 to 8.

The design description already lists twelve runs, the most that it may, so
``make bench-replay-control`` runs it alone and against three copies of the
RTL in ``tests/cases/bench/``::

  frozen RTL: pass, BENCH PASS
  replay_corrupt_dropped.patch: pass, exit status 0, BENCH FAIL 8 errors, first: clean replay of flit 3 left without its recorded changes
  corrupt_freed_early.patch: pass, exit status 0, BENCH FAIL 5 errors, first: corrected replay of changed flit 2 left unpoisoned
  corrupt_cancelled.patch: pass, exit status 0, BENCH FAIL 5 errors, first: clean replay of flit 2 left without its recorded changes
  bench-replay-control: 4 passed, 0 failed

The run ``replay`` also fails on all three copies. No copy makes a lookup for a
replayed flit, because no small change of the RTL does, so only the counters
above show that none is made. The run is not part of the sign-off command's
bench, coverage and mutant checks. Those checks' runs take no damaged flit,
and ``signoff run signoff/tisza_ftj.toml --only bench`` on the bench of
commit 7f19123 gave ``PASS bench 19 of 19 items passed, 2332 s``. Coverage and
mutants were not run again.

Project faults
--------------

Commit 8d4842a lists twelve faults in the sign-off configuration, so that the
faults check no longer stands N/A. Eleven are patches of the RTL that must
fail the bench check: the reverse of the kept fixes of E1 and of E2 and E3
(``tests/cases/review/without_e1_fix.patch`` and
``without_e2_e3_fix.patch``), the three copies of the desync control, the
five of the DLP control, and ``tests/cases/clock/rate_handshake.patch``, in
which a core clock branch turns on without seeing the other branch off. The
twelfth plants the reset case of the downstream pipe and runs ``make
four-state``. Every patch now opens with the line that the check asks for, and
each applies to RTL 4bc2d41 with no fuzz. The make controls apply them as
before (``bench-dlp-control`` 6 of 6, ``bench-desync-control`` 4 of 4,
``four-state-test`` 1 of 1, ``review-cases-control`` 8 of 8).

``signoff run signoff/tisza_ftj.toml --only faults --out build/signoff/faults
-j 4`` on commit 8d4842a::

  PASS  faults       12 of 12 items passed, 7598 s

=========================== ===================================================
fault                       caught by
=========================== ===================================================
without_e1_fix              ``review_desync``, 44 errors
without_e2_e3_fix           ``review_dlp``, 5 errors
desync_fill                 ``review_desync``, 2 errors
desync_early_issue          ``review_desync``, 3 errors
desync_main_wait            ``review_desync``, 6 errors
received_dlp                ``dlp``, 42 errors, and ``review_dlp``
received_aligned            ``dlp``, 12 errors
received_ack_valid          ``dlp``, 2 errors
received_fsn_high           ``dlp``, 19 errors
received_ackn_high          ``dlp``, 1 error
rate_handshake              ``rate``, 1 error
dn_pipe_started_reset       ``make four-state``: ``FAIL power-up: dtx_valid unknown``
=========================== ===================================================

The rate handshake case is caught by its effect on ``rate_ack`` in a core
reset (``rate_ack does not show the running rate in core reset``), not by a
short clock pulse, which only the netlist rate switch judges. The error counts
of ``received_fsn_high`` and ``received_ackn_high`` differ from those of the
DLP control in our simulator (14 and 2). The sign-off command runs the bench
in another simulator, and we did not look further. The check builds the bench once for every
bench fault and once clean, each build about 31 minutes here, and took 368
CPU minutes. The failing cases of the netlist and the layout were not listed,
because each needs a built layout.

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
