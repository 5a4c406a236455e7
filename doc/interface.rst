Tisza-FTJ interface
===================

The block has four 512-bit beat interfaces on the core clock, a 512-bit trace
bus on its own clock, a byte-wide register ring and scan. Formats, latencies
and the rules behind each register are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``pclk64``
     - in
     - 1
     -
     - 1.0 GHz PHY clock for 64 GT/s
   * - ``pclk32``
     - in
     - 1
     -
     - 500 MHz PHY clock for 32 GT/s, from the same PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rate_sel``
     - in
     - 1
     - async
     - 1 requests 32 GT/s
   * - ``rate_ack``
     - out
     - 1
     - core
     - rate that the core runs at
   * - ``hrx_data``, ``hrx_valid``, ``hrx_sof``
     - in
     - 512, 1, 1
     - core
     - downstream beats from the host PHY
   * - ``htx_data``, ``htx_valid``, ``htx_sof``
     - out
     - 512, 1, 1
     - core
     - upstream beats to the host PHY
   * - ``drx_data``, ``drx_valid``, ``drx_sof``
     - in
     - 512, 1, 1
     - core
     - upstream beats from the device PHY
   * - ``dtx_data``, ``dtx_valid``, ``dtx_sof``
     - out
     - 512, 1, 1
     - core
     - downstream beats to the device PHY
   * - ``trace_clk``
     - in
     - 1
     -
     - 1.0 GHz trace clock, asynchronous to the core
   * - ``trace_rst_n``
     - in
     - 1
     - async
     - trace reset, active low
   * - ``trc_in_data``, ``trc_in_valid``
     - in
     - 512, 1
     - trace
     - trace bus from the capture block
   * - ``trc_out_data``, ``trc_out_valid``
     - out
     - 512, 1
     - trace
     - trace bus to trace memory
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz ring clock, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at the three tree roots
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan
     - chains 0 to 13 on the core tree, 14 on the trace tree, 15 on the ring
       tree

``scan_out`` is tied low in the RTL and driven by the chains once they are
stitched.

Registers
---------

Registers are 32 bits at byte addresses. Reset values are zero unless given.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46544A31
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``JAM_ENABLE``; bit 1 ``CLEAR_COUNTERS``, reads 0, clears every
       counter when written 1 (not the cycle counter that times holds)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 core rate (1 = 32 GT/s); bit 1 upstream in step; bit 2
       downstream in step; bits 15:8 overdue entries; bits 23:16 live entries
   * - 0x00C
     - ``HOLD_DEPTH``
     - RO
     - number of hold entries
   * - 0x010, 0x014
     - ``SQ_BASE``
     - RW
     - SQ window, address bits 31:22 then 63:32 (bits 21:0 read 0)
   * - 0x018, 0x01C
     - ``CQ_BASE``
     - RW
     - CQ window, as ``SQ_BASE``
   * - 0x020, 0x024
     - ``DB_BASE``
     - RW
     - doorbell window, address bits 31:12 then 63:32 (bits 11:0 read 0)
   * - 0x028
     - ``DELAY_CYCLES``
     - RW
     - delay policy, cycles after the fetch time, bits 31:0, with
       bit 31 clear
   * - 0x02C
     - ``REORDER_CYCLES``
     - RW
     - reorder policy hold time, bits 15:0
   * - 0x030
     - ``STATUS_VALUE``
     - RW
     - corrupt policy status, bits 14:0
   * - 0x034
     - ``AGE_TICK``
     - RW
     - cycles between command table age steps, bits 31:0; 0 turns ageing
       off
   * - 0x038
     - ``OVERDUE_CYCLES``
     - RW
     - cycles a ready entry may wait before it counts as overdue, bits
       31:0, with bit 31 clear
   * - 0x100 + 4q
     - ``POLICY[q]``
     - RW
     - bits 1:0, policy of queue q (0 to 63)
   * - 0x400 + 8q
     - ``QSTATE_LO[q]``
     - RO
     - queue-state word bits 31:0 (SQ tail, CQ head)
   * - 0x404 + 8q
     - ``QSTATE_HI[q]``
     - RO
     - queue-state word bits 63:32 (last jammed command and policy)
   * - 0x800 to 0x874
     - counters
     - RO
     - below

.. list-table:: Counters (32 bits, wrapping)
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x800
     - ``UP_FLITS``
     - complete upstream flits
   * - 0x804
     - ``DN_FLITS``
     - complete downstream flits
   * - 0x808
     - ``UP_CORRECTED``
     - upstream flits with the corrected verdict
   * - 0x80C
     - ``UP_BAD``
     - upstream flits with the bad verdict
   * - 0x810
     - ``DN_CORRECTED``
     - downstream flits with the corrected verdict
   * - 0x814
     - ``DN_BAD``
     - downstream flits with the bad verdict
   * - 0x818
     - ``CQ_WRITES``
     - CQ writes that start in a parsed upstream flit
   * - 0x81C
     - ``MATCHED``
     - lookups that hit
   * - 0x820
     - ``UNMATCHED``
     - lookups that missed
   * - 0x824
     - ``OVER_FOUR``
     - CQ writes beyond the fourth of a changeable flit
   * - 0x828
     - ``NOT_CHANGEABLE``
     - CQ writes in parsed flits that are not changeable
   * - 0x82C
     - ``HELD``
     - completions held
   * - 0x830
     - ``CORRUPTED``
     - completions whose status was replaced
   * - 0x834
     - ``REINSERTED``
     - held completions inserted for the first time
   * - 0x838
     - ``HOLD_FULL``
     - holds and corruptions refused for want of an entry
   * - 0x83C
     - ``STRADDLED``
     - CQ writes passed because they cross a flit boundary
   * - 0x840
     - ``REPLAYS_REPEATED``
     - clean replayed copies whose recorded changes were made again
   * - 0x844
     - ``POISONED``
     - replayed copies sent with an inverted CRC
   * - 0x848
     - ``TABLE_INSERTS``
     - commands written into the table
   * - 0x84C
     - ``TABLE_EVICTIONS``
     - inserts into a full set
   * - 0x850
     - ``TABLE_AGED``
     - entries cleared by age
   * - 0x854
     - ``TABLE_MULTI_HIT``
     - lookups that hit more than one way
   * - 0x858
     - ``FETCHES``
     - SQ fetches recorded
   * - 0x85C
     - ``FETCH_TAG_BUSY``
     - SQ fetches not recorded because their entry was occupied
   * - 0x860
     - ``INSERT_DROPS``
     - command inserts lost to a full write queue
   * - 0x864
     - ``FETCH_DROPS``
     - SQ fetches lost to a full write queue
   * - 0x868
     - ``QSTATE_DROPS``
     - queue-state writes lost to a full write queue
   * - 0x86C
     - ``UP_OUT_OF_SEQ``
     - good upstream payload flits passed unparsed as out of sequence
   * - 0x870
     - ``DN_OUT_OF_SEQ``
     - good downstream payload flits passed unparsed as out of sequence
   * - 0x874
     - ``DOORBELLS``
     - doorbell writes seen

Any other address gets an error response.

Every bit of ``DELAY_CYCLES``, ``AGE_TICK`` and ``OVERDUE_CYCLES`` is stored,
read back and used, and each counts core cycles at the running rate. Delay
and overdue times are compared modulo 2^32 within a window of 2^31 cycles,
so bit 31 of ``DELAY_CYCLES`` and of ``OVERDUE_CYCLES`` must be written 0.
With it set, whether a completion is held and whether an entry counts as
overdue is not defined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - lookup and insert of one set at one edge
     - the lookup ignores the way being written; the insert is kept
   * - two lookups of one key in consecutive cycles
     - the first hits and clears; the second misses
   * - two inserts of one key
     - both are kept; a later lookup hits both, clears both, uses the
       youngest fetch time and counts a multiple hit
   * - age step and lookup hit on one way
     - the hit is taken and the way cleared; it is not counted as aged
   * - age step and insert into one way
     - the insert wins with age 0 and counts as an eviction, not as aged
   * - insert into a full set and a lookup hit on the oldest way, in one
       cycle
     - the insert takes the way that the hit clears and is not counted as
       an eviction
   * - fetch record and clear of one fetch-tag entry in one cycle
     - the clear applies to the old fetch and the record is refused as busy
   * - doorbell and jam writes to one queue-state word
     - applied in queue order; from one cycle, the doorbell first. Fields
       are separate, so neither overwrites the other
   * - register read of a queue-state word with writes queued
     - the order is free: the read may return the word before or after them
   * - counter increment and ``CLEAR_COUNTERS`` in one cycle
     - the counter is cleared and that increment is lost
   * - register write and a decision or TLP that uses the register
     - the write acts in one core cycle between the last byte of its request
       and the first byte of its response. A decision or TLP in that cycle
       sees the old or the new value, and a hold takes its release time from
       the same value of ``POLICY[q]``, ``DELAY_CYCLES`` or
       ``REORDER_CYCLES`` as its decision
   * - ring request and core reset
     - an error response
   * - ``rate_sel`` change during a flit
     - the flit completes, then the switch waits as the specification says
   * - held entry ready and free slots in several flits
     - the first changeable flit with free slots takes it
   * - held entries with one release time
     - they become ready one a cycle, lowest entry first, and a flit takes
       them in that order. A hold takes the lowest free entry, so of two
       completions held while no entry was freed the earlier goes first
   * - SQ fetch reads in one beat
     - a beat carries parts of at most five and completes at most four
       headers; each read is recorded in the beat that completes its
       header, and none is lost to a limit per beat
   * - CQ write of a changeable flit crossing into a next flit that is not
       changeable, or that does not directly follow
     - no lookup is made: the completion passes, its command entry is
       kept and it counts as ``STRADDLED``
   * - crossing lookup and the lookups of beat 0 of the flit that holds its
       key
     - read in DW order, the crossing one first; each must be read by cycle
       8 of that flit, and one that cannot passes without a lookup and counts
       as ``OVER_FOUR``
   * - early and main boundary states that differ only in the count of CQ
       writes ahead of a crossing CQ write
     - the next flit is started from another state: its early lookups are
       refused and it takes no held completion. The main parse's count
       decides, so the crossing write is looked up only when fewer than four
       CQ writes start ahead of it, and otherwise passes and counts once as
       ``OVER_FOUR``
   * - aligned flit whose received and corrected DLP differ
     - the main parse restarts by the corrected DLP and the early parse by
       the received one. The flit is corrected, so it is not changeable and
       its early lookups are dropped. The gapless flit after it is started
       from another state when the two restarts left different boundary
       states
   * - rate switch and queued writes
     - the switch waits until every write queue is empty, so each queued
       fetch record, command insert and queue-state write is made at the
       old rate and keeps its fetch time
   * - ``trace_rst_n`` asserted with beats in the trace stages
     - ``trc_out_valid`` is low from the first ``trace_clk`` edge after
       assertion; the beats in both stages are dropped
