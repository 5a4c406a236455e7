Tisza-FTJ specification
=======================

Tisza-FTJ sits in line on one x8 PCIe link running in flit mode, between the
host-side PHY on its west edge and the device-side PHY on its east edge. The
downstream direction (host to device) passes through three register stages
untouched, while a snoop reads it and records every NVMe command that the
device fetches. The upstream direction (device to host) is checked and
corrected, parsed, matched against the recorded commands, jammed by a
per-queue policy, and re-protected where it was changed. A 512-bit trace bus
of the analyzer crosses the block on its own clock. The block is one flat
level, ``tisza_ftj``, in ASAP7 at 1.0 GHz.

This document fixes everything that is seen at the ports. The ports and
registers themselves are tabulated in the interface description, and the
floorplan and clock tree in the floorplan notes.

Flits and beats
---------------

A flit is 256 bytes and travels as four 64-byte beats on consecutive cycles.
Byte k of a beat is ``data[8k+7:8k]`` and byte k of beat b is flit byte
``64b + k``. The first beat of a flit has ``*_sof`` set. A flit whose four
beats are not on four consecutive valid cycles, or that is cut short by a new
``*_sof``, is incomplete: it passes unchanged and is not parsed. A valid
beat without ``*_sof`` after the fourth beat of a flit is forbidden input.

.. list-table:: Flit layout
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 235
     - TLP area, 59 DW. DW n is bytes 4n to 4n+3, with byte 4n in bits 7:0
   * - 236 to 241
     - DLP: flags, flit sequence number, acknowledgement
   * - 242 to 249
     - CRC, byte 242 holding CRC bits 63:56
   * - 250 to 255
     - FEC check bytes

.. list-table:: DLP fields
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 236
     - 0
     - ``PAYLOAD``: the TLP area holds TLPs and the flit has a sequence number
   * - 236
     - 1
     - ``ALIGNED``: DW 0 of the TLP area starts a TLP
   * - 236
     - 2
     - ``ACK_VALID``: bytes 239 and 240 carry an acknowledgement
   * - 236
     - 3
     - ``NAK``: the acknowledgement is a NAK
   * - 237, 238
     - 9:0
     - ``FSN``, the flit sequence number, ``{byte238[1:0], byte237}``
   * - 239, 240
     - 9:0
     - ``ACKN``, the acknowledged sequence number, ``{byte240[1:0], byte239}``

Other DLP bits are zero. A flit without ``PAYLOAD`` has no sequence number
and its TLP area is ignored, but its acknowledgement counts.

ACK(a) and NAK(a) both mean that every payload flit up to ``a`` has been
accepted. NAK(a) also asks for a replay from ``a + 1``. The transmitter
replays either from ``a + 1`` onward (go-back-N) or only ``a + 1`` (selective
replay). Sequence numbers are compared modulo 1,024 within a window of 512:
``x`` is newer than ``y`` when ``(x - y) mod 1024`` lies in 1 to 511, and
older when it lies in 513 to 1023 or is 512.

CRC
~~~

The CRC is 64 bits with the polynomial 0x42F0E1EBA9EA3693 (ECMA-182). It
covers flit bytes 0 to 241 followed by 14 zero bytes, so every beat feeds the
same 512-bit update. Bits are taken most significant first, byte 0 first. The
register starts at all ones, is neither reflected nor inverted at the end,
and its value is stored in bytes 242 (bits 63:56) to 249 (bits 7:0).

FEC
~~~

Flit byte ``i`` belongs to interleave ``t = i mod 3`` at position
``j = i div 3``. Each interleave is a Reed-Solomon code over GF(2^8) with
the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.
Its syndromes are::

    S0(t) = sum of c(i)            over bytes i of interleave t
    S1(t) = sum of c(i) alpha^j    over bytes i of interleave t

A flit is valid when all six syndromes are zero. The check bytes of
interleave t are the two highest positions ``p`` and ``p + 1`` in bytes 250
to 255: positions 84 and 85 for t = 0 (bytes 252 and 255), 83 and 84 for
t = 1 and t = 2 (bytes 250, 253 and 251, 254). With A and B the syndromes of
the other bytes of the interleave, the encoder sets::

    c(p + 1) = (B alpha^(-p) + A) / (alpha + 1)
    c(p)     = A + c(p + 1)

One byte error per interleave is corrected. Where S0 and S1 are both nonzero,
the error lies at ``j = log(S1) - log(S0) mod 255`` with value S0; it is
correctable when that position exists in the interleave (85 for t = 0, 84 for
t = 1 and 2). Any other nonzero syndrome pair is uncorrectable.

Receive verdict
~~~~~~~~~~~~~~~

Both receive units (``up_rx`` upstream and the one inside ``dn_snoop``) give
each complete flit one of three verdicts:

- clean: all syndromes are zero and the CRC of the received bytes matches
  bytes 242 to 249.
- corrected: at least one interleave was corrected, every interleave was
  correctable, and the CRC recomputed over the corrected bytes matches the
  corrected bytes 242 to 249. The recomputed CRC is the received one plus the
  CRC, from a zero register, of the error pattern: a corrected byte at flit
  position ``i < 242`` with error value e adds e(x) x^(64 + 8(255 - i))
  modulo the polynomial.
- bad: anything else.

Clean and corrected flits are good. Only the receive units use corrected
bytes; a flit that leaves the block unchanged leaves with the bytes that it
arrived with.

TLPs in the TLP area
--------------------

TLPs are packed in the TLP areas of consecutive payload flits and may cross
beat and flit boundaries. Every TLP other than NOP has a four-DW header, with
DW0 of the TLP first.

.. list-table:: Header fields
   :header-rows: 1

   * - DW
     - bits
     - field
   * - 0
     - 7:0
     - type
   * - 0
     - 17:8
     - length in DW (0 means 1,024)
   * - 0
     - 31:18
     - tag, 14 bits
   * - 1
     - 12:0
     - byte count (completions): bytes still to come, this completion included
   * - 1
     - 31:16
     - requester ID
   * - 2
     - 31:0
     - address 31:0 (requests)
   * - 3
     - 31:0
     - address 63:32 (requests)

.. list-table:: Types and sizes
   :header-rows: 1

   * - type
     - name
     - size in DW
   * - 0x00
     - NOP
     - 1
   * - 0x20
     - memory read (MRd)
     - 4
   * - 0x40
     - memory write (MWr)
     - 4 + length
   * - 0x4A
     - completion with data (CplD)
     - 4 + length
   * - 0x0A
     - completion without data (Cpl)
     - 4
   * - other, bit 6 set
     - any TLP with data
     - 4 + length
   * - other, bit 6 clear
     - any TLP without data
     - 4

A slot is DW 8s to 8s + 7 of the TLP area, for s = 0 to 6. A slot is free
when each of its eight DW starts a NOP.

NVMe traffic
~~~~~~~~~~~~

The exerciser places every submission queue (SQ) and completion queue (CQ)
in two address windows and the doorbells in a third. The window bases are
registers (``SQ_BASE``, ``CQ_BASE``, ``DB_BASE``).

.. list-table:: Recognised TLPs
   :header-rows: 1

   * - name
     - direction
     - rule
     - fields
   * - SQ fetch
     - upstream
     - MRd with address 63:22 equal to ``SQ_BASE`` 63:22
     - queue = address 21:16, SQ index = address 15:6, tag, length
   * - CQ write
     - upstream
     - MWr of length 4 with address 63:22 equal to ``CQ_BASE`` 63:22
     - key: queue = TLP DW 6 bits 21:16 (the SQ identifier), command
       identifier = TLP DW 7 bits 15:0; status = TLP DW 7 bits 31:17
   * - SQ tail doorbell
     - downstream
     - MWr of length 1, address 63:12 equal to ``DB_BASE`` 63:12, address
       bit 2 clear
     - queue = address 8:3, tail = TLP DW 4 bits 15:0
   * - CQ head doorbell
     - downstream
     - as above, address bit 2 set
     - queue = address 8:3, head = TLP DW 4 bits 15:0
   * - SQ entry
     - downstream
     - every 16th payload DW of a CplD whose tag hits the fetch-tag table,
       counted from the first byte of the fetch
     - command identifier = DW bits 31:16

The SQ entry index of a CplD's payload DW ``o`` is the fetch's SQ index plus
``(length_bytes - byte_count) / 64 + o / 16``. An MWr into the CQ window of
another length passes unjammed and is not counted as a CQ write. The host
must split a read completion on 64-byte boundaries, so that the first SQ
entry of a CplD starts at payload DW ``(byte_count / 4) mod 16``.

Sequence rules
--------------

Each direction keeps the next expected sequence number and a flag that it is
in step. Both are cleared by a core reset.

- A good payload flit whose FSN is the expected one is parsed, and the
  expected number advances.
- A good payload flit with ``ALIGNED`` set puts the direction in step at that
  flit when the direction is out of step or the FSN is newer than expected:
  it is parsed and the expected number becomes FSN + 1. Upstream, a newer
  one does so only when the expected FSN lies in the kept span (see Changes).
  Otherwise the expected flit has never passed good, so its replay will come
  and must not be skipped.
- Downstream, an aligned flit that puts the snoop in step while it is
  already in step steps over the flits from the expected number up to
  itself. The snoop keeps these as the stepped-over run. The first good copy
  of the oldest flit of the run not yet parsed is a fill flit. It is parsed
  from the TLP boundary where the flit before it ended, the expected number
  stays as it is, and the run ends once its last flit is parsed. The snoop
  keeps one run, so a new one replaces an open one, and it gives a run up
  once the expected number is 512 past its oldest flit not yet parsed.
- While out of step, every other good payload flit passes unparsed and is
  counted as out of sequence. While in step, one newer than expected is
  counted likewise, and an older one is a replay. Downstream, a fill flit is
  neither.
- A bad flit, an incomplete flit and a flit without payload are never parsed
  and change nothing but the counters. The acknowledgement of every good
  downstream flit is taken, whatever its sequence number.

Parsing carries the TLP boundary from one parsed flit to the next, so a TLP
that a bad flit interrupts is resumed only by the replay of that flit or by
an aligned flit. Downstream, the fill flits carry a boundary of their own
from the start of the stepped-over run.

The first flit of a stepped-over run failed at the device too, so its replay
comes in either replay mode. Under go-back-N the whole run is replayed, and
the copies of the aligned flit and later ones are replays. Under selective
replay a flit of the run that passed good as out of sequence is never sent
again, so the run stays open at it and the flits after it in the run are
not parsed.

Upstream
--------

Pipeline
~~~~~~~~

Latency is counted from the cycle in which a beat is presented at an input
port to the cycle in which it is presented at an output port, which is the
number of registers that it passes. Upstream, a beat presented on ``drx`` in
cycle -1 is presented on ``htx`` in cycle 13, with the same ``valid`` and
``sof``, so the latency is 14 cycles. The table gives the cycle in which beat
0 of a flit is in each stage.

.. list-table:: Upstream cycle table
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - ``drx`` input register
   * - 1 to 4
     - FEC syndromes and CRC of the received beats, flit buffer
   * - 3 + b
     - early parse of received beat b, loaded from buffer stage 2 into the
       early parse's feed register: TLP boundaries, CQ write keys and free
       slots; with the late feed (see below) beat b is here in 5 + b
   * - 5
     - error location and value per interleave; clean verdict; the
       changeable flag of a flit that the early parse cannot have started
       from another state is registered
   * - 6 + b
     - beat b corrected (beat 0 with the DLP bytes), and received beat b at
       the input of the jam engine's delay line; in cycle 6 the CRC
       contribution of the corrected bytes gives the corrected or bad
       verdict, the changeable flag of every other flit is registered, and
       whether the flit is parsed and the sequence state after it are
       registered for the early parse
   * - 6 + b
     - main parse of corrected beat b: TLP boundaries over 16 DW with the
       carry from the previous beat, its CQ writes and the header left open
       by the previous beat; with beat 3 in cycle 9 the flit's boundary
       state is committed
   * - 5 to 12
     - command table lookups, one a cycle: read in cycle c, compared and
       decided in c + 1 (from cycle 6), result registered for cycle c + 2;
       the jam engine acts on the first result of a flit from its cycle 7
   * - 7
     - flit descriptor at the jam engine (its corrected replay flag in
       cycle 8)
   * - 7 + b
     - second stage of the main parse: SQ fetch reads of beat b recorded
       and its CQ writes counted; in cycle 7 the sequence state is updated
   * - 10 + b
     - jam action for beat b; removal, insertion and status muxes
   * - 11 + b
     - transmit CRC and FEC terms of beat b
   * - 12 + b
     - CRC and FEC of the flit completed in beat 3
   * - 13 + b
     - ``htx`` output register

Keys are framed twice. Only a clean flit is looked up, and the received
bytes of a clean flit are its corrected bytes, so the early parse frames the
received beats three cycles ahead of the main parse and issues the lookups.
The main parse frames the corrected beats and alone decides boundaries
carried to the next flit, SQ fetch records, counts and the sequence state.
Both carry the TLP boundary from flit to flit. The early parse keeps its own
state at beat 3 of every flit, in cycle 6, and learns in that cycle from the
main parse whether the flit is parsed. The main parse commits the flit in
cycle 9, which is seen from cycle 10. A flit whose beat 0 reaches the early
parse before that, in cycle 7, 8 or 9 of the flit before (no gap, or a gap of
one or two cycles), starts from the early parse's own state when the flit
before is parsed, and every other flit from the main state.

The early parse checks the sequence number of a flit against a copy of the
sequence state that is updated in cycle 6 of the flit before, a cycle ahead
of the state itself, since beat 0 of a gapless flit reaches the early parse
in cycle 7 of the flit before.

The early parse restarts an aligned flit by its received DLP, the only one
that it has when beat 0 arrives. When the received DLP puts the direction in
step by the rules above, judged against its copy of the expected number, it
starts the flit with no carry and no open header. The main parse restarts by
the corrected DLP, and only its decision sets the sequence state and the
committed boundary. The two decisions differ only for a corrected flit,
which is not changeable, so every early lookup of it is dropped. The flit
after it is then judged by the framing check below, and it is started from
another state when the two restarts left different boundary states.

The compared state is the carry and, for an MRd header or a possible CQ
write that crosses the flit end, its start DW, its DW in the flit and the
count of CQ writes ahead of it in its flit (up to four). A possible CQ
write is an MWr of length 4 whose address, when its whole header lies in the
flit, is in the CQ window, and it crosses when its DW 7 lies in the next
flit. The two states can
differ only after a corrected flit whose correction moved a TLP start,
changed such a crossing TLP or changed a CQ write ahead of it. The count
decides whether the crossing CQ write is looked up or passes as
``OVER_FOUR``, so a flit whose two states differ in the count
alone is started from another state, and the main parse decides the crossing
write by its own count. Other DW of the tail are not compared, so a
correction there leaves the states equal. A flit that the early parse did
not start from the state that the main parse committed stays changeable
under the rules of Changes, but its early lookups are refused and, if
already read, dropped in their compare cycle. The main parse issues its
lookups instead, later (a key in beat k is read from cycle 7 + k), through a
one-entry register ahead of the lookup queue, and no new early lookup is
issued while it does. The deadline below is unchanged, so among the
throughput goal's packings the fourth of four CQ writes starting in beats 0
and 1 misses it in such a flit. In general, a CQ write whose key can then no
longer be read by cycle 8 + b passes unjammed and is counted as
``OVER_FOUR``. Such a flit takes no held completions, because its free slots
were found by the early parse. Every early lookup of the first gapless flit
after it is read from its cycle 7, since no early lookup of a later flit is
issued while the main parse issues. The run of such flits lasts until the
two states agree again or an idle cycle comes. A flit after an idle cycle
starts from the main state whenever the flit before may have left the two
states apart. After any other flit and a gap of one or two cycles it starts
from the early parse's own state, which then equals the main state.

That rule needs a late feed. Only a parsed flit that was corrected, or
whose early lookups were refused, can leave the two states apart. When such a
flit is followed by a gap of one or two cycles, the early parse takes the
beats from buffer stage 4 instead of stage 2, so that beat b is at the early
parse in cycle 5 + b and the next flit starts from the main state. The beats
of stage 4 that were already parsed are skipped. The early parse stays on
the late feed through gapless flits and returns to stage 2 at a gap of three
cycles, or of two after a flit that cannot part the states. On the late feed
a key in beat b is read from cycle 6 + b, as it was before the early parse
was moved to stage 2.

A lookup can be read before its flit's changeable flag is registered. A flit
that the early parse cannot have started from another state (it started from
the main state or afresh as an aligned flit, or the flit before it was parsed
clean with its early lookups kept) has the flag registered in cycle 5 from the flit
buffer tap, where a clean flit's received DLP is its corrected one. Its
earliest lookup is read in cycle 5 and compared in cycle 6. Every other flit
has the flag registered in cycle 6 with the outcome of the framing check, and
its early lookups are held so that none is compared before cycle 7. The table
drops every lookup of a flit that is not changeable in its compare cycle,
before any valid bit is cleared, so a flit that is not changeable never
clears a command entry. Such a flit's lookups take read cycles only until
its flag is registered, and later ones are refused without a read.

A result can thus reach the jam engine in cycle 7 of its flit, together with
the flit descriptor, or in cycle 6 + b for a CQ write that starts in beat
b >= 1. The descriptor stands in for the flit's context in that cycle, and a
held completion is captured from the jam engine's input register (cycle
6 + b) and the flit buffer tap behind it, as well as from the delay line.

A CQ write that starts in beat b has its key in beat b + 1 when it starts at
DW 9 to 15 of the beat, and partly in the next flit when it starts at
TLP-area DW 52 or later (DW 7, with the command identifier, is then past
DW 58). Lookups are issued in DW order, one a cycle, except that one whose
key is in the next flit goes when that key arrives. Every CQ write that
starts in beat b must have its result by cycle 10 + b, when beat b reaches
the muxes, so its lookup is issued by cycle 8 + b. A CQ write that crosses
into the next flit is changed only in its status, in beat 0 of that flit, so
its lookup is read by cycle 8 of the flit that holds its key and compared in
its cycle 9. With no gap that is cycle 12 of the flit where the write
starts, a cycle after its cycle 8 + 3. A CQ write whose lookup
cannot meet that cycle, because four others were issued first or because the
next flit did not follow without a gap or was not changeable, passes
unjammed without a lookup and is counted as ``OVER_FOUR`` or ``STRADDLED``.
The packings that the throughput goal uses meet it: four CQ writes starting
in beats 0 and 1, or four starting in beats 2 and 3 with the last one
crossing into the next flit, also when the second packing is directly
followed by the first. The eight lookups of that pair (at DW 32, 40, 48 and
56, then DW 5, 13, 21 and 29 of the next flit) are read in cycles 6 to 13 of
the first flit and compared in 7 to 14, one a cycle with no cycle to spare.
The five lookups of the second flit, the crossing one included, need its
changeable flag in its cycle 6. On the late feed the pair loses two of them,
as it did before the early parse was moved to stage 2.

Changes
~~~~~~~

A flit may be newly changed only when it is complete, clean, a payload flit,
its FSN is the expected one (or puts the direction in step), and its FSN lies
outside the kept span. Such a flit is called changeable. A host may keep a
good flit that arrives after a lost one and drop later copies of it, so only
a copy that the host is sure to take is changed. The kept span runs from the
oldest to the newest FSN of the good payload flits passed out of sequence,
and it is emptied once a parsed flit is not older than its newest FSN. It may
cover an FSN that never passed good, whose in-order copy then passes
unchanged too. The first four CQ writes that start in a changeable
flit, in DW order, are looked up. CQ writes beyond four, and every CQ write
in a flit that is not changeable, pass unjammed and are counted.

A lookup that misses passes the completion. A hit applies the policy of the
queue (``POLICY[q]``):

.. list-table:: Policies
   :header-rows: 1

   * - code
     - policy
     - action on a hit
   * - 0
     - pass
     - none
   * - 1
     - delay
     - hold until the command's fetch time plus ``DELAY_CYCLES``; pass if that
       time is not after now
   * - 2
     - corrupt
     - replace the status (DW 7 bits 31:17) with ``STATUS_VALUE``
   * - 3
     - reorder
     - hold until now plus ``REORDER_CYCLES``, so that completions that
       follow it reach the host first

In the table, now is the core cycle counter of the cycle after the lookup's
compare cycle.
With ``CONTROL.JAM_ENABLE`` clear every completion passes, but lookups still
run and clear their entries. A CQ write that crosses into the next flit can
only be corrupted (in the flit that holds its DW 7, when that flit is
changeable too); delay and reorder pass it and count it as straddled.

A crossing CQ write is completed by the next parsed flit. Its lookup is made
only when its own flit and that flit are both changeable and the beat 0 of
that flit directly follows the crossing flit. When its own flit is not
changeable, no lookup is made and it counts as ``NOT_CHANGEABLE``, not as
``STRADDLED``, once the next flit is parsed, also when that flit is
changeable. In every other case (a gap, a next flit that is not parsed, or
one that is not changeable, such as a corrected one) no lookup is made. The
completion passes, its command entry is kept, ``MATCHED`` and ``UNMATCHED``
do not change, and it counts as ``STRADDLED`` once the flit that holds its
DW 7 is parsed. An aligned flit that puts the direction in
step drops the open header, so such a write is never counted.

Hold and reinsertion
~~~~~~~~~~~~~~~~~~~~

``HOLD_DEPTH`` entries (32, set at the first synthesis as the depth of the
accepted range nearest the first estimate of the block's size) record every
change made to a flit. Each has a
state, the original FSN and DW offset, the reinsertion FSN and slot, the
release time in flops, and the 256-bit CQ write in the four
held-completion memories.

- Hold: the 8 DW of the completion become eight zero DW (NOPs). The entry
  is HELD.
- Corrupt: the entry is CORRUPT and keeps the FSN and DW offset only.
- A HELD entry becomes ready once its release time has come. Entries become
  ready one a cycle, in order of release time and then of entry (lowest
  first), so an entry is ready from the cycle after its release time unless
  others fell due with it or before it. A hold or a corruption takes the
  lowest free entry, so of two completions held while no entry was freed
  the earlier one has the lower entry. With one release time it becomes
  ready, and is inserted, first.
- A changeable flit takes up to four ready entries, in the order in which
  they became ready, into its lowest free slots. Slots 0 to 3 take the
  entries ready in cycle 7 of the flit, slots 4 and 5 those ready in cycle 8
  and slot 6 those ready in cycle 9. Once a free slot has been left empty,
  the flit takes no more entries, so its insertions always fill its lowest
  free slots. The entry becomes INSERTED with the FSN and slot. Slots freed
  by a removal in the same flit are not used.
- With every entry in use, a completion that would be held or corrupted
  passes and is counted (``HOLD_FULL``).
- A HELD entry ready for longer than ``OVERDUE_CYCLES`` is overdue. The count
  of overdue entries is in ``STATUS``, so that the exerciser can make the host
  read a device register, whose completion brings a payload flit with free
  slots. Entries are tested for this one a cycle in turn, so an entry can
  be counted up to ``HOLD_DEPTH`` cycles after it becomes overdue.

Acknowledgements come from the snoop. ACK or NAK(a) acts on every entry at
once in cycle 10 of its downstream flit (beat 0 in the ``hrx`` input
register in cycle 0). Every INSERTED entry with a reinsertion FSN not newer
than ``a`` is freed, every CORRUPT entry with an original FSN not newer than
``a`` is freed, and a HELD or INSERTED entry forgets its original FSN once it
is not newer than ``a``.

Replays
~~~~~~~

A good payload flit older than the expected number is a replayed copy.

- Clean copy: every change recorded for that FSN is made again at the same
  DW offsets and slots (removals, corruptions and insertions), and no new
  change is made.
- Corrected copy with a recorded change: it leaves with its received bytes,
  the CRC of those bytes inverted, and valid FEC for that CRC, so that the
  host asks for it again. Nothing is cancelled, and every entry is
  kept.
- Bad copy, or no recorded change: it passes unchanged.

A replayed copy is not parsed, so it makes no lookup. Its changes come from
the entries alone, even where the command entry is gone or the queue's policy
has changed since.

Transmit
~~~~~~~~

``up_tx`` regenerates the CRC and FEC of a changed flit as its beats leave,
and of a poisoned replay (with the CRC inverted). Every other flit leaves
with the bytes that it arrived with, so a flit that failed its CRC here also
fails at the host.

Command table
~~~~~~~~~~~~~

The table has 128 sets of four ways, one ``fakeregfile_128x64`` macro a
way. The word of a way is the key in bits 21:0 (queue in 21:16, command
identifier in 15:0) and the fetch time in bits 53:22; bits 63:54 are zero.
Valid bits (512) and a 2-bit age per way are flops. The set of key ``k`` is::

    set = k[6:0] ^ k[13:7] ^ k[20:14] ^ {6'b0, k[21]}

- Lookup: the set is read from the four ways. In the next cycle the key is
  compared in each valid way, and every hit way's valid flop is cleared in
  that cycle, so the next lookup sees the set rewritten without a bypass.
  Several hits are all cleared and counted, and the youngest fetch time is
  used.
- Insert: from the snoop through the insert write queue, one a cycle. The
  lowest free way of the set is written, its valid flop set and its age
  cleared. A full set takes the oldest way (the lowest way among the oldest)
  and counts an eviction.
- A write and a read of one address at one edge return the old word, so a
  lookup ignores the way being written at that edge.
- Every ``AGE_TICK`` cycles (0 turns ageing off) each valid way ages by one.
  A way already at age 3 is cleared and counted instead. The step walks the
  sets one a cycle, so with ``AGE_TICK`` below 128 a set ages every 128
  cycles. The first step comes ``AGE_TICK`` cycles after ageing is turned
  on.

Fetch-tag table
~~~~~~~~~~~~~~~

One ``fakeregfile_128x64`` macro indexed by tag bits 6:0 holds the full
14-bit tag, queue, SQ index and length of each outstanding SQ fetch, with 128
valid flops. The parser writes it through the fetch write queue. A fetch
whose entry is occupied when it leaves the queue is counted and not
recorded. The snoop reads the entry for each SQ-entry position of a CplD,
compares the whole tag, and clears the valid flop when it takes the last SQ
entry of the completion whose byte count equals its own payload length.

Queue state
~~~~~~~~~~~

One ``fakeregfile_64x64`` macro holds a word per queue pair: SQ tail in bits
15:0 and CQ head in 31:16 (from the doorbells), and the command identifier
(47:32) and policy code (49:48) of the last completion jammed on that queue.
Doorbell and jam writes reach it through one write queue as masked writes.
Only the jam engine reads it, to answer register reads.

Write queues
~~~~~~~~~~~~

.. list-table:: Write queues
   :header-rows: 1

   * - queue
     - depth
     - worst burst
   * - command inserts
     - 8
     - at most four SQ entries a flit, one drained a cycle
   * - SQ fetches
     - 48
     - 64 SQ fetch reads back to back, 14 a flit, one drained a cycle
   * - queue state
     - 32
     - two flits of 11 doorbells and four jam records each

A write that finds its queue full is dropped and counted.

An SQ fetch read is recorded in the beat that holds the last DW of its
header, which for a read that crosses the flit end is beat 0 of the next
parsed flit. A read is four DW long, so a beat can carry parts of five reads
(the one whose header it completes, three whole and one that runs on into
the next beat) but completes at most four headers. The fetch queue takes four
records a cycle, so no read is lost to a limit per beat.

Downstream
----------

``dn_pipe`` registers each beat three times (west, middle, east), so the
latency is 3 cycles and ``dtx`` carries exactly the ``hrx`` beats. The snoop
taps the first stage and changes nothing. Its own receive unit gives the
verdicts above, and it then follows the sequence rules. From the flits that
it parses it takes doorbells (queue-state writes), SQ entries of
completions whose tag hits the fetch-tag table (command inserts with the
fetch time), and from every good flit the acknowledgement for the jam engine.
With beat 0 of a flit in the ``hrx`` input register in cycle 0, the fetch
time of an SQ entry in beat b is the core cycle counter of cycle 11 + b. The
snoop takes every SQ-entry position of a CplD, whether its tag hits or not,
one a cycle in DW order, so an entry is a cycle later for each position
queued ahead of it. An SQ entry of a fill flit thus gets a later time than
those of the newer flits parsed before it. A fetch whose last completion was
parsed before a fill flit with earlier completions of it has lost its
fetch-tag entry by then, so the SQ entries of that fill flit are not
inserted.

A fill flit is older than the flits other than fills that were parsed since
its run was opened, the aligned flit that opened it included. Its doorbell
is dropped when one of those has taken a doorbell of the same queue and kind
(SQ tail or CQ head). Such a doorbell counts in ``DOORBELLS`` but not in
``QSTATE_DROPS``. Every other doorbell is written in the order in which it
is taken.

A command is in the table, ready for lookup, at most 32 cycles after beat 0
of the flit that carries its SQ entry was sampled from ``hrx``. A fetch is in
the fetch-tag table at most 64 cycles after beat 0 of the flit that carries
it was sampled from ``drx``.

Trace
-----

``trace_pipe`` has exactly two ``trace_clk`` stages: ``trc_in`` is sampled
into the south stage, which feeds the north stage, which drives ``trc_out``.
Bit i leaves on ``trc_out_data[i]``. The trace path has no other logic.

Clocks and rate switch
----------------------

``ftj_clocking`` builds the core clock from three gated branches (``pclk64``,
``pclk32`` and ``scan_clk``) into one OR. Each branch's enable comes from a
two-flop synchronizer on its own clock and rises only after the other
branches are seen off. ``scan_mode`` forces the scan branch and turns the
others off. The trace and ring tree roots are built the same way from their
clock and ``scan_clk``.

``rate_sel`` selects 32 GT/s when high. ``rate_ack`` shows the rate that the
core runs at. The switch goes as follows:

1. The exerciser changes ``rate_sel``. Each PHY finishes the flit in
   progress and may start further flits for at most 8 cycles of its current
   clock after the change, then holds its ``valid`` low until ``rate_ack``
   equals ``rate_sel``.
2. The block samples ``rate_sel`` through a two-flop synchronizer. Once the
   new value is seen, it waits until neither ``hrx_valid`` nor ``drx_valid``
   has been high for 16 consecutive cycles and every stage, flit buffer and
   write queue is empty. No queued write crosses the switch: every SQ fetch
   record, command insert and queue-state write is made at the old rate.
3. It turns off the old branch, which is then seen off in the new clock's
   domain, and the new branch is turned on. No core clock pulse is shorter
   than 500 ps, and no beat is lost or repeated.
4. ``rate_ack`` takes the new value on the third rising edge of the core
   clock at the new rate, so the core clock already runs on the new PHY
   clock whenever ``rate_ack`` equals ``rate_sel``.
5. Each PHY samples ``rate_ack`` on its current clock. Once it has seen
   ``rate_ack`` equal to ``rate_sel`` it moves to the new clock, and it may
   launch its first beat on the next launch edge of that clock. Every beat,
   the first included, is launched by the new clock and held for one whole
   cycle of it.

A PHY must not launch a beat on the old clock after it has seen the change.
At a switch to 64 GT/s a falling edge of ``pclk32`` is a rising edge of
``pclk64``, so such a beat would last half a cycle of ``pclk64`` and no core
edge would sample it.

During a core reset each branch follows ``rate_sel`` through its own
synchronizer, and from its second edge after ``core_rst_n`` rises it follows
the core's select instead. The two must agree by then, or both branches can
be on for up to two ``pclk64`` edges and cut a runt pulse into the core
clock, so ``core_rst_n`` and ``rate_sel`` must keep the limits of the Resets
table.
``rate_ack`` shows the rate of the running clock. ``scan_mode`` may change only
while ``scan_clk`` is low, because the scan branch's gate holds its state
while the clock is high.

The core cycle counter that gives fetch and release times runs on across a
switch. A command inserted before it keeps its fetch time, and every time
setting counts core cycles at the rate that is running.

Resets
------

Each reset is asserted asynchronously, released through a synchronizer in its
own domain, and acts alone.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - It must stay low for at least 20 ns, and ``rate_sel`` must not change
       in the last 20 ns before it rises.
       ``hrx`` and ``drx`` beats are dropped, ``htx`` and ``dtx`` are idle
       from the first core clock edge after assertion, so each can stay
       valid for at most one cycle, and ``rate_ack`` shows the running rate.
       Every core flop, valid bit, entry, queue and counter is cleared and
       the registers return to their reset values.
       After release each direction starts at the next beat with ``sof``
       set, both directions are out of step, and memory contents are
       ignored until written. A ring request in flight gets an error
       response.
   * - ``trace_rst_n``
     - ``trc_out_valid`` falls at the first ``trace_clk`` edge after
       assertion, so it can stay high for at most one cycle. The beats in
       both stages at that edge are dropped and never leave, and
       ``trc_in`` is ignored until the release has passed the
       synchronizer. The first beat after that is passed normally.
       ``trc_out_data`` is not defined while ``trc_out_valid`` is low
   * - ``ring_rst_n``
     - the ring node is idle and ``ring_out_valid`` is low from the first
       ``ring_clk`` edge after assertion, so it can stay high for at most one
       cycle. A request in flight is dropped with no response, and the
       core side ends its handshake by itself
   * - any
     - a port whose logic is in reset accepts no transfer

The ring side's request and the core side's acknowledge and response cross by
a four-phase handshake with held data. The core side's acknowledge and
response registers are outside the core reset. A core reset sets a flag that
stays until the ring side has seen it, and a request pending across it is
answered with an error, so a short core reset cannot return reset data as a
success.

The ring side's request and its echo of that flag are low from the moment the
ring reset is asserted, before a ring clock edge has cleared their flops. In
a four-state simulation the ring reset must therefore be asserted before the
core reset ends, and every handshake flag is then known once both resets
have acted.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. A frame is eight bytes on
eight consecutive cycles with ``ring_in_valid`` high.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - 0
   * - 1
     - 0x01 read, 0x02 write
     - 0x81 read done, 0x82 write done, 0xC1 or 0xC2 error
   * - 2, 3
     - register address, low byte first
     - address of the request
   * - 4 to 7
     - write data, low byte first (zero for reads)
     - read data (zero for writes and errors)

A request with a nonzero hop count is forwarded with the count one lower; a
response (byte 1 bit 7 set) is forwarded unchanged. Forwarding adds two
``ring_clk`` cycles, because a frame for this node and a response both start
with a zero byte and only byte 1 tells them apart. A request with hop count 0 is for this node: it is not
forwarded, and this node sends the response once the core has answered. The
first byte of the response leaves 8 ``ring_clk`` cycles after the last byte
of the request arrived (three to raise the request, one for the core's
answer, four to see the acknowledge and start sending), or 9 for a
queue-state read at 32 GT/s. A synchronizer that resolves a cycle late, or a
rate switch that stops the core clock meanwhile, makes it at most 11. A
queue-state read during the clear of the queue state after a core reset
waits for the clear and takes at most 18. The ring carries one transaction
at a time, so a response never meets another frame. The node sends its
response only while ``ring_in_valid`` is low, and drops a frame for this
node that arrives while a transaction is outstanding. A frame for this node that is shorter than eight bytes is dropped without a
response.

An error response (0xC0 with the command in the low bits) is given for an
unmapped or unaligned address, for an unknown command, for a core in reset,
and for every request until the ring side has seen the core reset notice.
A request whose last byte arrives in the first six ``ring_clk`` cycles after
``core_rst_n`` rises can get this error, and every later one is answered
normally. A request that the core answered before a core reset keeps its
success.

Registers
~~~~~~~~~

The registers are listed in the interface description. A write to a
read-only register is ignored and answered as done.

RTL freeze
----------

The RTL was frozen at commit 0427b7a. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit message. Commit 4bc2d41 took in the fixes of the review findings E1,
E2 and E3 of the early key framing, and the layout was rebuilt from it.
Commit f052dd1 took in the fix of finding E4, which moves the early parse
two cycles ahead. No synthesis or layout has been run on it yet.
