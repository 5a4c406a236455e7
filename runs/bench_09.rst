Bench run 09: fix of review finding E4
======================================

review_pack sends four CQ writes at DW 32, 40, 48 and 56 of one flit, the
last crossing into the next, and four at DW 5, 13, 21 and 29 of the next
flit. On RTL b76dca2 it failed with ``OVER_FOUR`` 2 against 0. A probe on the
table's read and compare stages showed why: the keys of beat 2 were framed in
cycle 7 and compared from cycle 9, so eight lookups met six compare cycles
(9 to 14) before the last deadline, and the CQ writes at DW 13 and 29 of the
second flit were dropped in cycles 11 and 12. The five lookups of the second
flit also wait for its changeable flag, registered in its cycle 6.

We tried four copies of the RTL in the simulator, each on review_pack at
seed 1:

================================================ ============= ==========
copy                                             lookups made  OVER_FOUR
================================================ ============= ==========
RTL of b76dca2 (early parse at 5 + b)            6             2
early parse at 4 + b, compares from cycle 7      7             1
early parse at 4 + b, compares from cycle 6      7             1
early parse at 3 + b, compares from cycle 7      7             1
early parse at 3 + b, compares from cycle 6      8             0
================================================ ============= ==========

Commit f052dd1 takes the last one in. The early parse reads a feed register
loaded from buffer stage 2, a flit that it cannot have started from another
state has its changeable flag registered from the flit buffer tap in cycle 5,
and the jam engine takes a result in the descriptor cycle and captures a held
completion from its input register. Working copies on the way failed
``straddle`` (held completions captured as NOPs, 20 lost), ``review_desync``
(three lookups of flit 21 refused) and ``review_desync +review_gap_at=3`` (a
held completion not inserted), which led to findings E4.1 to E4.3 and the
late feed. The design review gives the schedule of the eight lookups before
and after.

Checks on f052dd1
-----------------

These checks ran on commit 01f11ce, which became f052dd1 when the fix was
rebased onto the release records. The two hold the same RTL and bench.

All at seed 1 with two threads::

  make review-cases            review-cases: 4 passed, 0 failed
  make review-cases-control    review-cases-control: 8 passed, 0 failed
  make cycle-table             cycle-table: 1 passed, 0 failed
  make cycle-table-test        cycle-table-test: 1 passed, 0 failed
  make bench-dlp-control       bench-dlp-control: 6 passed, 0 failed
  make bench-desync-control    bench-desync-control: 4 passed, 0 failed
  make bench-replay-control    bench-replay-control: 4 passed, 0 failed
  make bench-rules-control     bench-rules-control: 16 passed, 0 failed
  make four-state              four-state: 74 passed, 0 failed

``make bench-case CASE=name`` passed for each of the twelve listed runs and
for replay_corrupt. The fifteen runs (with review_tail and review_pack) also
passed at seeds 2 to 6, 75 of 75. ``make bench-feed-control`` (commit
73ef40a) gave 2 passed, 0 failed. The sign-off bench check on the same RTL
gave::

  PASS  bench        19 of 19 items passed, 1715 s
  figures: bench_up_line_rate_pct=100 bench_down_line_rate_pct=100 bench_matches_per_flit=4 bench_up_latency_cycles=14 bench_down_latency_cycles=3 bench_cycles=21452

(``signoff run signoff/tisza_ftj.toml --only bench -j 3``, with another
sign-off run sharing the machine.)

The cycle table's early rows moved two cycles (early parse 3, early commit
6, gapless next flit at the early parse in 7), and the probe's expected file
follows. Three patches of the controls no longer applied and were rewritten
to plant the same fault in the new RTL: ``desync_early_issue``,
``desync_main_wait`` and ``busy_without_fetches``. The E1 fix patch of
``make review-cases-control`` was rebuilt as the difference between the RTL
and a copy of it without the fix of E1.

Not run
-------

Synthesis, layout, the mutants check, coverage and the netlist runs were not
run on f052dd1, so its size and timing are not known (finding E4.6).
