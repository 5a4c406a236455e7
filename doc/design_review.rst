Design review
=============

The plan was reviewed twice before the RTL, by readers who had only the
requirements and the plan and who worked concrete cases through it. Each
fault below was shown with a failing case, and the plan or the specification
was changed as the fix column says. The last column names the testbench run
(``+test=NAME``) or the layout run that covers the case. Where a case is not
covered yet, it says so. The runs that fail on the current RTL are listed,
with what they show, in the testbench's pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flit with two bad bytes in one interleave fails its CRC after
       correction, but the transmit unit regenerated CRC and FEC for every
       flit, so the host accepted corrupted TLPs. A completion's valid flop
       was also cleared before the verdict.
     - serious
     - Only a clean flit (zero syndromes and a good CRC on the received
       bytes, known in cycle 5) is changed or looked up. Every other flit
       leaves with its received bytes. A corrected flit passes unjammed and
       is counted.
     - ``+test=errors``
   * - R2
     - Four 8-DW CQ writes at DW 0, 8, 16 and 24: one lookup per beat left
       two of them unjammed.
     - serious
     - The flit is buffered and corrected first. Lookups run in DW order,
       one a cycle, each with a deadline of cycle 8 + b for a CQ write that
       starts in beat b.
     - ``+test=workload`` (``FIGURE matches_per_flit``)
   * - R3
     - Commands whose completions are never looked up fill the table after
       about 171 flits, and a reused identifier leaves two ways with one key.
     - serious
     - 2-bit ages in flops with clearing on a tick, eviction of the oldest
       way of a full set, multiple hits all cleared with the youngest fetch
       time used. All three are counted.
     - ``+test=table``, ``+test=sets``
   * - R4
     - The snoop decoded uncorrected, bad and replayed downstream flits, so
       it recorded wrong identifiers, lost TLP boundaries and recorded
       replays twice.
     - serious
     - The snoop has its own receive unit and acts only on good flits in
       sequence, keeping the boundary of the last good flit.
     - ``+test=errors``
   * - R5
     - The fetch-tag table kept no tag, so a data completion matched an SQ
       fetch that shared its low seven tag bits.
     - serious
     - The entry holds the full 14-bit tag with a valid flop, and a fetch
       whose entry is busy is counted and not recorded.
     - ``+test=table``
   * - R6
     - A rate change requested in mid-flit never completed, because the PHYs
       stopped before the flit ended.
     - serious
     - Each PHY finishes the flit in progress; the block switches with every
       buffer and stage empty.
     - ``+test=rate``; ``make rate-switch`` on the final netlist (switches
       both ways at each beat phase and with idle links, no core clock pulse
       under 500 ps, every beat once, zero-delay gates) and ``make
       rate-switch-sdf`` (the same with the layout's delays at SS and FF)
   * - R7
     - One macro row across the middle did not fit and left no room for
       hold buffers.
     - serious
     - Two half rows of five macros with 9 um pin channels, both long-edge
       register bands clear.
     - placement run and the floorplan check
   * - R8
     - The planned mux and tree exceeded 350 ps of insertion.
     - serious
     - The scan clock is a third gated branch into one OR, the mux and tree
       are SLVT on upper layers with a wide rule, and a clock tree trial on
       the first placed netlist measures insertion at both rates.
     - clock tree trial
   * - R9
     - A CQ write whose key lies in the next beat or flit was decided too
       late.
     - serious
     - The cycle table states the straddling cases and the deadline rule.
     - ``+test=straddle``
   * - R10
     - The snoop and the jam engine shared the queue-state read port.
     - moderate
     - Policies are flops; only the jam engine reads the queue state.
     - by construction
   * - R11
     - An insert and a lookup of one set at one edge saw a stale word.
     - moderate
     - The lookup masks the way being written.
     - ``+test=table``
   * - R12
     - Single write ports took bursts with no queue.
     - moderate
     - A write queue in front of each, sized from the worst burst, with a
       drop counter.
     - ``+test=table``
   * - R13
     - A short core reset could return reset data to the ring as a success.
     - moderate
     - The handshake's acknowledge and response registers are outside the
       core reset, and a reset flag forces an error response.
     - ``+test=resets``
   * - R14
     - Sequence numbers wrap after 1,024 payload flits while a hold entry
       keeps its original number.
     - moderate
     - Modulo-1,024 comparison within a window of 512, and the original
       number is dropped once the host has acknowledged that flit.
     - ``+test=replay``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a bad flit, the next clean flit starts in the middle of a TLP,
       but the parsers kept the older boundary, so payload was read as
       headers and a completion was inserted over data.
     - serious
     - Only the next expected payload flit is parsed and changed. Later ones
       pass unparsed until the replay fills the gap, or until an aligned
       flit puts the direction back in step (also after a core reset).
     - ``+test=replay``
   * - S2
     - A held completion at queue depth one is never released, because only
       flits without payload follow.
     - serious
     - Overdue entries are counted in ``STATUS``. The exerciser then makes
       the host read a device register, whose completion brings a payload
       flit with free slots.
     - ``+test=hold``
   * - S3
     - A replayed copy that passes unchanged loses a reinserted completion
       or leaves a TLP tail without its head.
     - serious
     - A replayed copy that needs its recorded change but is not clean
       leaves with valid FEC and a wrong CRC, so the host asks again.
       Nothing is cancelled.
     - ``+test=replay``
   * - S4
     - The snoop ignored acknowledgements on flits without a new sequence
       number, so entries were not freed.
     - serious
     - The acknowledgement of every good downstream flit is taken, whatever
       its sequence number.
     - ``+test=hold``
   * - S5
     - The block switched while both links were idle, just as a PHY started
       a flit that it then lost.
     - serious
     - A PHY may start a flit for at most 8 cycles after ``rate_sel``
       changes. The block waits for 16 cycles without a valid beat and for
       every stage to empty.
     - ``+test=rate``
   * - S6
     - A completion on a corrupting queue is corrupted, and the host rejects
       its flit. Its lookup has already cleared the command entry, so a
       replayed copy that looked it up again would miss and reach the host
       with the device's status, or would take the entry of a later command
       with the same key.
     - serious
     - The CORRUPT entry keeps the FSN and DW offset until an ACK covers
       that flit. A clean replayed copy repeats the corruption from the
       entry with no lookup, whatever the policy is by then, and a
       corrected copy is poisoned so that the host asks again.
     - ``+test=replay_corrupt``, a run beyond the twelve of the design
       description (``make bench-replay-control``), which also fails on
       copies that drop the repeated corruption, free the entry one flit
       early or free it at a corrected copy

Found by the protocol models
----------------------------

These two cases came from the Murphi models described in the protocol model
notes, not from a reader.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A CQ write whose head is in one flit and tail in the next is held,
       and the next flit arrives corrected, so its tail passes and the host
       receives a tail without its head.
     - serious
     - A CQ write that crosses into the next flit is never held; only its
       status can be corrupted, in the flit that holds DW 7.
     - ``make model`` (``hold_protocol``), ``+test=straddle``
   * - M2
     - An insert into a full set evicts the oldest way in the cycle in
       which a lookup hit clears that way, and the clear wins, so the new
       command is lost without a count.
     - serious
     - The insert wins, and is not counted as an eviction.
     - ``make model`` (``tracker_pipeline_clear_wins`` fails as expected),
       ``+test=table``

Review of the early key framing
-------------------------------

The cut of one upstream stage, which frames the lookup keys on the received
beats a cycle early (RTL 0427b7a), changed the pipeline after these reviews.
It was reviewed on its own, by a reader who had no part in it, from the
requirements, the specification, the change and the RTL, with four new bench
cases run on the RTL. The fixes of E1, E2 and E3 are in the RTL since commit
4bc2d41, taken in under the RTL freeze with these findings as the reason, and
the layout was rebuilt from it. The fix of E4 is in the RTL since commit
f052dd1, whose first layout, route_06, has had no whole sign-off run. E5 was
fixed in the bench, and E6 was a fault of the specification and is fixed
there.
``make review-cases`` passes all four cases, and ``make review-cases-control``
shows the other three failing on copies with the fixes of E1 to E3 taken
out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - One corrected byte changes the length of a CQ write at DW 0 of a
       flit from 4 to 0 DW, so the early parse frames a 1,028-DW packet. At
       64 GT/s with no idle cycle, the early and main states disagree for
       the next 17 flits, and all 17 are not changeable: 17 completions on
       a corrupting queue pass unchanged. The specification states that
       such flits lose their changes, but gives no bound, and the bench
       does not model the rule.
     - serious
     - In the RTL since 4bc2d41: a flit that the
       early parse did not start from the committed state stays
       changeable. The main parse issues its lookups a cycle later than
       the early parse would, and the flit takes no insertions. While the
       main parse issues, new early lookups wait, so beat 0 of the next
       flit is looked up a cycle late as well. These lookups have one
       cycle less to meet the 8 + b deadline. Of the packings of the
       throughput goal, only the fourth of four CQ writes in beats 0 and 1
       then passes unjammed, counted as ``OVER_FOUR``. Such flits follow until the
       two states agree again or an idle cycle comes, 17 in this case.
       Synthesis of a patched copy added 63 registers and met the clock
       by its estimate (run e1_fix_01). The specification states the
       bound. The bench models the slower lookups and the skipped
       insertions since run bench_05.
     - ``review_desync``, which fails with the fix taken out
       (``make review-cases-control``) and on copies that mishandle
       these flits (``make bench-desync-control``)
   * - E2
     - A clean flit ends with a CQ write that crosses into the next flit.
       That flit has no payload, but a corrected error sets its received
       PAYLOAD flag and its sequence field holds the expected number. The
       crossing lookup is issued and clears the command entry, where the
       write should pass without a lookup and be counted once.
     - minor
     - In the RTL since 4bc2d41: the crossing lookup needs the early
       state to be fresh (one term).
     - ``review_dlp``
   * - E3
     - A correction in data DW 53, ahead of a crossing header at DW 55,
       makes the next clean flit not changeable, though both parses carry
       the same boundary and header.
     - minor
     - In the RTL since 4bc2d41: only the open header's own DW of the
       tail are compared.
     - ``review_tail``
   * - E4
     - Four CQ writes at DW 32, 40, 48 and 56 (the last crossing), then
       four at DW 5, 13, 21 and 29 of the next flit: the keys of beat 2
       are framed in cycle 7 and compared from cycle 9, so eight lookups
       meet six compare cycles (9 to 14) before the last deadline, and two
       are dropped and counted as ``OVER_FOUR``, though no flit holds more
       than four. This was so before the cut.
     - minor
     - In the RTL since f052dd1: the early parse frames beat b in 3 + b,
       and a flit that it cannot have started from another state has its
       changeable flag registered in cycle 5, so its first lookup is
       compared in cycle 6. The eight lookups are compared in cycles 7 to
       14. See the review of the fix below.
     - ``review_pack``
   * - E5
     - The bench took the sequence number and the PAYLOAD and ALIGNED flags
       from the received bytes of a corrected flit, so it raised no error
       in the case of E2.
     - minor
     - The bench takes the DLP from the corrected copy.
     - every run
   * - E6
     - The cycle table puts the main parse of corrected beat b in 7 + b,
       where the reviewer read the RTL framing it in 6 + b. The size miss
       did not name the early framer, which took the upstream parse from
       18,430 to 25,281 cells (run bench_01).
     - minor
     - The size miss names the early framer. Read in ``up_rx``,
       ``up_parse``, ``up_jam`` and the top level, the RTL frames corrected
       beat b in 6 + b, on the receive unit's output register, and records
       SQ fetch reads and counts CQ writes in a second stage in 7 + b. The
       table's row was wrong and now shows both stages. The gapless case is
       stated in cycles: the main parse commits a flit in its cycle 9, when
       beat 0 of the next flit is already at the early parse.
     - ``make cycle-table``, a probe bound into the RTL in one
       ``+test=workload`` run at seed 1 (42 flits: early parse 5 + b, main
       parse 6 + b and 7 + b, commits in 8 and 9, next flit at the early
       parse in 9, ``htx`` in 13 + b); ``make cycle-table-test`` fails it
       on 7 + b

The cases that held: a flit found not changeable after its first lookup
(cancelled in its compare cycle, before a valid bit clears); clean flits,
whose early and main states agree; corrected flits, whose lookups are all
cancelled; replayed flits, clean or corrected; back-to-back flits with a CQ
write crossing the boundary; the early parse's start after a flit that was
cut short, bad, without payload or out of sequence; flit identifiers and the
sequence state in time for the next flit; a hit and an insert in one cycle,
with a full set; deadline drops, counted once; a reset in the middle of a
flit; a rate switch at either rate; the upstream latency of exactly 14
registers; the lookup deadlines; and the insertion cycles of the slots. The
review's cases ran with one seed on the frozen RTL. No fix is in the RTL or
has had a layout run. The fixes of E1 and of E2 and E3 were run on copies
of the RTL, and the fix of E1 was synthesized there (run e1_fix_01).

Review of the fix of E4
-----------------------

The table gives the eight lookups of review_pack, in cycles of the first
flit (the second flit's cycle c is the first flit's c + 4). A CQ write that
starts in beat b must be read by cycle 8 + b and compared by 9 + b. The
crossing write is judged by beat 0 of the second flit. The cycles before
come from a probe on the RTL of b76dca2 and those after from the same probe
on f052dd1, both in ``+test=review_pack`` at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 14

   * - CQ write
     - key in
     - before: framed, read, compared
     - after: framed, read, compared
     - deadline: read, compared
   * - DW 32
     - beat 2
     - 7, 8, 9
     - 5, 6, 7
     - 10, 11
   * - DW 40
     - beat 2
     - 7, 9, 10
     - 5, 7, 8
     - 10, 11
   * - DW 48
     - beat 3
     - 8, 10, 11
     - 6, 8, 9
     - 11, 12
   * - DW 56, crossing
     - next flit, beat 0
     - 9, 11, 12
     - 7, 9, 10
     - 12, 13
   * - next flit DW 5
     - beat 0
     - 9, 12, 13
     - 7, 10, 11
     - 12, 13
   * - next flit DW 13
     - beat 1
     - 10, dropped in 11
     - 8, 11, 12
     - 12, 13
   * - next flit DW 21
     - beat 1
     - 10, 13, 14
     - 8, 12, 13
     - 13, 14
   * - next flit DW 29
     - beat 2
     - 11, dropped in 12
     - 9, 13, 14
     - 13, 14

The reading that framing a cycle earlier and comparing from cycle 7 would
give eight did not hold. Before the fix the compare cycles were 9 to 14, six
of them, not 8 to 14. The five lookups of the second flit need its
changeable flag, registered in its cycle 6, so they could be compared only
from its cycle 7 (11 of the first flit), and four cycles are left for five.
Eight need a key of beat 2 read in cycle 6, so framed in cycle 5, and the
second flit's flag by its cycle 5. Three copies of the RTL were run on
review_pack to check this: framing a cycle earlier with compares from cycle 7
or from cycle 6, and framing two cycles earlier with compares from cycle 7,
each made seven lookups and counted one ``OVER_FOUR``. Only framing two
cycles earlier with compares from cycle 6 made all eight.

The fix was then reviewed from the specification, the change and the RTL.
The faults below were found on working copies of the change and fixed
before it was committed. Each case was run on f052dd1 in the bench run
named, or worked by hand where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - E4.1
     - A CQ write starting in beat 1 or 2 is held by a result that comes
       while its first beat is still at the jam engine's input. The capture
       window held stages 2 to 4 only, so eight NOPs were held and the
       completion was lost (20 of them in the run straddle).
     - serious
     - The window also takes the input register with stage 1 or with the
       flit buffer tap behind it.
     - ``+test=straddle``
   * - E4.2
     - A flit that the early parse started from its own state after a
       corrected flit, or after one whose early lookups were refused, had
       its lookups compared in cycle 6, before the framing check. Marked
       as checked in cycle 5, it had its early lookups refused: three of
       the four CQ writes of flit 21 in review_desync passed uncounted.
     - serious
     - Such a flit gets its flag in cycle 6 with the framing check, and
       its early lookups are held so that none is compared before cycle 7.
     - ``+test=review_desync``, ``+test=review_tail``
   * - E4.3
     - With beat 0 at the early parse in cycle 3, a flit after a gap of one
       or two cycles starts before the main parse has committed the flit
       ahead, so after a corrected flit the run of flits started from
       another state no longer ended at an idle cycle. review_desync with
       a one-cycle gap (``+review_gap_at=3``) failed with a held completion
       not inserted.
     - serious
     - The late feed: after a flit that may part the two states and a gap
       of one or two cycles, the early parse reads buffer stage 4 until a
       longer gap.
     - ``make bench-feed-control`` (``+test=review_desync
       +review_gap_at=3``, which fails on a copy that never takes the late
       feed); N = 1, 2, 5, 10 and 17 run by hand. Of the twelve listed runs
       only ``+test=dlp`` reaches the late feed, for one flit
   * - E4.4
     - Beat 0 of a gapless flit reaches the early parse in cycle 7 of the
       flit before, when that flit updates the sequence state, so the early
       sequence check saw the state before it.
     - serious
     - A copy of the sequence state, and whether the flit is parsed, are
       registered in cycle 6 from the receive unit's verdict.
     - every run; a probe in 45 bench runs (seeds 1 to 3) saw the copy
       equal to the state in every cycle without an update
   * - E4.5
     - An incomplete flit between the flit committed at beat 3 and the next
       flit: the decision whether to use the early state must be the
       committed flit's.
     - minor
     - Worked by hand. The decision is registered with each flit's beat 0
       at the main parse, and an incomplete flit that overwrites it does so
       only when the main parse has committed in time.
     - by hand
   * - E4.6
     - Timing of the added logic was not run. The feed register adds 512
       flops and 512 two-input muxes. The early framer's start select is
       an AND of two flops where it was one flop, the lookup queue
       compacts eight requests where it took six, and the jam engine's
       decision has one more mux level and a capture window of five
       sources where it had three.
     - open
     - Layout route_06 of f052dd1 meets timing in the flow (WNS 38.1 ps
       at SS, hold 8.7 ps, against 44.9 and 8.8 ps on route_05), after
       synthesis estimated it 76 ps short. The sign-off timing audits have
       not run on it.
     - ``runs/route_06.rst``; the whole sign-off run is still to come

The cases that held: straddled keys (``+test=straddle``, a CQ write at every
start DW); gapless flits after a corrected flit, with the states agreeing
(``+test=review_tail``) or apart for 17 flits (``+test=review_desync``);
replayed copies, which are older than expected and so make no early lookup
(``+test=replay``, ``+test=replay_corrupt``); flits that are not changeable,
whose early lookups are dropped in their compare cycle by the flag of cycle 5
(``+test=errors``, ``+test=dlp``); a crossing CQ write into a flit that is not
changeable (``+test=review_dlp``). A flit that the early parse started from
another state was worked through by hand as the review of an earlier attempt
asked: its early lookups are refused from its cycle 6, or cancelled in their
compare cycle 7, while no early request of another flit can be issued while
the main parse issues, because the flit before it holds none (it was
corrected or had its own early lookups refused) and those of the flit after
it wait. So no lookup of the main parse is dropped that the RTL before the
fix made, and ``make bench-desync-control`` still fails on a copy that lets
early lookups go while the main parse issues. A probe in 45 bench runs saw no
flit whose flag was set in cycle 5 found started from another state in cycle
6, and the lookup queue never held more than four of its five requests. On
the late feed the pair of review_pack loses two lookups, as before the fix,
and no run checks that.

Fresh review of the fix of E4
-----------------------------

The fix was then given one more review by a reader who had no part in it
and got only the specification and the change of the RTL. The reader worked
the cases through the RTL and ran the bench in the simulator, with a probe
and two further tests in a scratch copy of the bench that is not kept. Cycle
0 is the cycle in which beat 0 of a flit is in the receive input register.
No fault of the RTL against the specification was found. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ref
     - case
     - severity
     - outcome
     - covered by
   * - E4.7
     - A corrected flit, a gap of one or two cycles, then the packing of
       review_pack. The early parse reads the late feed, the lookups are
       read in cycles 8 to 11 of the first flit and 8 and 9 of the second,
       and the CQ writes at DW 13 and 29 of the second flit are dropped
       (``MATCHED`` 6, ``OVER_FOUR`` 2). Any corrected flit starts the late
       feed, also one whose correction leaves both boundary states equal,
       and the feed stays late through gapless flits and further one-cycle
       gaps, until a gap of two cycles after a flit that cannot part the
       states or a gap of three. Seen in eight such runs, among them three
       and six clean gapless flits between the lead and the pair.
     - minor
     - The specification states this loss. It does not bound how long the
       late feed can last, so in a long gapless run after one corrected
       flit the packing of review_pack keeps losing two lookups. Open.
     - no listed run
   * - E4.8
     - The bench's model treats the flits on the late feed as untimed and
       expects every lookup to be made, so it fails on the inputs of E4.7,
       which the specification allows.
     - minor
     - Open in the bench. No run puts a tight packing on the late feed.
     - no listed run
   * - E4.9
     - review_pack left the last SQ entries in the downstream queue, so
       only seven of its eight commands reached the table and its eighth
       lookup could not hit. The run passed with ``MATCHED`` 7.
     - minor
     - Fixed in the bench: the run sends the queued entries before its CQ
       writes and now gives ``MATCHED`` 8, ``CORRUPTED`` 8 and
       ``OVER_FOUR`` 0 on f052dd1, and still fails with ``OVER_FOUR`` 2 on
       the RTL of release 1.0.
     - ``make review-cases``
   * - E4.10
     - No listed run needs the rule that a flit started from its own state
       after a suspect flit takes its changeable flag in cycle 6. A copy of
       the RTL without it passed ``review_desync`` and ``review_tail``. A
       corrected flit whose two errors make DW 58 a received MWr of length
       4, then a gapless flit that opens with a data MWr whose payload
       holds the image of a CQ write at DW 7 to 14, catches it: the RTL
       cancels the phantom lookup in cycle 7 and passes, while the copy
       corrupts DW 14 of the payload and uses up the command entry.
     - minor
     - Fixed in the bench: the case is the run ``review_doubt`` of ``make
       review-cases``. It passes on f052dd1 and fails on the copy
       ``tests/cases/review/doubt_never.patch`` (``DW 14 changed outside a
       CQ write or free slot``), which the faults check lists.
     - ``review_doubt``; fault ``doubt_never``
   * - E4.11
     - The specification says that the first flit after an idle cycle
       always starts from the main state, while the RTL starts one that
       comes one or two idle cycles after a parsed flit that cannot part
       the states from the early parse's own state, as another rule of the
       specification allows. The two states are equal then.
     - none
     - Nothing differs at the ports. The specification now says that a
       flit after an idle cycle starts from the main state whenever the flit
       before may have parted the states, and otherwise may start from the
       early parse's own state, which then equals the main state.
     - by hand; a probe in one run
   * - E4.12
     - The fix added an input to the receive unit for the early feed and
       left it open at the snoop's instance. Synthesis read it as 0 and
       warned, while the reference of the equivalence job kept it unknown
       and let it reach the unit's busy flag. The proof of the placed
       netlist then ended with no answer (no relation between the
       registers, 600 s and 2,700 s budgets).
     - minor
     - Fixed in b2e24c5: the input is tied low and the unused outputs are
       named. The netlist is the same as before, and the proof passes in
       about 40 s. Synthesis now fails on an input left open or a wire
       without a driver.
     - ``make equivalence``; ``make synth-test``

The cases that held in this review: all fifteen bench runs at seed 1, and
eight of them at seeds 2 and 3; the packing of review_pack after a clean,
bad, replayed or corrected-replayed lead flit or one without payload at
gaps of 0 to 3 cycles (8 of 8 lookups, reads in cycles 6 to 13 and compares
in 7 to 14 of the first flit, the crossing write decided in the
descriptor cycle), and after a corrected lead at gaps of 0 and 3;
``review_desync`` with ``+review_gap_at`` of 0, 1, 2, 3, 4 and 17; held and
delayed completions on the pair, with captures from every stage of the new
capture window. Worked by hand: the feed register's timing on stages 2 and
4, the beats skipped when the late feed starts, its return to stage 2, the
choice of start state with an incomplete flit between, the flag of cycle 5
against the main parse's flag of cycle 6 for clean flits, the drop
accounting and the jam engine's descriptor cycle. Not covered: a reset or a
rate switch in the middle of a flit while the late feed is on (only the
listed ``resets`` and ``rate`` runs at seeds 1 to 3), netlist simulation,
the timing of the added logic, an overflow of the five-deep lookup queue
(argued unreachable by hand) and random sweeps of error positions.
