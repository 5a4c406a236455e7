Bench run 12: six faults of the RTL at the ports
================================================

Six faults of the RTL of 27e1359 were shown at the block's ports with legal
input. Three lose or double data. We wrote a bench run for each from the
specification, saw each fail on 27e1359, mended the RTL at each cause in one
change (435f23c), and planted each mend back as a fault of the sign-off
configuration. The lines below are the first failures of each run on
27e1359, at seed 1::

  fetch_tag_replay   BENCH FAIL 27 errors, first: fetch tag replay 0: TABLE_INSERTS rose by 1
                     over 2 SQ entries, the second one of tag 5 in replayed host flit 2
  doorbell_burst     BENCH FAIL 16 errors, first: doorbell burst of 3 flits of 11:
                     QSTATE_DROPS rose by 7
  replay_kept_copy   BENCH FAIL 11 errors, first: flit 4 changed although its FSN lies in
                     the span of good flits passed out of sequence
                     (then: host: CQ write 1 delivered 2 times)
  setting_write      BENCH FAIL 10 errors, first: flit 52: CQ write 38 ready since cycle
                     7732 but not inserted
  cross_gap_two      BENCH FAIL 7 errors, first: flit 3: CQ write 1 (queue 42, policy 2)
                     corrupted where passed was due
  corrected_mwr      BENCH FAIL 7 errors, first: flit 4: CQ write 5 (queue 9, policy 2)
                     passed where corrupted was due (then: OVER_FOUR rose by 1)

Causes and mends
----------------

Stepped-over downstream flits (fetch_tag_replay). A good aligned host flit C
newer than expected put the snoop back in step, and the replay of the bad
flit B before it was then an old copy that was never parsed. B's SQ entries
were lost, and when B held the last completion of a fetch its fetch-tag
entry stayed valid, so every later fetch on that tag index counted
``FETCH_TAG_BUSY`` and was lost until a core reset. The snoop still parses C
at once, so that a host that replays only B loses nothing, and keeps the
flits that C stepped over as a run. The first good copy of the oldest
unparsed flit of the run is a fill flit, parsed from the boundary where the
flit before it ended. A fill flit's doorbell is dropped where a newer flit
of the run has already written the same queue and kind (one flag for each
of the 64 queues and two kinds). A first mend refused to resynchronize
while a replay was due. It passed the first two rounds of the run but lost
C's completions when the host replayed only B, so it was dropped, and the
run got a round in which C carries the only completion of another fetch.

Doubled completion (replay_kept_copy). The in-order replayed copy of a flit
that had already passed good out of sequence was changed, although a host
may have kept the first copy. The parser now keeps the span of FSNs of the
good flits passed out of sequence. No copy of an FSN in the span is
changeable, and a newer aligned flit brings an in-step direction back only
when the expected FSN lies in the span, since otherwise the expected flit's
replay will come. review_aligned lost its only case of the early parse's
restart under that rule (the planted fault aligned_ignored survived), so it
got two more parts: a clean aligned flit after a selective replay, with the
expected FSN in the span, and the first aligned flit after a core reset,
each with four CQ writes in beats 0 and 1.

Setting writes (setting_write). The delay decision read a threshold built
from ``DELAY_CYCLES`` as it was two cycles earlier while the release added
the current value, and the reorder decision and release read copies of
``REORDER_CYCLES`` a cycle apart. A completion decided in the cycle in which
a write acted took a release time that had passed and waited for the 32-bit
counter to come round. Both now come from one registered copy (64 flops).

Doorbell queue (doorbell_burst). A 16-entry queue in the snoop drained at
one a cycle into the 32-entry queue-state queue, which drains at the same
rate, so writes were dropped once about 15 waited. The snoop's queue is
gone and its four doorbell sources feed the 32-entry queue directly.

Gap after a feed change (cross_gap_two). The early feed returns from buffer
stage 4 to stage 2 after a gap of two or more cycles, so the early parse saw
no gap where the port had one, and a crossing CQ write was looked up after a
gap of two. The crossing lookup now needs the flit to follow at the port.

MWr left open (corrected_mwr). Both parses kept any MWr with fewer than
eight DW in its flit as an open header, so its DW and the count of CQ writes
ahead of it were compared, and a correction ahead of a data MWr restarted
the next flit from another state. An MWr is now open only when it can be a
CQ write: length 4, and its address in the CQ window when its whole header
lies in the beat.

Checks on the mended RTL
------------------------

On the merged tree of 435f23c (the same files as 30cc407), at up to six
threads::

  make review-cases              review-cases: 15 passed, 0 failed
  make review-cases-control      review-cases-control: 8 passed, 0 failed
  make cycle-table               cycle-table: 1 passed, 0 failed
  make bench-dlp-control         bench-dlp-control: 6 passed, 0 failed
  make bench-desync-control      bench-desync-control: 4 passed, 0 failed
  make bench-feed-control        bench-feed-control: 2 passed, 0 failed
  make bench-replay-control      bench-replay-control: 4 passed, 0 failed
  make bench-rules-control       bench-rules-control: 16 passed, 0 failed

  signoff run signoff/tisza_ftj.toml --only design,bench,faults -j 6
  PASS  design       14 of 14 items passed
  PASS  bench        19 of 19 items passed
  PASS  faults       25 of 25 items passed

Each new fault is caught by its run: stepped_over_skipped and
fill_doorbell_kept by fetch_tag_replay, qstate_queue_sixteen by
doorbell_burst, kept_copy_changed by replay_kept_copy, aligned_skips_replay
and aligned_ignored by review_aligned, setting_split_release by
setting_write, gap_lost_on_feed_change by cross_gap_two and
mwr_open_by_length by corrected_mwr.

Weaknesses left
---------------

These were found by reasoning and are not covered by a run:

- The snoop keeps one stepped-over run. A second aligned flit that steps
  over more before the first run is filled replaces it, and a last
  completion among the first run's replays then leaves its fetch-tag entry
  valid until a core reset.
- Under selective replay, a flit of the run that passed good but out of
  sequence is never sent again, so the run waits at it and later bad flits
  of the run are replayed but not parsed. The same leak can follow.
- When a fetch's earlier completion is in a stepped-over flit and its last
  one in the aligned flit or later, the last one frees the entry first, and
  the fill flit's SQ entries are not inserted (the specification says so).
- The kept span is a bound, not a set: it can cover an FSN that never passed
  good, whose in-order copy then passes unchanged.
- The protocol model of the hold scheme (``model/hold_protocol.m``) still
  follows the former sequence rule. It is not part of make test.
