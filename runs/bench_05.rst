Bench run 05: every DLP bit, and flits started from another state
=================================================================

Three weaknesses of the bench stood open after bench_04. The run ``dlp``
flipped only bit 0 of the FSN and of ACKN. The bench did not model the flits
that the early parse starts from another state, which the fix of review
finding E1 handles since RTL 4bc2d41. And it stops checking the straddle and
match counters of a crossing CQ write whose next flit is not changeable. All
runs below are on RTL 4bc2d41, which was not changed, in the simulator at seed
1 unless a seed is named.

FSN and ACKN bits
-----------------

We wrote the blocks that the run could not catch as two one-line changes of
``up_rx`` in ``tests/cases/bench/``. ``received_fsn_high.patch`` takes bits 9:8
of the FSN from the received bytes and ``received_ackn_high.patch`` bits 9:8 of
ACKN, in both receive units. On the old bench the DLP control passed the run on
both copies::

  received_fsn_high.patch: fail, BENCH PASS
  received_ackn_high.patch: fail, BENCH PASS

The FSN sections now send a flit that is in order but not aligned, so that
read with any other FSN it is older or newer than expected and is not parsed.
Each runs twice, once with a 10-bit mask drawn from the seed and once with its
complement, and one corrected error in each of bytes 237 and 238 flips the
mask. The ACKN section follows two changed flits and acknowledges the first.
Read with any other ACKN, the host flit frees neither entry or both, which the
live entry count shows, so it too runs with a mask and its complement. The run
fails when the masks have not reached all ten bits of each field. A new section
clears ACK_VALID over a flit that took a held completion, so that only an
inserted entry depends on the flag. The sections check what they rely on: the
flit is not aligned and was the expected one, the error gives the masked
value, and the changed flits or the inserted entry are the only live entries.
The run prints its masks (``dlp masks: device FSN 0101110110, host FSN
0010100001, ACKN 0101100101, each then inverted`` at seed 1).

``make bench-dlp-control`` (bench of commit b51b311)::

  frozen RTL: pass, BENCH PASS
  received_dlp.patch: pass, exit status 0, BENCH FAIL 42 errors, first: flit 3: CQ write 2 (queue 9, policy 2) passed where corrupted was due
  received_aligned.patch: pass, exit status 0, BENCH FAIL 12 errors, first: flit 10: CQ write 7 (queue 9, policy 2) passed where corrupted was due
  received_ack_valid.patch: pass, exit status 0, BENCH FAIL 2 errors, first: clean replay of flit 27 left without its recorded changes
  received_fsn_high.patch: pass, exit status 0, BENCH FAIL 14 errors, first: flit 5: CQ write 4 (queue 9, policy 2) passed where corrupted was due
  received_ackn_high.patch: pass, exit status 0, BENCH FAIL 2 errors, first: dlp ACKN: STATUS shows 0 live entries, bench 1 to 1
  bench-dlp-control: 6 passed, 0 failed

The second error on ``received_ack_valid.patch`` is the new section
(``dlp ACK_VALID over an inserted entry: STATUS shows 1 live entries, bench 0
to 0``). The run passed on the frozen RTL with the seed plusargs 1 to 8. The
new precondition checks were seen to fail on scratch copies of the bench,
not kept: with the high error byte left out, the three masked sections and the
bit check failed (``dlp: the errors flipped device FSN bits 0011111111, host
FSN bits 0011111111 and ACKN bits 0011111111``). With the held queue passing
and the ACK ceiling of the ACKN sections dropped, the checks of the inserted
entry and of the two live entries failed. A third copy, with a NAK bit as the
error value of the new ACK_VALID section, failed its flag check (``dlp: host
flit 15 does not carry ACK 30 with ACK_VALID cleared by the error``).

Flits started from another state
--------------------------------

Before this run the bench judged every clean, parsed flit by the rules of the
early parse. It expected the first four CQ writes of such a flit to be looked
up and a held completion that had fallen due to take a free slot. The old runs
held no case where this differs from the rule of the specification, since
review_desync had one CQ write at DW 0 of each flit and nothing held. So the
bench did not stop checking these flits, but it checked them by the wrong rule.
We gave review_desync four CQ writes in beats 0 and 1 of the first
desynchronised flit and of the first flit after the run, a CQ write that
crosses from one desynchronised flit into the next, and a completion held just
ahead of the corrected flit, which falls due while the desynchronised flits
pass. With the old model it failed on the frozen RTL::

  ERROR 4520000 cycle 4520: flit 4: CQ write 6 (queue 9, policy 2) passed where corrupted was due
  ERROR 4556000 cycle 4556: flit 13: CQ write 1 ready since cycle 4534 but not inserted
  ERROR 4588000 cycle 4588: flit 21: CQ write 27 (queue 9, policy 2) passed where corrupted was due
  review desync: MATCHED 26 CORRUPTED 25 NOT_CHANGEABLE 1 OVER_FOUR 2 REINSERTED 1

The bench (commit 29b4884) now mirrors the boundary state that each parse
commits: the carry, the open header's position and DW, and the count of CQ
writes ahead of it. The early parse frames the received bytes of parsed flits
and starts a gapless flit after a parsed one from its own state, and any other
flit from the main state. A flit whose two start states differ has its lookups
read from cycle 7 + k for a key in beat k, and beat 0 of the gapless flit after
it from cycle 7. These lookups are read one a cycle in DW order behind those of
the flit before, and one that cannot be read by cycle 8 + b must pass and count
as ``OVER_FOUR``. Such a flit must take no held completion. Other flits keep
the old rule that each of the first four CQ writes is looked up, so review_pack
(E4) still fails.

Three details are not fixed by the specification, and the bench leaves the
lookups and insertions that rest on them unjudged, with the affected counters
forgotten: a start state that differs only in the count of CQ writes ahead of a
crossing header, a corrected flit whose received and corrected DLP restart the
early parse differently, and a crossing lookup read in cycle 8 of the flit that
holds its key, which meets the deadline of that flit's beat 0 but not the
8 + 3 of the flit where it starts. An instrumented copy of the bench, not kept,
showed that no run at seed 1 reaches any of the three. In it, review_desync had
17 desynchronised flits, errors 2, and the other runs none. review_pack was the
one run where the old rule and the one-a-cycle rule disagree, and no timed flit
follows it.

review_dlp gains four CQ writes in flit Q, after the tail of the crossing write.
A model that took up the early framing of the unparsed flit P failed there, on
a scratch copy of the bench::

  ERROR 4838000 cycle 4838: flit 2: CQ write 5 (queue 9, policy 2) corrupted where passed was due

Its fetch now sends the last host flit, which the fetch helper otherwise leaves
in the stream, so that all eight commands are in the table.

``make bench-desync-control`` (commit 48fe5d1, in ``make test`` and ``make
signoff``) runs review_desync on three copies in ``tests/cases/bench/``::

  frozen RTL: pass, BENCH PASS
  desync_fill.patch: pass, exit status 0, BENCH FAIL 2 errors, first: flit 20: CQ write 1 inserted in a flit that the early parse started from another state
  desync_early_issue.patch: pass, exit status 0, BENCH FAIL 3 errors, first: flit 21: CQ write 27 (queue 9, policy 2) corrupted where passed was due
  desync_main_wait.patch: pass, exit status 0, BENCH FAIL 6 errors, first: flit 4: CQ write 4 (queue 9, policy 2) passed where corrupted was due
  bench-desync-control: 4 passed, 0 failed

``desync_fill.patch`` lets these flits take insertions, ``desync_early_issue``
issues early lookups of the next flit while the main parse issues, and
``desync_main_wait`` drops the second lookup of a beat instead of holding it a
cycle, which also loses the own lookup behind the crossing one in flit 7. Two
scratch copies of the bench with a wrong timing, not kept, failed on the frozen
RTL: keys of these flits read from 6 + k (``flit 4: CQ write 6 ... passed where
corrupted was due``), and no late beat 0 (``flit 21: CQ write 27 ... passed
where corrupted was due``). review_desync passed with the gap plusarg at flits
1, 2, 5, 10, 17, 18 and 19, and ``make review-cases-control`` still gives 8
passed, 0 failed.

Crossing write into a flit that is not changeable
-------------------------------------------------

The specification says that such a CQ write is not corrupted, but not whether
its lookup is made, which would clear its command entry and count ``MATCHED``
or ``UNMATCHED``, nor whether it counts as ``STRADDLED``. The bench is left as
it was: it takes the entry as kept and stops checking those three counters for
the rest of the run. On the RTL, review_dlp reads ``STRADDLED 1`` after such a
write whose next flit has no payload.

Results
-------

======================================= ================= =================
figure                                  bench of eb32427  bench of 48fe5d1
======================================= ================= =================
listed runs passing on RTL 4bc2d41      12 of 12          12 of 12
DLP control copies failing ``dlp``      3 of 3            5 of 5
FSN and ACKN high-bit copies caught     0 of 2            2 of 2
desync control copies failing           none              3 of 3
cycles of ``dlp``                       14,052            16,472
cycles of ``review_desync``             12,262            13,562
cycles of ``review_dlp``                12,962            13,022
======================================= ================= =================

On the new bench, ``signoff run --only bench`` gave ``PASS bench 19 of 19
items passed``, with 20.5 s of simulation against the 40 s budget. The
command took 1,213 s in all, most of it building the bench beside a whole
sign-off run. The twelve listed runs and review_tail also passed with the seed
plusargs 2 to 5. ``make review-cases`` gives 3 passed, 1 failed, with
review_pack (E4) failing as the listed miss::

  review_pack: fail, exit status 0, BENCH FAIL 5 errors, first: flit 2: CQ write 6 (queue 9, policy 2) passed where corrupted was due

No run showed the RTL disagreeing with the specification. Coverage, mutants,
the netlist runs and the whole sign-off run were not repeated on this bench,
and ``.ci/run`` was not run.

Open
----

- The three details above are not judged, and no run reaches them.
- Outside the flits started from another state, the bench expects every one of
  the first four lookups to be made and does not time them (E4).
- The ACK_VALID section that sets the flag acts on a corrupted entry only.
- The fetch helper leaves the end of its last completion in the host stream
  when the completion crosses a flit, so the last commands of such a fetch
  reach the table only with later host traffic. The bench follows what is
  sent, but a run may check fewer matches than it names.
