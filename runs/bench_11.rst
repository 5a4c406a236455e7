Bench run 11: insertions of a clean replay
==========================================

The run ``replay_slot`` of bench_10 showed that a clean replay loses a held
insertion in slot 4 of the replayed flit. We extended the run to slots 4, 5
and 6: in three rounds a flit carries four, five or six CQ writes (those
past the fourth pass without a lookup as ``OVER_FOUR``), a held completion
goes into the first free slot, and the host rejects the flit, so that its
clean replay must repeat the insertion. On the RTL of b2e24c5 all three
replays leave without the insertion::

  ERROR 4307000 cycle 4307: clean replay of flit 3 left without its recorded changes
  ERROR 11296000 cycle 11296: clean replay of flit 207 left without its recorded changes
  ERROR 18285000 cycle 18285: clean replay of flit 411 left without its recorded changes
  ERROR 30212700 cycle 30212: replay slot: counter REPLAYS_REPEATED reads 3, bench counted 0
  ERROR 33652700 cycle 33652: end: CQ write 1 (queue 10, held) reached the host 0 times

The first version of the run fails in the same way with the RTL of release
1.0 (4bc2d41) in place of b2e24c5, so the fault was in the released RTL. No
earlier run put a held insertion behind four CQ writes in a flit that was
then replayed.

Cause and fix
-------------

The jam engine reads one held entry a cycle, and the data arrives a cycle
later at the stage that holds its beat (the context's age less the beat).
A fill makes an item only once its beat is at the engine's input, so its
data always meets the beat in stage 1 or later. A clean replay finds its
recorded insertions one a cycle from the descriptor cycle on, and the first
was read at once. For slots 4 and 5 the data arrived while beat 2 was still
in the input register, and for slot 6 before beat 3 had come, and no lane
stage took it.

Commit 0753446 reads an item only once its beat has reached the input
register (its beat no later than the context's age, 1 in the descriptor
cycle). A fill's items are ready when they are made, so fills read as
before. A replay's item waits at most until its beat arrives, which leaves
the same four cycles before the muxes that the original fill had.
Synthesis gave 163,911 cells against 161,093 before, with the same latest
path (``u_up_rx/out_sof`` to the parse's lookup queue) and an estimate 77 ps
short of the clock, against 76.

Checks on 4d399bc
-----------------

At four threads, with their last lines::

  make bench-case CASE=replay_slot (seeds 1, 2)    bench-case replay_slot: pass (both)
  make review-cases                                 review-cases: 9 passed, 0 failed
  make review-cases-control                         review-cases-control: 8 passed, 0 failed
  make bench-dlp-control                            bench-dlp-control: 6 passed, 0 failed
  make bench-desync-control                         bench-desync-control: 4 passed, 0 failed
  make bench-feed-control                           bench-feed-control: 2 passed, 0 failed
  make bench-replay-control                         bench-replay-control: 4 passed, 0 failed
  make bench-rules-control                          bench-rules-control: 16 passed, 0 failed
  make cycle-table, make cycle-table-test           1 passed, 0 failed (each)
  make four-state, make four-state-test             74 passed; 1 passed
  make bench-case, seeds 2 and 3                    replay, replay_corrupt, hold, straddle,
                                                    workload and review_aligned pass

``signoff run signoff/tisza_ftj.toml --only bench,faults,coverage,design -j
4 --out build/signoff/rf``::

  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        19 of 19 items passed, 164 s
  PASS  coverage     3 of 3 items passed, 174 s
  PASS  faults       17 of 17 items passed, 13 s

Coverage was 99.90% of lines and 99.74% of branches. The faults check
includes the new fault ``replay_read_early`` (``tests/cases/bench/
replay_read_early.patch``), which takes the read gate out and is caught by
``replay_slot``. ``replay_slot`` runs in ``make review-cases``, since the
twelve runs of the design description are taken. The mutant check was not
run here.
