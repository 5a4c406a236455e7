Bench run 10: rules of the boundary states
==========================================

The bench's model left three cases of the early key framing unjudged, since
the specification did not settle them. We read the upstream parser for each
case, took the rule that the RTL follows and that the throughput and
exactly-once targets need, and wrote it into the specification (Upstream,
Pipeline) and the interface description (Requests that meet). The model now
follows the three rules, and each rule has a run of ``make review-cases``
and a fault of the sign-off configuration. All runs are on the RTL of
b2e24c5, which is f052dd1 with the snoop's feed input tied low. The parser
is the same in both.

.. list-table::
   :header-rows: 1

   * - rule
     - RTL
     - run
     - fault
   * - the count of CQ writes ahead of a crossing header is compared
     - the framing check compares it with the header's offset, DW count and
       DW
     - ``review_count``
     - ``count_not_compared``
   * - the early parse restarts an aligned flit by its received DLP
     - the restart takes ALIGNED and the FSN from the received DLP bytes
       (input register, or buffer stage 2 on the late feed)
     - ``review_aligned``
     - ``aligned_ignored``
   * - a crossing lookup is read by cycle 8 of the flit that holds its key
     - the crossing request gets one cycle more slack than one whose key is
       in the next beat of its own flit, in both parses
     - ``review_cross``
     - ``crossing_deadline_early``

The count decides whether a crossing CQ write is looked up or passes as
``OVER_FOUR``. If it were left out of the compare, a flit started by the
early parse after a misframed flit would look up a write that the main parse
counts as over four, so the completion would be both matched and counted.
In review_count the early parse counts three writes ahead of the crossing
header where the main parse counts four.

The early parse cannot have the
corrected DLP when beat 0 arrives in cycle 3, so only the received one can
restart it. The flit whose two DLP readings differ is corrected, and the
framing check judges the flit after it. review_aligned covers both cases.
In its first part the received DLP restarts a corrected flit that the main
parse takes in order, so the next flit starts from another state. In its
second part a clean aligned flit follows a bad one, and both parses restart
it.

A crossing write changes only in its status, in beat 0 of the next flit,
so that flit's cycle 8 is the last read that meets the muxes in its cycle
10. In review_cross the main parse issues the crossing flit's lookups, and
the crossing lookup comes after three of them. The model puts its read in
cycle 12 of the crossing flit, and the copy with a deadline one cycle
earlier drops it.

The first version of review_aligned put the held completion of its second
part into slot 4 of the aligned flit. That flit was replayed after the bad
flit, and the replayed copy left without the insertion, so the completion
never reached the host. A probe in the jam engine showed the cause. A
replay's first insertion is read in the descriptor cycle (context age 2),
and the data placed at stage age minus slot / 2 falls to stage 0 for slots 4
and 5 and wraps for slot 6, so no lane stage takes it. The run
``replay_slot`` keeps the case. With one to three CQ writes ahead of the
insertion (a scratch change of the run) it passes, and with four to six it
fails. This breaks the replay rule, and the RTL is not changed. review_aligned
now leaves slot 0 free.

Checks
------

At four threads, each with its last line::

  make bench-case CASE=name REVIEW_SEED=1 and 2     38 of 38 pass (the 19 runs), replay_slot fails at both
  make review-cases                                 review-cases: 8 passed, 0 failed
  make review-cases-control                         review-cases-control: 8 passed, 0 failed
  make bench-dlp-control                            bench-dlp-control: 6 passed, 0 failed
  make bench-desync-control                         bench-desync-control: 4 passed, 0 failed
  make bench-feed-control                           bench-feed-control: 2 passed, 0 failed
  make bench-replay-control                         bench-replay-control: 4 passed, 0 failed
  make bench-rules-control                          bench-rules-control: 16 passed, 0 failed
  make cycle-table                                  cycle-table: 1 passed, 0 failed
  make cycle-table-test                             cycle-table-test: 1 passed, 0 failed
  make bench-case CASE=replay_slot                  bench-case replay_slot: fail, BENCH FAIL 3 errors, first: clean replay of flit 3 left without its recorded changes

The sign-off bench and faults checks
(``signoff run signoff/tisza_ftj.toml --only bench,faults -j 4 --out
build/signoff/spec3``)::

  PASS  bench        19 of 19 items passed, 101 s
  PASS  faults       16 of 16 items passed, 16 s
  SIGNOFF PARTIAL tisza_ftj (not signed off): 2 passed; not run: lock, design, coverage, ...

Each fault on its run, before and after the model follows the rules:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - model before
     - model now, first error
   * - ``count_not_compared``
     - ``review_count``
     - caught by the second completion
     - flit 4: CQ write 5 corrupted where passed was due
   * - ``aligned_ignored``
     - ``review_aligned``
     - caught only in the second part
     - flit 5: CQ write 5 corrupted where passed was due
   * - ``crossing_deadline_early``
     - ``review_cross``
     - BENCH PASS
     - flit 4: CQ write 4 passed where corrupted was due

Not run
-------

Synthesis, layout, the mutants check, coverage and the netlist runs were not
run. The other sign-off checks were not run either. The RTL is unchanged, so
the replay fault stays open.
