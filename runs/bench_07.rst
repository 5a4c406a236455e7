Bench run 07: six settled rules
===============================

The bench left six questions on the specification open after bench_05: the
trace path after ``trace_rst_n`` is asserted, SQ fetch reads in one beat, the
order of held entries that fall due in one cycle, queued writes across a rate
switch, a crossing CQ write whose gapless next flit is not changeable, and the
widths of ``DELAY_CYCLES``, ``AGE_TICK`` and ``OVERDUE_CYCLES``. We settled
each in the specification and the interface description as RTL 4bc2d41 does
it, since each of these behaviours is sound and the specification was silent.
The RTL was not changed. Each rule has a check in a listed run and a copy of
the RTL that breaks it in ``tests/cases/bench/``. All runs below are on RTL
4bc2d41 in the simulator at seed 1 unless named otherwise.

Rules and checks
----------------

Trace reset. ``trc_out_valid`` falls at the first ``trace_clk`` edge after
assertion, and the beats in both stages at that edge are dropped. The run
``resets`` already checked both, with a reset asserted while both stages hold
beats. ``trace_valid_kept`` leaves the north valid flop out of the reset, so
the south beat leaves one cycle into the reset. ``trace_south_held`` keeps the
south stage through the reset, so its beat leaves after the release.

SQ fetch reads. A read is recorded in the beat that holds the last DW of its
header. A read is four DW long, so a beat can carry parts of five reads but
completes at most four headers, and the fetch queue takes four records a
cycle. The run ``table`` now sends 48 reads back to back from DW 1, across
beats and flits, and checks with the model that a beat carries five and
records four. ``FETCHES``, ``FETCH_DROPS`` and ``TABLE_INSERTS`` are checked
after it. ``fetch_open_merged`` gives the read whose header the beat
completes the queue source of DW 0 to 3, and the old bench passed it in
``table`` and ``workload``.

Ready order. Entries become ready one a cycle by release time and then by
entry number, lowest first, and a hold takes the lowest free entry. The run
``hold`` now holds two reorders from flits exactly 400 cycles apart with every
entry free, the second with ``REORDER_CYCLES`` shorter by 400, by 399 and by
401, so that the release times coincide or lie a cycle apart. One empty flit
then takes both, and the bench checks their slots. ``ready_highest_first``
takes the highest entry of a batch first. The old bench passed it in ``hold``.

Rate switch. The switch waits until every write queue is empty, so no queued
fetch record, command insert or queue-state write crosses it, and the cycle
counter runs on. The run ``rate`` already checked that ``rate_ack`` follows no
earlier than 64 cycles after a burst of 64 SQ fetches. It now also sends two
host flits of eleven doorbells and one with four SQ entries just before each
change, checks the last doorbell of each queue after it, and looks the four
commands up in the first flit after it, taking them as inserted when
``rate_ack`` follows. ``busy_without_fetches`` leaves the fetch queue out of
the busy flag.

Crossing CQ write. It is looked up only when the next parsed flit is
changeable and its beat 0 directly follows the crossing flit. Otherwise it
passes, its command entry is kept and it counts as ``STRADDLED`` when the flit
that holds its DW 7 is parsed. The bench now keeps the write pending over
flits that are not parsed and checks ``STRADDLED``, ``MATCHED`` and
``UNMATCHED`` to the end of every run. The run ``straddle`` completes the
command of the write that met a corrected flit once more, which must be
corrupted, and ``review_dlp`` now checks all counters after its flit without
payload. ``crossing_not_cancelled`` lets the table keep a crossing lookup
whose next flit is not changeable. The old bench passed it in ``straddle``.

Time settings. Every bit of the three registers is stored, read back and
used. Delay and overdue times are compared modulo 2^32 within a window of
2^31 cycles, so bit 31 of ``DELAY_CYCLES`` and ``OVERDUE_CYCLES`` must be
written 0. The run ``resets`` now starts with ``AGE_TICK`` 0x80000028,
``OVERDUE_CYCLES`` 0x40000005 and ``DELAY_CYCLES`` 0x40000007. A command is
kept for 768 cycles and must match, a ready reorder must not be overdue
after 100 cycles, and a delayed completion must be held, which the first
core reset then drops. ``delay_low_bits``, ``overdue_low_bits`` and
``age_tick_low_bits`` use only bits 15:0 of each register. The old bench
passed all three in ``resets``.

Control
-------

``make bench-rules-control`` (in ``make test`` and ``make signoff``) runs each
named run on the RTL and each copy with its run::

  hold, RTL: pass, BENCH PASS
  rate, RTL: pass, BENCH PASS
  resets, RTL: pass, BENCH PASS
  review_dlp, RTL: pass, BENCH PASS
  straddle, RTL: pass, BENCH PASS
  table, RTL: pass, BENCH PASS
  resets, trace_valid_kept: pass, exit status 0, BENCH FAIL 2 errors, first: trc_out_valid high in trace reset
  resets, trace_south_held: pass, exit status 0, BENCH FAIL 2 errors, first: trace beat after reset release is not the one sent two cycles before
  table, fetch_open_merged: pass, exit status 0, BENCH FAIL 3 errors, first: table: counter TABLE_INSERTS reads 149, bench counted 164
  hold, ready_highest_first: pass, exit status 0, BENCH FAIL 1 errors, first: a ready pair with release times 0 cycles apart: CQ write 1 went into slot 1 and 2 into slot 0
  rate, busy_without_fetches: pass, exit status 0, BENCH FAIL 2 errors, first: rate_ack followed rate_sel 52 cycles after 64 SQ fetches began, before the fetch queue could drain
  straddle, crossing_not_cancelled: pass, exit status 0, BENCH FAIL 6 errors, first: flit 76: CQ write 71 (queue 9, policy 2) passed where corrupted was due
  review_dlp, crossing_not_cancelled: pass, exit status 0, BENCH FAIL 1 errors, first: review dlp: counter UNMATCHED reads 1, bench counted 0
  resets, delay_low_bits: pass, exit status 0, BENCH FAIL 1 errors, first: flit 3: CQ write 2 (queue 27, policy 1) passed where held was due
  resets, overdue_low_bits: pass, exit status 0, BENCH FAIL 1 errors, first: STATUS shows 1 overdue entries with OVERDUE_CYCLES 40000005
  resets, age_tick_low_bits: pass, exit status 0, BENCH FAIL 5 errors, first: flit 3: CQ write 1 (queue 26, policy 3) passed where held was due
  bench-rules-control: 16 passed, 0 failed

With ``BENCH_RULES="ready_highest_first:workload"`` the control failed
(``workload, ready_highest_first: fail, BENCH PASS``, 1 passed, 1 failed).

Results
-------

We ran ``signoff run signoff/tisza_ftj.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit db9d318 (the bench of
b0382aa), in 100 min 39 s beside other sign-off runs on the machine::

  PASS  bench        19 of 19 items passed, 3580 s
  PASS  coverage     3 of 3 items passed, 3590 s
  PASS  mutants      2 of 2 items passed, 6033 s
        note: survivor 25 (all): rtl/ftj_ram_64x64.sv:13: u_up_jam.u_qstate.read_enable stuck at 1 at pin ren_in of u_up_jam.u_qstate.u_macro
        note: survivor 98 (control): rtl/ftj_write_queue.sv:47: '32'(taken) < BANKS' stuck at 1, in the logic of u_up_parse.u_fetch_queue.take

============================== ================= =================
figure                         bench of 48fe5d1  bench of b0382aa
============================== ================= =================
listed runs passing            12 of 12          12 of 12
simulation of the runs         20.5 s            22.8 s
cycles of ``resets``           45,942            59,382
cycles of ``hold``             21,002            25,302
lines covered                  99.79%            99.79% (99.90%)
branches covered               99.57%            99.57% (99.72%)
mutants caught, all            29 of 30          29 of 30
mutants caught, control        19 of 20          19 of 20
rule copies caught             3 of 9            9 of 9
============================== ================= =================

The figures in brackets are those of the bench of f97d138. The old bench's
column for the rule copies comes from the simulator: the old
bench passed ``fetch_open_merged`` (``table``, ``workload``),
``ready_highest_first`` (``hold``), ``crossing_not_cancelled`` (``straddle``)
and the three time setting copies (``resets``). The two trace copies and
``busy_without_fetches`` were already caught by the old checks, which this
run states as rules. Commit 422b12d then took the trace checks' stage and
edge counts from the model, and commit f97d138 added to ``straddle`` a
crossing CQ write that starts in a corrected flit, which counts as not
changeable when its tail is parsed. ``make bench-rules-control`` gave 16
passed, 0 failed again on that bench. ``signoff run --only bench,coverage -j 2``
on commit f97d138 gave ``PASS bench 19 of 19 items passed`` and ``PASS
coverage 3 of 3``, with lines at 99.90% (1938 of 1940) and branches at
99.72% (699 of 701). Its twelve runs took 32.6 s of simulation on a loaded
machine (``resets`` 8.0 s), against the 40 s budget. Mutants were not run
again on this bench.

On the bench of 422b12d ``make four-state`` gave 74 passed, 0 failed, and its
failing case 1 passed. ``make bench-dlp-control`` gave 6 passed, 0 failed,
``make bench-desync-control`` 4 passed, 0 failed, ``make
review-cases-control`` 8 passed, 0 failed, ``make cycle-table`` and its test
1 passed each, and ``make review-cases`` 3 passed, 1 failed, with review_pack
(E4) the listed miss as before. The runs ``hold``, ``table``, ``rate``,
``resets``, ``straddle`` and ``review_dlp`` passed with the seed plusargs 2
and 3. The netlist runs, the whole sign-off run and ``.ci/run`` were not
repeated.

Open
----

- Mutant 98 (the fetch queue's bank take limit stuck at 1) cannot be caught
  at the ports as far as we can tell. It acts only when five records reach
  the queue in one cycle. The open header's read ends in DW 0 to 2 of a
  beat, so the reads after it start at DW 1 or later and only three of them
  fit by DW 12, and a beat with reads starting at DW 0, 4, 8 and 12 has no
  open header. A bounded model check of a scratch copy of ``up_parse`` with
  free inputs, not kept, found no cycle with five records within 24 cycles
  of reset, and found four at step 2 with the bound set to three. Its
  induction did not close (unreachable start states), so this is not a
  proof.
- The doorbell queue and the command insert queue drain within the 16 quiet
  cycles of a switch, so their part of the busy flag is not seen at the
  ports. With either left out of the flag (``busy_without_doorbells``,
  ``busy_without_inserts``, scratch copies not kept) ``rate`` still passed,
  and with the jam engine's queue-state queue left out ``rate_ack`` followed
  two cycles earlier, which no sound bound of the bench can tell. Only the
  fetch queue's part has a failing case.
- A crossing CQ write whose next parsed flit is aligned and puts the
  direction in step is dropped uncounted. No run reaches this, and the bench
  forgets ``CQ_WRITES`` and ``STRADDLED`` if one does.
- The four lines and two branches left uncovered are the bank take limit of
  the write queue (the place of mutant 98) and one branch of ``ring_node``.
- The settings with bit 31 of ``DELAY_CYCLES`` or ``OVERDUE_CYCLES`` set have
  no defined outcome and are not run.
