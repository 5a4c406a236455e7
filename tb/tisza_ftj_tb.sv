`timescale 1ns/1ps

module tisza_ftj_tb;
  import ftj_model_pkg::*;

  // WINDOWS AND BASES
  localparam logic [63:0] SQ_BASE = 64'h0000_0012_3440_0000;
  localparam logic [63:0] CQ_BASE = 64'h0000_0012_3480_0000;
  localparam logic [63:0] DB_BASE = 64'h0000_0012_34C0_1000;
  localparam logic [63:0] DATA_BASE = 64'h0000_0040_0000_0000;
  localparam int UP_LATENCY = 14;         // cycle presented on drx to cycle shown on htx
  localparam int DN_LATENCY = 3;          // west, middle and east registers
  localparam int RESET_WINDOW = 4;        // release synchronizer, in cycles of the domain
  localparam int INSERT_BOUND = 32;       // SQ entry to command table
  localparam int FETCH_BOUND = 64;        // SQ fetch to fetch-tag table
  localparam int ACK_SETTLE = 48;         // downstream ACK to freed entries, bench allowance

  // RECORDS
  class flit_rec;
    flit_t data;                          // as built, without injected errors
    flit_t sent;                          // as driven
    int fsn;
    bit payload;
    int owner[TLP_DW];                    // CQ write serial, or -1
    int part[TLP_DW];
    bit nop[TLP_DW];                      // DW starts a NOP
    int commands[$];                      // SQ entries whose first DW is here
    int doorbells[$];
    int fetches[$];                       // SQ fetch tags starting here
    bit replay;
    flit_rec original;                    // host flit that a replay repeats
    int error_kind;                       // 0 none, 1 correctable, 2 uncorrectable, 7 error_byte
    int error_byte = -1;
    logic [7:0] error_value;              // XORed into error_byte for kind 7
    int second_byte = -1;                 // kind 7 only, in another interleave
    logic [7:0] second_value;
    int drive_cycle;
    bit complete;
    bit follows_gapless;                  // beat 0 came right after the previous flit

    function new();
      for (int i = 0; i < TLP_DW; i++) begin
        owner[i] = -1;
        part[i] = 0;
        nop[i] = 1;
      end
      complete = 1;
    endfunction
  endclass

  class cq_rec;
    int serial;
    int command;
    int queue;
    int cid;
    dw_t dws[8];
    int start_cycle;
    int policy;
    bit held;
    bit corrupted;
    bit must_corrupt;
    int removed_cycle;
    int release_low;
    int release_high;
    bit release_known;
    int inserted;
    int delivered;
    bit lost;
    int inserted_fsn = -1;
    int inserted_slot = -1;
    int host_status = -1;                 // status of the copy that the host took
  endclass

  class command_rec;
    int number;
    int queue;
    int cid;
    int hrx_cycle;
    int fetch_tag;
  endclass

  class fetch_rec;
    int tag;
    int queue;
    int index;
    int length;
    int commands[$];
    int drx_cycle;
  endclass

  class beat_exp;
    int due;
    beat_t data;
    bit sof;
    flit_rec rec;
    int index;
    bit optional;
  endclass

  class up_item;
    flit_rec rec;
    int gap;
    int beats;
  endclass

  // TLP boundary at the end of a flit's TLP area, as a parse commits it
  class boundary;
    int carry;                            // DW still to come of the TLP in progress
    bit open;                             // an MRd or possible CQ write crosses the flit end
    int offset;                           // its start DW
    int count;                            // its DW in this flit
    int cq_before;                        // CQ writes ahead of it in its flit, at most four
    dw_t header[7];
  endclass

  // CLOCKS
  real period_ns;
  logic pclk64 = 0;
  logic pclk32 = 0;
  logic trace_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) pclk64 = ~pclk64;
  end

  // pclk32 comes from the same source and rises on every other pclk64 rising edge.
  always @(posedge pclk64)
    pclk32 <= ~pclk32;

  initial begin
    #0.31;
    forever #0.5 trace_clk = ~trace_clk;
  end

  initial begin
    #2.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic core_rst_n = 0;
  logic trace_rst_n = 0;
  logic ring_rst_n = 0;
  logic rate_sel = 0;
  logic rate_ack;
  logic [511:0] hrx_data = '0;
  logic hrx_valid = 0;
  logic hrx_sof = 0;
  logic [511:0] htx_data;
  logic htx_valid;
  logic htx_sof;
  logic [511:0] drx_data = '0;
  logic drx_valid = 0;
  logic drx_sof = 0;
  logic [511:0] dtx_data;
  logic dtx_valid;
  logic dtx_sof;
  logic [511:0] trc_in_data = '0;
  logic trc_in_valid = 0;
  logic [511:0] trc_out_data;
  logic trc_out_valid;
  logic [7:0] ring_in_data = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  tisza_ftj dut (
    .pclk64(pclk64), .pclk32(pclk32), .core_rst_n(core_rst_n), .rate_sel(rate_sel),
    .rate_ack(rate_ack),
    .hrx_data(hrx_data), .hrx_valid(hrx_valid), .hrx_sof(hrx_sof),
    .htx_data(htx_data), .htx_valid(htx_valid), .htx_sof(htx_sof),
    .drx_data(drx_data), .drx_valid(drx_valid), .drx_sof(drx_sof),
    .dtx_data(dtx_data), .dtx_valid(dtx_valid), .dtx_sof(dtx_sof),
    .trace_clk(trace_clk), .trace_rst_n(trace_rst_n),
    .trc_in_data(trc_in_data), .trc_in_valid(trc_in_valid),
    .trc_out_data(trc_out_data), .trc_out_valid(trc_out_valid),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Loop bounds pass through a function so that the compiled bench keeps its loops rolled.
  int loop_scale = 1;
  int dw_count = TLP_DW;
  int slot_count = SLOT_COUNT;

  function automatic int loop_bound(int count);
    return count * loop_scale;
  endfunction

  // FAILURES
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (first_error == "")
      first_error = message;
  endfunction

  // BENCH STATE
  int cycle = 0;
  bit phy_rate = 0;
  event tick;
  string test_name;
  int seed = 1;
  bit debug_beats = 0;

  bit jam_enable = 0;
  int policy[64];
  int delay_cycles = 0;
  int reorder_cycles = 0;
  int delay_before = -1;                  // value that a DELAY_CYCLES write in flight replaces
  int reorder_before = -1;                // value that a REORDER_CYCLES write in flight replaces
  int status_value = 0;
  int overdue_cycles = 0;
  int hold_depth = 32;

  // Expected counters; a counter is compared only while it stays known.
  longint expected[COUNTER_COUNT];
  bit known[COUNTER_COUNT];

  function automatic void count(counter_t counter, int amount = 1);
    expected[counter] += amount;
  endfunction

  function automatic void forget(counter_t counter);
    known[counter] = 0;
  endfunction

  // Core reset tracking
  bit core_in_reset = 1;
  int core_release_cycle = -1000;
  bit outputs_judged = 0;

  // NVMe bookkeeping
  cq_rec cq_writes[int];
  command_rec commands[int];
  fetch_rec fetches_by_tag[int];
  int next_serial = 1;
  int next_command = 0;
  int next_tag = 0;
  fetch_rec fetch_table[128];

  // PHY state
  int up_next_fsn = 0;
  int dn_next_fsn = 0;
  flit_rec up_sent[1024];
  flit_rec dn_sent[1024];
  up_item up_queue[$];
  up_item dn_queue[$];
  up_item up_current;
  up_item dn_current;
  int up_beat;
  int dn_beat;
  int up_gap_left;
  int dn_gap_left;
  int up_last_beat3 = -10;
  int dn_last_beat3 = -10;
  bit up_hold = 0;
  bit dn_hold = 0;
  int rate_change_cycle = -1000;
  int rate_follow_cycle = -1000;         // cycle in which the PHYs saw rate_ack follow rate_sel
  int rate_start_limit = 8;
  bit rate_pending = 0;

  // Streams under construction
  dw_t up_stream[$];
  int up_stream_owner[$];
  int up_stream_part[$];
  bit up_stream_nop[$];
  int up_stream_tag[$];
  bit up_stream_start[$];
  dw_t dn_stream[$];
  int dn_stream_command[$];
  int dn_stream_doorbell[$];
  bit dn_stream_start[$];

  // Host side of the upstream link
  int host_expected = -1;
  int host_last_accepted = -1;
  bit host_nak_pending = 0;
  bit host_nak_sent = 0;
  bit host_ack_enable = 1;
  bit host_ack_dirty = 0;
  int host_tlp_left = 0;
  int host_ack_ceiling = -1;              // host acknowledges no further than this FSN
  dw_t host_tlp[$];
  int cover_cycle[int];                   // FSN to the cycle its first ACK left
  flit_t host_buffer[int];
  int core_assert_cycle = 0;
  int entry_cycle[int];
  bit go_back_n = 1;
  bit host_keeps = 0;                     // keeps good flits after a lost one, also under go-back-N
  int device_nak_seen = -1;
  int replay_error[int];
  int host_link_errors[int];              // FSN to copies that reach the host damaged

  // Upstream mirror of the block's sequence state
  bit up_in_step = 0;
  int up_expected = 0;
  bit up_ambiguous = 0;
  flit_t up_record[int];
  int pending_cross_serial = -1;
  bit pending_cross_direct = 0;           // no flit checked since the crossing one
  int passed_cross_serial = -1;           // crossing CQ write counted without a lookup

  // Kept span, from the oldest to the newest FSN of the good payload flits passed out of
  // sequence. A host may have kept such a flit, so no copy of an FSN in the span is changeable,
  // and a newer aligned flit puts the direction in step only when the expected FSN lies in the
  // span, since otherwise its replay will come. The span is emptied once a parsed flit is not older
  // than its newest FSN.
  bit kept_valid = 0;
  int kept_oldest;
  int kept_newest;
  int live_entries = 0;
  int entry_fsn[int];                     // serial to reinsertion or corrupt FSN
  int entry_kind[int];                    // 1 held, 2 corrupt, 3 inserted
  bit dn_in_step = 0;
  int dn_expected = 0;
  bit dn_gap_valid = 0;                   // host flits stepped over by an aligned flit
  int dn_gap_next = 0;                    // first of them not yet parsed
  int dn_gap_end = 0;                     // the aligned flit

  // Early and main parse mirror. The early parse frames the received bytes and starts a gapless
  // flit after a parsed one from its own state. The main parse frames the corrected bytes.
  boundary main_boundary = new();
  boundary early_boundary = new();
  bit early_boundary_next = 0;            // the last flit was parsed
  int last_lookup_timing = 0;             // of the last flit: 0 early parse, 1 main parse
  int lookup_free = 0;                    // first cycle in which the table can read a lookup
  int lookup_unknown_until = -1;          // lookups offered before this cycle have no known slot
  int flit_base;                          // cycle 0 of the flit being checked
  bit flit_main_lookups;
  bit flit_late_beat0;

  // Measurements
  int up_latency_seen = -1;
  int dn_latency_seen = -1;
  int window_start = -1;
  int window_end = -1;
  int window_up_beats = 0;
  int window_dn_beats = 0;
  beat_exp up_expect[$];
  beat_exp dn_expect[$];
  flit_t up_out_flit;
  int up_out_beats = 0;
  flit_rec up_out_rec;
  bit up_out_partial = 0;
  flit_t dn_out_flit;
  int dn_out_beats = 0;

  // TLP STREAMS
  function automatic void up_add(dw_queue_t tlp, int serial = -1, int tag = -1);
    foreach (tlp[i]) begin
      up_stream.push_back(tlp[i]);
      up_stream_owner.push_back(serial);
      up_stream_part.push_back(i);
      up_stream_nop.push_back(tlp[i][7:0] == TYPE_NOP && i == 0 && tlp.size() == 1);
      up_stream_tag.push_back(i == 0 ? tag : -1);
      up_stream_start.push_back(i == 0);
    end
  endfunction

  function automatic int up_position();
    return up_stream.size() % TLP_DW;
  endfunction

  function automatic void up_pad_to(int offset);
    dw_queue_t nop;
    nop.push_back(32'h0);
    while (up_position() != offset)
      up_add(nop);
  endfunction

  function automatic void dn_add(dw_queue_t tlp, int command_first = -1, int doorbell = -1,
                                 int entry_offset = 0);
    foreach (tlp[i]) begin
      int command = -1;
      if (command_first >= 0 && i >= 4 && (i - 4 + entry_offset) % 16 == 0)
        command = command_first + (i - 4 + entry_offset) / 16;
      dn_stream.push_back(tlp[i]);
      dn_stream_command.push_back(command);
      dn_stream_doorbell.push_back(i == 4 ? doorbell : -1);   // counted with its value DW
      dn_stream_start.push_back(i == 0);
    end
  endfunction

  function automatic int dn_position();
    return dn_stream.size() % TLP_DW;
  endfunction

  // FLIT BUILDING
  function automatic flit_rec new_rec();
    flit_rec rec = new();
    return rec;
  endfunction

  // The TLP area of a device flit is taken from the stream, padded with NOPs at a boundary.
  function automatic flit_rec up_take_flit(int error_kind = 0, bit force_unaligned = 0);
    flit_rec rec = new_rec();
    bit aligned = 1;
    for (int i = 0; i < dw_count; i++) begin
      if (up_stream.size() == 0) begin
        put_dw(rec.data, i, 32'h0);
        continue;
      end
      if (i == 0)
        aligned = up_stream_start[0];
      put_dw(rec.data, i, up_stream.pop_front());
      rec.owner[i] = up_stream_owner.pop_front();
      rec.part[i] = up_stream_part.pop_front();
      rec.nop[i] = up_stream_nop.pop_front();
      if (up_stream_tag[0] >= 0)
        rec.fetches.push_back(up_stream_tag[0]);
      void'(up_stream_tag.pop_front());
      void'(up_stream_start.pop_front());
    end
    if (force_unaligned)
      aligned = 0;
    rec.fsn = up_next_fsn;
    rec.payload = 1;
    up_next_fsn = (up_next_fsn + 1) % 1024;
    put_dlp(rec.data, 1, aligned, 0, 0, 10'(rec.fsn), 10'h0);
    seal(rec.data);
    up_sent[rec.fsn] = rec;
    rec.error_kind = error_kind;
    return rec;
  endfunction

  function automatic flit_rec idle_flit(bit ack_valid, int ackn);
    flit_rec rec = new_rec();
    rec.data = '0;
    rec.payload = 0;
    rec.fsn = 0;
    put_dlp(rec.data, 0, 0, ack_valid, 0, 10'h0, 10'(ackn));
    seal(rec.data);
    return rec;
  endfunction

  function automatic flit_t with_error(flit_t data, int kind, int salt);
    int first = 3 * ((salt * 7 + 5) % 80) + (salt % 3);
    if (kind == 1) begin
      put_byte(data, first, get_byte(data, first) ^ 8'h5A);
    end else if (kind == 2) begin
      put_byte(data, first, get_byte(data, first) ^ 8'h21);
      put_byte(data, first + 3, get_byte(data, first + 3) ^ 8'h84);
    end else if (kind == 3) begin
      put_byte(data, 253, get_byte(data, 253) ^ 8'h10);
    end else if (kind == 5) begin
      put_byte(data, 250, get_byte(data, 250) ^ 8'h21);
      put_byte(data, 253, get_byte(data, 253) ^ 8'h84);
    end else if (kind == 4) begin
      // One byte in each interleave, with an error value whose log is high, so that every
      // locator wraps modulo 255.
      int base = 3 * (20 + salt % 40);
      for (int k = 0; k < 3; k++)
        put_byte(data, base + k, get_byte(data, base + k) ^ gf_alpha_pow(250 - k));
    end
    return data;
  endfunction

  // Host flits are sealed when beat 0 leaves, so that they carry the current acknowledgement.
  function automatic flit_rec dn_take_flit(int error_kind = 0, bit force_unaligned = 0);
    flit_rec rec = new_rec();
    bit aligned = 1;
    for (int i = 0; i < dw_count; i++) begin
      if (dn_stream.size() == 0) begin
        put_dw(rec.data, i, 32'h0);
        continue;
      end
      if (i == 0)
        aligned = dn_stream_start[0];
      put_dw(rec.data, i, dn_stream.pop_front());
      if (dn_stream_command[0] >= 0)
        rec.commands.push_back(dn_stream_command[0]);
      if (dn_stream_doorbell[0] >= 0)
        rec.doorbells.push_back(dn_stream_doorbell[0]);
      void'(dn_stream_command.pop_front());
      void'(dn_stream_doorbell.pop_front());
      void'(dn_stream_start.pop_front());
    end
    if (force_unaligned)
      aligned = 0;
    rec.fsn = dn_next_fsn;
    rec.payload = 1;
    dn_next_fsn = (dn_next_fsn + 1) % 1024;
    put_dlp(rec.data, 1, aligned, 0, 0, 10'(rec.fsn), 10'h0);
    rec.error_kind = error_kind;
    dn_sent[rec.fsn] = rec;
    return rec;
  endfunction

  function automatic up_item item(flit_rec rec, int gap = 0);
    up_item entry = new();
    entry.rec = rec;
    entry.gap = gap;
    entry.beats = 4;
    return entry;
  endfunction

  function automatic void up_send(int count = 1, int gap = 0, int error_kind = 0,
                                  bit force_unaligned = 0);
    for (int i = 0; i < count; i++)
      up_queue.push_back(item(up_take_flit(error_kind, force_unaligned), i == 0 ? gap : 0));
  endfunction

  function automatic void dn_send(int count = 1, int gap = 0, int error_kind = 0);
    for (int i = 0; i < count; i++)
      dn_queue.push_back(item(dn_take_flit(error_kind), i == 0 ? gap : 0));
  endfunction

  function automatic void up_send_idle(int count = 1);
    for (int i = 0; i < count; i++)
      up_queue.push_back(item(idle_flit(0, 0)));
  endfunction

  // NVME TRAFFIC
  function automatic int make_cid(int number, int queue);
    int low = (number % 128) ^ ((number / 128) % 128) ^ ((queue << 2) & 8'h7C) ^ (queue >> 5);
    return (((number / 128) % 128) << 7) | (low & 8'h7F);
  endfunction

  function automatic int new_command(int queue);
    command_rec command = new();
    command.number = next_command++;
    command.queue = queue;
    command.cid = make_cid(command.number, queue);
    command.hrx_cycle = -1;
    command.fetch_tag = -1;
    commands[command.number] = command;
    return command.number;
  endfunction

  // An SQ fetch of count entries; the commands are made now and named by number.
  function automatic int up_fetch(int queue, int count, int tag = -1);
    fetch_rec fetch = new();
    int index = $urandom_range(0, 1023 - count);
    if (tag < 0) begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 16384;
    end
    fetch.tag = tag;
    fetch.queue = queue;
    fetch.index = index;
    fetch.length = 16 * count;
    for (int i = 0; i < count; i++) begin
      int number = new_command(queue);
      commands[number].fetch_tag = tag;
      fetch.commands.push_back(number);
    end
    fetch.drx_cycle = -1;
    fetches_by_tag[tag] = fetch;
    up_add(tlp_read({SQ_BASE[63:22], 6'(queue), 10'(index), 6'b0}, fetch.length, 14'(tag),
                    16'h0100), -1, tag);
    return tag;
  endfunction

  function automatic dw_queue_t sq_entries(fetch_rec fetch, int first, int count);
    dw_queue_t data;
    for (int i = 0; i < count; i++) begin
      command_rec command = commands[fetch.commands[first + i]];
      for (int d = 0; d < loop_bound(16); d++)
        data.push_back(d == 0 ? {16'(command.cid), 16'h0001} : 32'(command.number * 16 + d));
    end
    return data;
  endfunction

  // Completion of a fetch, split at 64-byte boundaries into parts of at most split entries.
  function automatic void dn_fetch_completion(int tag, int split = 16);
    fetch_rec fetch = fetches_by_tag[tag];
    int count = fetch.commands.size();
    int done = 0;
    while (done < count) begin
      int part = count - done < split ? count - done : split;
      dn_add(tlp_completion(14'(tag), 4 * fetch.length - 64 * done, 16'h0100,
                            sq_entries(fetch, done, part)), fetch.commands[done]);
      done += part;
    end
  endfunction

  function automatic int up_cq_write(int command_number, int status = 0);
    cq_rec cq = new();
    command_rec command = commands[command_number];
    dw_queue_t tlp;
    cq.serial = next_serial++;
    cq.command = command_number;
    cq.queue = command.queue;
    cq.cid = command.cid;
    tlp = tlp_cq_write(CQ_BASE, command.queue, command.cid, cq.serial, 15'(status));
    foreach (cq.dws[i])
      cq.dws[i] = tlp[i];
    cq.start_cycle = -1;
    cq_writes[cq.serial] = cq;
    up_add(tlp, cq.serial);
    return cq.serial;
  endfunction

  // A CQ write whose command was never fetched
  function automatic int up_cq_write_unknown(int queue, int cid);
    int number = new_command(queue);
    commands[number].cid = cid;
    return up_cq_write(number);
  endfunction

  function automatic void up_background(int kind);
    dw_queue_t data;
    if (kind == 0) begin
      up_add(tlp_read(DATA_BASE + 64'(4096 * $urandom_range(0, 255)), 32, 14'h2000 | 14'(next_tag % 128),
                      16'h0100));
    end else begin
      for (int i = 0; i < loop_bound(4); i++)
        data.push_back($urandom);
      up_add(tlp_write(DATA_BASE + 64'(64 * $urandom_range(0, 4095)), 14'h0, 16'h0100, data));
    end
  endfunction

  function automatic void dn_background(int length);
    dw_queue_t data;
    for (int i = 0; i < length; i++)
      data.push_back($urandom);
    dn_add(tlp_write(DATA_BASE + 64'(64 * $urandom_range(0, 4095)), 14'h0, 16'h0000, data));
  endfunction

  function automatic void dn_doorbell(int queue, bit cq_head, int value);
    dn_add(tlp_doorbell(DB_BASE, queue, cq_head, value), -1, (cq_head << 24) | (queue << 16) | value);
  endfunction

  // ERRORS AT CHOSEN BYTES
  function automatic void put_errors(flit_rec rec);
    put_byte(rec.sent, rec.error_byte, get_byte(rec.sent, rec.error_byte) ^ rec.error_value);
    if (rec.second_byte >= 0)
      put_byte(rec.sent, rec.second_byte, get_byte(rec.sent, rec.second_byte) ^ rec.second_value);
  endfunction

  // A 10-bit DLP field starts at low_byte. Its bytes lie in different interleaves, so that one
  // error in each is corrected.
  function automatic void flip_field(flit_rec rec, int low_byte, logic [9:0] mask);
    rec.error_byte = low_byte;
    rec.error_value = mask[7:0];
    rec.second_byte = low_byte + 1;
    rec.second_value = {6'b0, mask[9:8]};
  endfunction

  // UPSTREAM DRIVER
  function automatic beat_t noise();
    beat_t value;
    for (int i = 0; i < loop_bound(16); i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit expect_optional();
    return core_in_reset || cycle - core_release_cycle <= RESET_WINDOW;
  endfunction

  function automatic void drive_up();
    beat_exp expect_beat;
    drx_valid = 0;
    drx_sof = 0;
    drx_data = noise();
    if (up_current == null) begin
      if (up_hold || up_queue.size() == 0)
        return;
      if (rate_pending && cycle - rate_change_cycle > rate_start_limit)
        return;
      up_current = up_queue.pop_front();
      up_beat = 0;
      up_gap_left = up_current.gap;
    end
    if (up_gap_left > 0) begin
      up_gap_left--;
      return;
    end
    if (up_beat == 0) begin
      flit_rec rec = up_current.rec;
      rec.drive_cycle = cycle;
      rec.follows_gapless = up_last_beat3 == cycle - 1;
      rec.complete = up_current.beats == 4;
      rec.sent = rec.error_kind != 0 ? with_error(rec.data, rec.error_kind, rec.fsn + cycle) : rec.data;
      if (rec.error_kind == 7)
        put_errors(rec);
      for (int i = 0; i < dw_count; i++)
        if (rec.owner[i] >= 0 && rec.part[i] == 0 && !rec.replay)
          cq_writes[rec.owner[i]].start_cycle = cycle;
      foreach (rec.fetches[i])
        if (fetches_by_tag.exists(rec.fetches[i]) && fetches_by_tag[rec.fetches[i]].drx_cycle < 0)
          fetches_by_tag[rec.fetches[i]].drx_cycle = cycle;
    end
    drx_valid = 1;
    drx_sof = up_beat == 0;
    drx_data = get_beat(up_current.rec.sent, up_beat);
    if (!core_in_reset) begin
      expect_beat = new();
      expect_beat.due = cycle + UP_LATENCY;
      expect_beat.data = drx_data;
      expect_beat.sof = drx_sof;
      expect_beat.rec = up_current.rec;
      expect_beat.index = up_beat;
      expect_beat.optional = expect_optional();
      up_expect.push_back(expect_beat);
    end
    up_beat++;
    if (up_beat == up_current.beats) begin
      if (up_beat == 4)
        up_last_beat3 = cycle;
      up_current = null;
    end
  endfunction

  // DOWNSTREAM DRIVER
  function automatic void seal_host_flit(flit_rec rec);
    bit nak = 0;
    int ackn = host_last_accepted < 0 ? 0 : host_last_accepted;
    bit ack_valid = host_ack_enable && host_last_accepted >= 0;
    if (host_ack_ceiling >= 0)
      ackn = host_ack_ceiling;
    if (ack_valid && host_nak_pending && !host_nak_sent) begin
      nak = 1;
      host_nak_sent = 1;
    end
    put_dlp(rec.data, rec.payload, is_aligned(rec.data), ack_valid, nak, 10'(rec.fsn), 10'(ackn));
    seal(rec.data);
    if (ack_valid)
      note_ack(ackn, rec.error_kind != 2);
    host_ack_dirty = 0;
  endfunction

  function automatic void drive_dn();
    beat_exp expect_beat;
    hrx_valid = 0;
    hrx_sof = 0;
    hrx_data = noise();
    if (dn_current == null) begin
      if (dn_hold)
        return;
      if (rate_pending && cycle - rate_change_cycle > rate_start_limit)
        return;
      if (dn_queue.size() == 0) begin
        if (!(host_ack_dirty && host_ack_enable && host_last_accepted >= 0 && !core_in_reset))
          return;
        dn_queue.push_back(item(idle_flit(1, host_last_accepted)));
      end
      dn_current = dn_queue.pop_front();
      dn_beat = 0;
      dn_gap_left = dn_current.gap;
    end
    if (dn_gap_left > 0) begin
      dn_gap_left--;
      return;
    end
    if (dn_beat == 0) begin
      flit_rec rec = dn_current.rec;
      if (rec.original != null)
        rec.data = rec.original.data;
      else if (!rec.replay)
        seal_host_flit(rec);
      rec.drive_cycle = cycle;
      rec.follows_gapless = dn_last_beat3 == cycle - 1;
      rec.complete = dn_current.beats == 4;
      rec.sent = rec.error_kind != 0 ? with_error(rec.data, rec.error_kind, rec.fsn + cycle) : rec.data;
      if (rec.error_kind == 7)
        put_errors(rec);
    end
    hrx_valid = 1;
    hrx_sof = dn_beat == 0;
    hrx_data = get_beat(dn_current.rec.sent, dn_beat);
    if (!core_in_reset) begin
      expect_beat = new();
      expect_beat.due = cycle + DN_LATENCY;
      expect_beat.data = hrx_data;
      expect_beat.sof = hrx_sof;
      expect_beat.rec = dn_current.rec;
      expect_beat.index = dn_beat;
      expect_beat.optional = expect_optional();
      dn_expect.push_back(expect_beat);
    end
    dn_beat++;
    if (dn_beat == dn_current.beats) begin
      if (dn_beat == 4) begin
        dn_last_beat3 = cycle;
        if (!core_in_reset)
          snoop_mirror(dn_current.rec);
      end
      dn_current = null;
    end
  endfunction

  // SNOOP MIRROR
  // Follows the sequence rules for host flits and records what the snoop must take from them.
  function automatic void snoop_mirror(flit_rec rec);
    flit_t corrected;
    flit_t decoded;
    int corrections;
    verdict_t verdict;
    bit parsed = 0;
    int fsn;
    bit payload;
    if (!rec.complete)
      return;
    verdict = receive(rec.sent, corrected, corrections);
    decoded = verdict == VERDICT_CORRECTED ? corrected : rec.sent;
    fsn = fsn_of(decoded);
    payload = is_payload(decoded);
    if (cycle - core_release_cycle <= RESET_WINDOW + 4) begin
      forget(DN_FLITS);
      forget(DN_OUT_OF_SEQ);
    end
    count(DN_FLITS);
    if (verdict == VERDICT_CORRECTED)
      count(DN_CORRECTED);
    if (verdict == VERDICT_BAD) begin
      count(DN_BAD);
      return;
    end
    if (!payload)
      return;

    // The flits that an aligned flit steps over while in step begin with one that failed at the
    // device too, so their replays come. The next good copy of each is parsed in turn, and only
    // the latest run is kept.
    if (is_aligned(decoded) && (!dn_in_step || seq_newer(fsn, dn_expected))) begin
      if (dn_in_step) begin
        dn_gap_valid = 1;
        dn_gap_next = dn_expected;
        dn_gap_end = fsn;
      end
      parsed = 1;
      dn_in_step = 1;
      dn_expected = (fsn + 1) % 1024;
    end else if (!dn_in_step || seq_newer(fsn, dn_expected)) begin
      count(DN_OUT_OF_SEQ);
    end else if (fsn == dn_expected) begin
      parsed = 1;
      dn_expected = (fsn + 1) % 1024;
      if (dn_gap_valid && (dn_expected - dn_gap_next + 1024) % 1024 == 512)
        dn_gap_valid = 0;
    end else if (dn_gap_valid && fsn == dn_gap_next) begin
      parsed = 1;
      dn_gap_next = (fsn + 1) % 1024;
      if (dn_gap_next == dn_gap_end)
        dn_gap_valid = 0;
    end
    if (!parsed)
      return;
    foreach (rec.doorbells[i])
      count(DOORBELLS);
    foreach (rec.commands[i]) begin
      command_rec command = commands[rec.commands[i]];
      fetch_rec entry = fetch_table[command.fetch_tag % 128];
      if (entry == null || entry.tag != command.fetch_tag)
        continue;
      if (command.hrx_cycle < 0) begin
        command.hrx_cycle = rec.drive_cycle;
        table_insert(key_of(command.queue, command.cid), rec.drive_cycle);
        ready_pool.push_back(command.number);
      end
      if (command.number == entry.commands[entry.commands.size() - 1])
        fetch_table[command.fetch_tag % 128] = null;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void check_stream(string name, ref beat_exp queue[$], input logic valid,
                                       input logic sof, output beat_exp taken);
    taken = null;
    while (queue.size() > 0 && queue[0].due < cycle) begin
      if (!queue[0].optional)
        fail($sformatf("%s: beat %0d of flit %0d never came out", name, queue[0].index,
                       queue[0].rec.fsn));
      void'(queue.pop_front());
    end
    if (queue.size() > 0 && queue[0].due == cycle) begin
      beat_exp front = queue.pop_front();
      if (valid !== 1'b1) begin
        if (!front.optional)
          fail($sformatf("%s: beat %0d of flit %0d missing at its due cycle", name, front.index,
                         front.rec.fsn));
        return;
      end
      if (sof !== front.sof)
        fail($sformatf("%s: sof %b where %b was sent", name, sof, front.sof));
      taken = front;
      return;
    end
    if (valid !== 1'b0)
      fail($sformatf("%s: valid %b with no beat due", name, valid));
  endfunction

  function automatic bit in_window();
    return window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end);
  endfunction

  function automatic void check_outputs();
    beat_exp taken;
    if (!outputs_judged)
      return;
    if (debug_beats)
      $display("BEATS %0d rate %b ack %b drx %b%b hrx %b%b htx %b%b dtx %b%b exp_up %0d exp_dn %0d", cycle,
               phy_rate, rate_ack, drx_valid, drx_sof, hrx_valid, hrx_sof, htx_valid, htx_sof,
               dtx_valid, dtx_sof, up_expect.size() ? up_expect[0].due : -1,
               dn_expect.size() ? dn_expect[0].due : -1);

    // Idle in core reset
    if (core_in_reset && cycle - core_assert_cycle > RESET_WINDOW) begin
      if (htx_valid !== 1'b0 || dtx_valid !== 1'b0)
        fail("beat valid on htx or dtx in core reset");
      if (rate_ack !== phy_rate)
        fail("rate_ack does not show the running rate in core reset");
    end

    // Downstream, exact
    check_stream("dtx", dn_expect, dtx_valid, dtx_sof, taken);
    if (taken != null) begin
      if (dtx_data !== taken.data)
        fail($sformatf("dtx: beat %0d of host flit %0d differs from hrx", taken.index,
                       taken.rec.fsn));
      dn_latency_seen = DN_LATENCY;
      if (in_window())
        window_dn_beats++;
      dn_out_flit[512*taken.index +: 512] = dtx_data;
      if (taken.index == 0)
        dn_out_beats = 0;
      dn_out_beats++;
      if (taken.index == 3 && dn_out_beats == 4)
        device_receive(dn_out_flit);
    end

    // Upstream, flit by flit
    check_stream("htx", up_expect, htx_valid, htx_sof, taken);
    if (taken != null) begin
      up_latency_seen = UP_LATENCY;
      if (in_window())
        window_up_beats++;
      if (taken.index == 0) begin
        up_out_rec = taken.rec;
        up_out_beats = 0;
        up_out_partial = taken.optional;
      end
      if (taken.rec != up_out_rec) begin
        if (htx_data !== taken.data)
          fail("htx: a beat of a cut flit was changed");
      end else begin
        up_out_flit[512*taken.index +: 512] = htx_data;
        up_out_beats++;
        if (!taken.rec.complete || up_out_partial || taken.optional) begin
          if (htx_data !== taken.data)
            fail($sformatf("htx: beat %0d of an incomplete flit was changed", taken.index));
        end else if (taken.index == 3) begin
          if (up_out_beats == 4)
            check_up_flit(up_out_rec, up_out_flit);
          else
            fail("htx: a complete flit left with beats missing");
        end
      end
    end
  endfunction

  // DEVICE RECEIVER
  function automatic void device_receive(flit_t flit);
    int ackn;
    if (verdict_of(flit) == VERDICT_BAD)
      return;
    if (!flit[8*DLP_BYTE + FLAG_ACK_VALID] || !flit[8*DLP_BYTE + FLAG_NAK])
      return;
    ackn = ackn_of(flit);
    device_replay((ackn + 1) % 1024, go_back_n ? seq_diff(up_next_fsn, ackn + 1) : 1);
  endfunction

  function automatic flit_rec replay_copy(int fsn);
    flit_rec copy = new_rec();
    copy.data = up_sent[fsn].data;
    copy.owner = up_sent[fsn].owner;
    copy.part = up_sent[fsn].part;
    copy.nop = up_sent[fsn].nop;
    copy.fetches = up_sent[fsn].fetches;
    copy.fsn = fsn;
    copy.payload = 1;
    copy.replay = 1;
    if (replay_error.exists(fsn)) begin
      copy.error_kind = replay_error[fsn];
      replay_error.delete(fsn);
    end
    return copy;
  endfunction

  function automatic void device_replay(int from, int count);
    up_item replays[$];
    for (int i = 0; i < count; i++) begin
      int fsn = (from + i) % 1024;
      if (up_sent[fsn] != null)
        replays.push_back(item(replay_copy(fsn)));
    end
    for (int i = replays.size() - 1; i >= 0; i--)
      up_queue.push_front(replays[i]);
  endfunction

  // HOST RECEIVER
  function automatic void host_receive(flit_t flit);
    flit_t corrected;
    int corrections;
    int fsn;
    fsn = fsn_of(flit);
    if (is_payload(flit) && host_link_errors.exists(fsn)) begin
      flit = with_error(flit, 2, 0);
      if (--host_link_errors[fsn] == 0)
        host_link_errors.delete(fsn);
    end
    if (receive(flit, corrected, corrections) == VERDICT_BAD) begin
      if (host_expected >= 0)
        host_want_replay();
      return;
    end
    if (!is_payload(corrected))
      return;
    fsn = fsn_of(corrected);
    if (host_expected < 0) begin
      if (!is_aligned(corrected))
        return;
      host_expected = fsn;
      host_tlp_left = 0;
    end
    if (fsn == host_expected) begin
      host_accept(corrected);
      while ((!go_back_n || host_keeps) && host_buffer.exists(host_expected)) begin
        flit_t next = host_buffer[host_expected];
        host_buffer.delete(host_expected);
        host_accept(next);
      end
      host_nak_pending = 0;
    end else if (seq_newer(fsn, host_expected)) begin
      if (!go_back_n || host_keeps)
        host_buffer[fsn] = corrected;
      host_want_replay();
    end
  endfunction

  function automatic void host_want_replay();
    if (!host_nak_pending) begin
      host_nak_pending = 1;
      host_nak_sent = 0;
      host_ack_dirty = 1;
    end
  endfunction

  function automatic void host_accept(flit_t flit);
    host_last_accepted = fsn_of(flit);
    host_expected = (host_last_accepted + 1) % 1024;
    host_ack_dirty = 1;
    for (int i = 0; i < dw_count; i++) begin
      dw_t value = get_dw(flit, i);
      if (host_tlp_left == 0) begin
        host_tlp = {};
        host_tlp_left = tlp_size(value);
      end
      host_tlp.push_back(value);
      host_tlp_left--;
      if (host_tlp_left == 0)
        host_tlp_done();
    end
  endfunction

  function automatic void host_tlp_done();
    int serial;
    cq_rec cq;
    if (host_tlp.size() != 8 || host_tlp[0][7:0] != TYPE_MWR || host_tlp[0][17:8] != 4)
      return;
    if ({host_tlp[3], host_tlp[2]} >> 22 != CQ_BASE >> 22)
      return;
    serial = host_tlp[4][15:0];
    if (host_tlp[4][31:16] != 16'hC0DE || !cq_writes.exists(serial)) begin
      fail($sformatf("host: CQ write with unknown entry %h", host_tlp[4]));
      return;
    end
    cq = cq_writes[serial];
    for (int i = 0; i < loop_bound(7); i++)
      if (host_tlp[i] != cq.dws[i])
        fail($sformatf("host: CQ write %0d arrived with DW %0d changed", serial, i));
    if (host_tlp[7][16:0] != cq.dws[7][16:0])
      fail($sformatf("host: CQ write %0d arrived with its identifier changed", serial));
    if (host_tlp[7][31:17] != cq.dws[7][31:17]
        && !(cq.corrupted && host_tlp[7][31:17] == 15'(status_value)))
      fail($sformatf("host: CQ write %0d arrived with a status no policy gives", serial));
    if (cq.must_corrupt && host_tlp[7][31:17] != 15'(status_value))
      fail($sformatf("host: CQ write %0d should have had its status replaced", serial));
    cq.delivered++;
    cq.host_status = host_tlp[7][31:17];
    if (cq.delivered > 1)
      fail($sformatf("host: CQ write %0d delivered %0d times", serial, cq.delivered));
  endfunction

  // KEPT SPAN
  function automatic bit in_kept(int fsn);
    return kept_valid && seq_diff(fsn, kept_oldest) < 512 && seq_diff(kept_newest, fsn) < 512;
  endfunction

  function automatic void kept_extend(int fsn);
    if (!kept_valid || seq_diff(fsn, kept_oldest) >= 512)
      kept_oldest = fsn;
    if (!kept_valid || seq_diff(kept_newest, fsn) >= 512)
      kept_newest = fsn;
    kept_valid = 1;
  endfunction

  // A newer aligned flit may skip the expected FSN
  function automatic bit may_skip();
    return in_kept(up_expected);
  endfunction

  // UPSTREAM FLIT CHECK
  function automatic void check_up_flit(flit_rec rec, flit_t out);
    flit_t in = rec.sent;
    flit_t corrected;
    flit_t decoded;
    int corrections;
    verdict_t verdict;
    bit payload;
    int fsn;
    bit parsed = 0;
    bit replayed = 0;
    bit changeable;
    bit resync = 0;
    bit early_resync;
    bit kept = 0;
    bit trust;
    int fill;
    int action[int];

    // A corrected flit's DLP fields are read from its corrected bytes
    verdict = receive(in, corrected, corrections);
    decoded = verdict == VERDICT_CORRECTED ? corrected : in;
    payload = is_payload(decoded);
    fsn = fsn_of(decoded);

    if (payload && !rec.replay) begin
      up_record.delete(fsn);
      cover_cycle.delete(fsn);
    end

    // Verdict and sequence rules
    count(UP_FLITS);
    if (verdict == VERDICT_CORRECTED)
      count(UP_CORRECTED);
    if (verdict == VERDICT_BAD)
      count(UP_BAD);
    early_resync = is_aligned(in) && (!up_in_step || (seq_newer(fsn_of(in), up_expected) && may_skip()));
    if (verdict != VERDICT_BAD && payload) begin
      if (is_aligned(decoded) && (!up_in_step || (seq_newer(fsn, up_expected) && may_skip()))) begin
        parsed = 1;
        resync = 1;
        up_in_step = 1;
        up_expected = (fsn + 1) % 1024;
      end else if (!up_in_step || seq_newer(fsn, up_expected)) begin
        count(UP_OUT_OF_SEQ);
        kept_extend(fsn);
      end else if (fsn == up_expected) begin
        parsed = 1;
        up_expected = (fsn + 1) % 1024;
      end else begin
        replayed = 1;
      end
    end
    if (parsed) begin
      kept = in_kept(fsn);
      if (seq_diff(kept_newest, fsn) >= 512 || fsn == kept_newest)
        kept_valid = 0;
    end
    changeable = parsed && verdict == VERDICT_CLEAN && !kept;

    if (parsed)
      foreach (rec.fetches[i])
        fetch_mirror(rec.fetches[i], rec.drive_cycle);

    // A flit that the early parse started from another state has its lookups issued by the main
    // parse and takes no held completions. Beat 0 of the gapless flit after it is looked up late.
    trust = boundary_step(rec, in, decoded, parsed, resync, early_resync);
    fill = !changeable ? 0 : trust;
    flit_base = rec.drive_cycle + 1;
    flit_main_lookups = changeable && trust == 0;
    flit_late_beat0 = rec.follows_gapless && last_lookup_timing == 1;
    last_lookup_timing = changeable && trust == 0;

    // Lookups and their expected outcome
    resolve_crossing(rec, parsed, resync, changeable, action);
    if (parsed)
      plan_lookups(rec, changeable, action);

    if (out === in) begin
      if (replayed && up_record.exists(fsn)) begin
        if (verdict == VERDICT_CLEAN)
          fail($sformatf("clean replay of flit %0d left without its recorded changes", fsn));
        if (verdict == VERDICT_CORRECTED)
          fail($sformatf("corrected replay of changed flit %0d left unpoisoned", fsn));
      end
      if (changeable)
        check_actions(rec, in, out, action, fill);
      host_receive(out);
      return;
    end

    if (replayed && verdict == VERDICT_CLEAN) begin
      if (!up_record.exists(fsn))
        fail($sformatf("clean replay of flit %0d changed with no change recorded", fsn));
      else if (out !== up_record[fsn])
        fail($sformatf("clean replay of flit %0d differs from its first changed copy", fsn));
      else
        count(REPLAYS_REPEATED);
    end else if (replayed && verdict == VERDICT_CORRECTED) begin
      if (!up_record.exists(fsn))
        fail($sformatf("corrected replay of flit %0d changed with no change recorded", fsn));
      for (int i = 0; i < CRC_BYTE; i++)
        if (get_byte(out, i) !== get_byte(in, i)) begin
          fail($sformatf("poisoned copy of flit %0d: byte %0d is not the received one", fsn, i));
          break;
        end
      if (!fec_valid(out))
        fail($sformatf("poisoned copy of flit %0d has bad FEC", fsn));
      if (stored_crc(out) == crc_of(out))
        fail($sformatf("poisoned copy of flit %0d has a good CRC", fsn));
      else if (stored_crc(out) != ~crc_of(out) && stored_crc(out) != ~crc_of(corrected))
        fail($sformatf("poisoned copy of flit %0d: CRC is not the inverted one", fsn));
      count(POISONED);
    end else if (kept) begin
      fail($sformatf("flit %0d changed although its FSN lies in the span of good flits passed out of sequence",
                     fsn));
    end else if (!changeable) begin
      fail($sformatf("flit %0d changed although not changeable (verdict %s, payload %b, parsed %b)",
                     fsn, verdict.name(), payload, parsed));
    end else begin
      check_actions(rec, in, out, action, fill);
      if (verdict_of(out) != VERDICT_CLEAN)
        fail($sformatf("changed flit %0d leaves with bad CRC or FEC", fsn));
      for (int i = DLP_BYTE; i < CRC_BYTE; i++)
        if (get_byte(out, i) !== get_byte(in, i))
          fail($sformatf("changed flit %0d: DLP byte %0d differs", fsn, i));
      up_record[fsn] = out;
    end
    host_receive(out);
  endfunction

  // Compares one changeable flit with what the policies allow and what they must do. Fill is 1
  // when the flit must take ready held completions and 0 when it must take none.
  function automatic void check_actions(flit_rec rec, flit_t in, flit_t out, int action[int], int fill);
    bit done[TLP_DW];
    int seen[int];
    int free_slots[$];
    int inserted_slots[$];
    int fsn = fsn_of(in);

    // CQ writes of this flit
    for (int i = 0; i < dw_count; i++) begin
      int serial = rec.owner[i];
      int indices[$];
      bit same = 1;
      bit removed = 1;
      int observed;
      cq_rec cq;
      if (serial < 0 || seen.exists(serial))
        continue;
      seen[serial] = 1;
      for (int j = i; j < dw_count; j++)
        if (rec.owner[j] == serial)
          indices.push_back(j);
      foreach (indices[k]) begin
        done[indices[k]] = 1;
        if (get_dw(out, indices[k]) !== get_dw(in, indices[k]))
          same = 0;
        if (get_dw(out, indices[k]) !== 32'h0)
          removed = 0;
      end
      cq = cq_writes[serial];
      if (same) begin
        observed = 0;
      end else if (removed && indices.size() == 8) begin
        observed = 1;
      end else if (rec.part[indices[indices.size() - 1]] == 7
                   && get_dw(out, indices[indices.size() - 1]) ===
                      {15'(status_value), get_dw(in, indices[indices.size() - 1])[16:0]}) begin
        observed = 2;
        foreach (indices[k])
          if (k != indices.size() - 1 && get_dw(out, indices[k]) !== get_dw(in, indices[k]))
            observed = 3;
      end else begin
        observed = 3;
      end
      if (observed == 3) begin
        fail($sformatf("flit %0d: CQ write %0d changed in a way no policy gives", fsn, serial));
        continue;
      end
      if (action.exists(serial) && action[serial] >= 0 && action[serial] != observed)
        fail($sformatf("flit %0d: CQ write %0d (queue %0d, policy %0d) %s where %s was due", fsn,
                       serial, cq.queue, policy[cq.queue], action_name(observed),
                       action_name(action[serial])));
      if (observed == 1) begin
        cq.held = 1;
        cq.removed_cycle = rec.drive_cycle;
        count(HELD);
        entry_open(serial, 1, fsn);
      end else if (observed == 2) begin
        cq.corrupted = 1;
        count(CORRUPTED);
        entry_open(serial, 2, fsn);
      end
    end

    // Free slots and insertions
    for (int s = 0; s < slot_count; s++) begin
      bit free = 1;
      bit same = 1;
      int serial;
      for (int d = 8*s; d < 8*s + 8; d++) begin
        if (!rec.nop[d] || rec.owner[d] >= 0)
          free = 0;
        if (get_dw(out, d) !== get_dw(in, d))
          same = 0;
      end
      if (!free)
        continue;
      free_slots.push_back(s);
      for (int d = 8*s; d < 8*s + 8; d++)
        done[d] = 1;
      if (same)
        continue;
      serial = get_dw(out, 8*s + 4)[15:0];
      if (get_dw(out, 8*s + 4)[31:16] != 16'hC0DE || !cq_writes.exists(serial)) begin
        fail($sformatf("flit %0d: slot %0d filled with something that was never held", fsn, s));
        continue;
      end
      inserted_slots.push_back(s);
      if (fill == 0)
        fail($sformatf("flit %0d: CQ write %0d inserted in a flit that the early parse started from another state",
                       fsn, serial));
      begin
        cq_rec cq = cq_writes[serial];
        for (int k = 0; k < loop_bound(8); k++)
          if (get_dw(out, 8*s + k) !== cq.dws[k])
            fail($sformatf("flit %0d: CQ write %0d inserted with DW %0d changed", fsn, serial, k));
        if (!cq.held)
          fail($sformatf("flit %0d: CQ write %0d inserted but never held", fsn, serial));
        else if (cq.inserted > 0)
          fail($sformatf("flit %0d: CQ write %0d inserted a second time", fsn, serial));
        else if (cq.release_known && rec.drive_cycle + 16 < cq.release_low)
          fail($sformatf("flit %0d: CQ write %0d inserted %0d cycles before its release", fsn,
                         serial, cq.release_low - rec.drive_cycle));
        cq.inserted++;
        cq.inserted_fsn = fsn;
        cq.inserted_slot = s;
        count(REINSERTED);
        entry_insert(serial, fsn);
      end
    end
    if (inserted_slots.size() > 4)
      fail($sformatf("flit %0d: %0d insertions", fsn, inserted_slots.size()));
    foreach (inserted_slots[k])
      if (inserted_slots[k] != free_slots[k]) begin
        fail($sformatf("flit %0d: insertions in slots %p where the free slots are %p", fsn,
                       inserted_slots, free_slots));
        break;
      end

    // A held completion long past its release must take a free slot.
    if (fill == 1 && inserted_slots.size() < 4 && inserted_slots.size() < free_slots.size())
      foreach (cq_writes[serial]) begin
        cq_rec cq = cq_writes[serial];
        if (cq.held && cq.inserted == 0 && !cq.lost && cq.release_known
            && rec.drive_cycle > cq.release_high + 2) begin
          fail($sformatf("flit %0d: CQ write %0d ready since cycle %0d but not inserted", fsn,
                         serial, cq.release_high));
          cq.release_known = 0;
        end
      end

    // Everything else as received
    for (int d = 0; d < dw_count; d++)
      if (!done[d] && get_dw(out, d) !== get_dw(in, d))
        fail($sformatf("flit %0d: DW %0d changed outside a CQ write or free slot", fsn, d));
  endfunction

  function automatic string action_name(int code);
    case (code)
      0: return "passed";
      1: return "held";
      2: return "corrupted";
      default: return "changed";
    endcase
  endfunction

  // HOLD ENTRIES
  function automatic void entry_open(int serial, int kind, int fsn);
    entry_kind[serial] = kind;
    entry_fsn[serial] = fsn;
    entry_cycle[serial] = cycle;
  endfunction

  function automatic void entry_insert(int serial, int fsn);
    entry_kind[serial] = 3;
    entry_fsn[serial] = fsn;
    entry_cycle[serial] = cycle;
  endfunction

  // Live entries, counting one as freed only once an ACK covering it is long past.
  function automatic int live_high();
    int live = 0;
    foreach (entry_kind[serial]) begin
      if (entry_kind[serial] == 0)
        continue;
      if (entry_kind[serial] != 1 && cover_cycle.exists(entry_fsn[serial])
          && cover_cycle[entry_fsn[serial]] > entry_cycle[serial] - 40
          && cycle - cover_cycle[entry_fsn[serial]] >= ACK_SETTLE)
        continue;
      live++;
    end
    return live;
  endfunction

  function automatic int live_low();
    int live = 0;
    foreach (entry_kind[serial]) begin
      if (entry_kind[serial] == 0)
        continue;
      if (entry_kind[serial] != 1 && cover_cycle.exists(entry_fsn[serial]))
        continue;
      live++;
    end
    return live;
  endfunction

  function automatic void note_ack(int ackn, bit good);
    if (!good)
      return;
    for (int back = 0; back < 512; back++) begin
      int fsn = (ackn - back + 1024) % 1024;
      if (cover_cycle.exists(fsn))
        break;
      cover_cycle[fsn] = cycle;
    end
  endfunction

  // FETCH-TAG AND COMMAND TABLE MIRRORS
  function automatic void fetch_mirror(int tag, int drive_cycle);
    fetch_rec fetch;
    if (!fetches_by_tag.exists(tag))
      return;
    fetch = fetches_by_tag[tag];
    if (fetch_table[tag % 128] != null) begin
      count(FETCH_TAG_BUSY);
      return;
    end
    fetch_table[tag % 128] = fetch;
    count(FETCHES);
  endfunction

  // A crossing CQ write is completed by the next parsed flit. It is looked up only when that flit
  // is changeable and its beat 0 directly follows the crossing flit; otherwise it counts as
  // STRADDLED and its command stays in the table. An aligned flit that puts the direction in step
  // drops the open header, so the write is never completed or counted. One counted as OVER_FOUR
  // or NOT_CHANGEABLE in its own flit passes unchanged in the next parsed flit.
  function automatic void resolve_crossing(flit_rec rec, bit parsed, bit resync, bit changeable,
                                           ref int action[int]);
    int serial = pending_cross_serial;
    bit direct = pending_cross_direct;
    cq_rec cq;
    if (passed_cross_serial >= 0 && parsed) begin
      action[passed_cross_serial] = 0;
      passed_cross_serial = -1;
    end
    if (serial < 0)
      return;
    pending_cross_direct = 0;
    if (!parsed)
      return;
    pending_cross_serial = -1;
    cq = cq_writes[serial];
    if (resync) begin
      forget(CQ_WRITES);
      forget(STRADDLED);
      action[serial] = 0;
      return;
    end
    if (!crossing_looked_up(direct && rec.follows_gapless, changeable)) begin
      count(STRADDLED);
      action[serial] = 0;
      return;
    end

    // The key is in beat 0 and the status reaches the muxes with it, in cycle 10, so the lookup
    // has until cycle 8 of this flit.
    case (lookup_slot(flit_main_lookups || flit_late_beat0 ? 7 : 6, 8))
      1: action[serial] = lookup(cq, rec, 1);
      0: begin
        count(OVER_FOUR);
        action[serial] = 0;
      end
      default: action[serial] = lookup_unknown(cq);
    endcase
  endfunction

  function automatic void plan_lookups(flit_rec rec, bit changeable, ref int action[int]);
    int looked = 0;
    for (int i = 0; i < dw_count; i++) begin
      int serial = rec.owner[i];
      int key_beat;
      cq_rec cq;
      if (serial < 0 || rec.part[i] != 0)
        continue;
      cq = cq_writes[serial];
      count(CQ_WRITES);
      if (!changeable || looked == 4) begin
        count(!changeable ? NOT_CHANGEABLE : OVER_FOUR);
        action[serial] = 0;
        if (i + 8 > TLP_DW)
          passed_cross_serial = serial;
        continue;
      end
      looked++;
      if (i + 8 > TLP_DW) begin
        pending_cross_serial = serial;
        pending_cross_direct = 1;
        action[serial] = 0;
        continue;
      end
      key_beat = (i + 7) / 16;
      case (lookup_slot(flit_main_lookups ? 7 + key_beat : (flit_late_beat0 && key_beat == 0) ? 7 : 6 + key_beat,
                        8 + i / 16))
        1: action[serial] = lookup(cq, rec, 0);
        0: begin
          count(OVER_FOUR);
          action[serial] = 0;
        end
        default: action[serial] = lookup_unknown(cq);
      endcase
    end
  endfunction

  // LOOKUP TIMING
  // Lookups are read one a cycle in DW order, each from its first cycle, and one that cannot be
  // read by its deadline is dropped. The cycles count from the flit's cycle 0. Returns 1 for a
  // lookup made, 0 for one dropped and -1 when the bench cannot tell. Only the flits whose
  // lookups the main parse issues, or whose beat 0 is looked up late, are timed. In any other
  // flit each of the first four lookups is made, and where the one-a-cycle rule disagrees, the
  // slots of timed lookups that follow are not known.
  function automatic int lookup_slot(int first, int deadline);
    int from = flit_base + first;
    int read = from > lookup_free ? from : lookup_free;
    bit timed = flit_main_lookups || flit_late_beat0;
    if (timed && from < lookup_unknown_until) begin
      if (lookup_unknown_until < flit_base + deadline + 2)
        lookup_unknown_until = flit_base + deadline + 2;
      return -1;
    end
    if (read > flit_base + deadline && timed)
      return 0;
    if (read > flit_base + deadline)
      lookup_unknown_until = read + 8;
    lookup_free = read + 1;
    return 1;
  endfunction

  // A lookup whose slot is not known: the bench takes the command as looked up and accepts any
  // outcome.
  function automatic int lookup_unknown(cq_rec cq);
    int time_stamp;
    forget(MATCHED);
    forget(UNMATCHED);
    forget(OVER_FOUR);
    forget(TABLE_MULTI_HIT);
    forget(STRADDLED);
    forget(HOLD_FULL);
    void'(table_lookup(key_of(cq.queue, cq.cid), time_stamp, 1));
    return -1;
  endfunction

  // BOUNDARY MIRROR
  function automatic bit is_cq_start(flit_t data, int position);
    dw_t first = get_dw(data, position);
    if (position + 3 >= TLP_DW || first[7:0] != TYPE_MWR || first[17:8] != 10'd4)
      return 0;
    return {get_dw(data, position + 3), get_dw(data, position + 2)} >> 22 == CQ_BASE >> 22;
  endfunction

  // An MWr of length 4 whose header crosses the flit end or whose address lies in the CQ window
  function automatic bit may_be_cq_write(flit_t data, int position);
    dw_t first = get_dw(data, position);
    if (first[7:0] != TYPE_MWR || first[17:8] != 10'd4)
      return 0;
    return position + 4 > TLP_DW || is_cq_start(data, position);
  endfunction

  function automatic boundary frame(flit_t data, boundary start);
    boundary state = new();
    int position = start.carry;
    int starts[$];
    while (position < TLP_DW) begin
      starts.push_back(position);
      position += tlp_size(get_dw(data, position));
    end
    state.carry = position - TLP_DW;
    if (starts.size() > 0) begin
      int last = starts[starts.size() - 1];
      logic [7:0] kind = get_dw(data, last)[7:0];
      state.open = (kind == TYPE_MRD && last + 4 > TLP_DW) || (may_be_cq_write(data, last) && last + 8 > TLP_DW);
      if (state.open) begin
        state.offset = last;
        state.count = TLP_DW - last;
        for (int k = 0; k < state.count; k++)
          state.header[k] = get_dw(data, last + k);
        for (int k = 0; k < starts.size() - 1; k++)
          if (is_cq_start(data, starts[k]) && state.cq_before < 4)
            state.cq_before++;
      end
    end
    return state;
  endfunction

  // The compared state is the carry and, for an MRd header or a possible CQ write that crosses the
  // flit end, its offset, its DW in the flit, the DW themselves and the count of CQ writes ahead of
  // it. Another TLP ahead of the end decides nothing in the next flit but its carry.
  function automatic bit same_boundary(boundary a, boundary b);
    if (a.carry != b.carry || a.open != b.open)
      return 0;
    if (!a.open)
      return 1;
    if (a.offset != b.offset || a.count != b.count || a.cq_before != b.cq_before)
      return 0;
    for (int k = 0; k < a.count; k++)
      if (a.header[k] !== b.header[k])
        return 0;
    return 1;
  endfunction

  // Steps both parses over a checked flit. Returns 1 when the early parse started it from the
  // state that the main parse committed and 0 when from another. The early parse restarts an
  // aligned flit by its received DLP and the main parse by its corrected one.
  function automatic bit boundary_step(flit_rec rec, flit_t received, flit_t decoded, bit parsed,
                                       bit resync, bit early_resync);
    boundary zero = new();
    boundary main_start;
    boundary early_start;
    bit trust;
    if (!parsed) begin
      early_boundary_next = 0;
      return 1;
    end
    main_start = resync ? zero : main_boundary;
    if (early_resync)
      early_start = zero;
    else if (rec.follows_gapless && early_boundary_next)
      early_start = early_boundary;
    else
      early_start = main_boundary;
    trust = same_boundary(early_start, main_start);
    main_boundary = frame(decoded, main_start);
    early_boundary = frame(received, early_start);
    early_boundary_next = 1;
    return trust;
  endfunction

  // Returns 1 when the command was in the table, -1 when the bench cannot tell.
  function automatic int table_take(cq_rec cq, int drive_cycle);
    int time_stamp;
    if (table_lookup(key_of(cq.queue, cq.cid), time_stamp, 0) == 0)
      return 0;
    if (drive_cycle < time_stamp + INSERT_BOUND)
      return -1;
    return 1;
  endfunction

  function automatic int lookup(cq_rec cq, flit_rec rec, bit crossing);
    logic [21:0] key = key_of(cq.queue, cq.cid);
    int hit = table_take(cq, rec.drive_cycle);
    int code = policy[cq.queue];
    int fetch_time;
    cq.policy = code;
    if (hit < 0) begin
      forget(MATCHED);
      forget(UNMATCHED);
      forget(TABLE_MULTI_HIT);
      hit = 1;
    end else if (hit == 0) begin
      count(UNMATCHED);
      return 0;
    end else begin
      count(MATCHED);
    end
    if (table_lookup(key, fetch_time, 1) > 1)
      count(TABLE_MULTI_HIT);
    if (!jam_enable || code == POLICY_PASS)
      return 0;
    if (crossing && code != POLICY_CORRUPT) begin
      count(STRADDLED);
      return 0;
    end
    if (live_low() >= hold_depth) begin
      count(HOLD_FULL);
      return 0;
    end
    if (live_high() >= hold_depth) begin
      forget(HOLD_FULL);
      return -1;
    end
    if (code == POLICY_CORRUPT) begin
      cq.must_corrupt = 1;
      return 2;
    end
    if (code == POLICY_REORDER) begin
      int shortest = reorder_cycles;
      int longest = reorder_cycles;
      if (reorder_before >= 0 && reorder_before < shortest)
        shortest = reorder_before;
      if (reorder_before > longest)
        longest = reorder_before;
      cq.release_low = rec.drive_cycle + 6 + shortest;
      cq.release_high = rec.drive_cycle + 15 + longest;
    end else begin
      int outcome = delay_outcome(cq, fetch_time, delay_cycles, rec.drive_cycle);
      if (delay_before >= 0
          && delay_outcome(cq, fetch_time, delay_before, rec.drive_cycle) != outcome)
        outcome = -1;
      return outcome;
    end
    cq.release_known = 1;
    return 1;
  endfunction

  // Delay decision under one DELAY_CYCLES value: 0 passes, 1 holds, -1 either. The release time of
  // a possible hold widens the bounds kept for the CQ write.
  function automatic int delay_outcome(cq_rec cq, int fetch_time, int setting, int drive_cycle);
    int low = fetch_time + setting;
    int high = fetch_time + INSERT_BOUND + 2 + setting;
    if (high < drive_cycle + 6)
      return 0;
    if (!cq.release_known || low < cq.release_low)
      cq.release_low = low;
    if (!cq.release_known || high > cq.release_high)
      cq.release_high = high;
    cq.release_known = 1;
    return low <= drive_cycle + 15 ? -1 : 1;
  endfunction

  // TRACE BUS
  int trace_cycle = 0;
  bit trace_in_reset = 1;
  int trace_assert_cycle = 0;
  int trace_reset_edges = 0;              // trace_clk edges that have seen the reset
  int trace_release_cycle = -100;
  bit trace_judged = 0;
  logic [511:0] trace_data_history[TRACE_STAGES];
  bit trace_valid_history[TRACE_STAGES];
  int trace_beats = 0;

  // The reset is asserted asynchronously, so the trace stages clear at the first edge.
  always @(posedge trace_clk)
    if (trace_in_reset)
      trace_reset_edges++;

  always @(negedge trace_clk) begin
    trace_cycle++;
    if (trace_judged) begin
      if (trace_in_reset) begin
        if ((trace_reset_edges >= TRACE_RESET_EDGES || trace_cycle - trace_assert_cycle > RESET_WINDOW)
            && trc_out_valid !== 1'b0)
          fail("trc_out_valid high in trace reset");
      end else if (trace_cycle - trace_release_cycle > RESET_WINDOW + 2) begin
        if (trc_out_valid !== trace_valid_history[TRACE_STAGES - 1])
          fail($sformatf("trc_out_valid %b where %b was sent two cycles before", trc_out_valid,
                         trace_valid_history[TRACE_STAGES - 1]));
        else if (trc_out_valid && trc_out_data !== trace_data_history[TRACE_STAGES - 1])
          fail("trc_out_data differs from trc_in_data two cycles before");
        else if (trc_out_valid)
          trace_beats++;
      end else if (trc_out_valid === 1'b1) begin
        if (!trace_valid_history[TRACE_STAGES - 1] || trc_out_data !== trace_data_history[TRACE_STAGES - 1])
          fail("trace beat after reset release is not the one sent two cycles before");
      end else if (trc_out_valid !== 1'b0) begin
        fail("trc_out_valid unknown after trace reset");
      end
    end
    for (int k = TRACE_STAGES - 1; k > 0; k--) begin
      trace_data_history[k] = trace_data_history[k - 1];
      trace_valid_history[k] = trace_valid_history[k - 1];
    end
    trc_in_valid = trace_in_reset ? 1'b0 : ($urandom_range(0, 3) != 0);
    if (trace_release_cycle == trace_cycle - 1)
      trc_in_valid = 1;
    trc_in_data = noise();
    trace_data_history[0] = trc_in_data;
    trace_valid_history[0] = trc_in_valid;
  end

  // REGISTER RING
  logic [63:0] ring_frames[$];
  logic [63:0] ring_partial;
  int ring_bytes = 0;
  int ring_cycle = 0;
  int ring_first_out = -1;
  bit ring_in_reset = 1;
  int ring_assert_cycle = 0;
  bit ring_judged = 0;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_judged) begin
      if (ring_in_reset && ring_cycle - ring_assert_cycle > RESET_WINDOW && ring_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
      if (ring_out_valid === 1'b1) begin
        if (ring_bytes == 0)
          ring_first_out = ring_cycle;
        ring_partial[8*ring_bytes +: 8] = ring_out_data;
        ring_bytes++;
        if (ring_bytes == 8) begin
          ring_frames.push_back(ring_partial);
          ring_bytes = 0;
        end
      end else if (ring_bytes != 0) begin
        fail($sformatf("ring_out frame of %0d bytes", ring_bytes));
        ring_bytes = 0;
      end
    end
  end

  // One process drives every frame, so that the tests only post requests.
  logic [63:0] ring_request_frame[$];
  int ring_request_bytes[$];
  int ring_request_limit[$];
  int ring_issued = 0;
  int ring_done = 0;
  int ring_frames_sent = 0;
  logic [63:0] ring_response;
  bit ring_answered;

  initial begin
    forever begin
      logic [63:0] frame;
      int bytes;
      int limit;
      wait (ring_request_frame.size() > 0);
      frame = ring_request_frame.pop_front();
      bytes = ring_request_bytes.pop_front();
      limit = ring_request_limit.pop_front();
      ring_frames = {};
      for (int i = 0; i < bytes; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = frame[8*i +: 8];
      end
      ring_frames_sent++;
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 0;
      ring_answered = 0;
      for (int i = 0; i < limit && ring_frames.size() == 0; i++)
        @(negedge ring_clk);
      if (limit > 0 && ring_frames.size() > 0) begin
        ring_answered = 1;
        ring_response = ring_frames.pop_front();
        if (ring_response[7:0] != 0 || ring_response[31:16] != frame[31:16])
          fail($sformatf("ring response %h does not echo address %h", ring_response, frame[31:16]));
        if (ring_response[15:8] != {1'b1, frame[14:8]} && ring_response[63:32] != 0)
          fail($sformatf("ring response %h carries data with an error or write code", ring_response));
      end
      ring_done++;
    end
  end

  task automatic ring_send(logic [63:0] frame, int bytes = 8);
    int ticket = ++ring_issued;
    ring_request_frame.push_back(frame);
    ring_request_bytes.push_back(bytes);
    ring_request_limit.push_back(0);
    wait (ring_done >= ticket);
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [63:0] response, output bit answered,
                             input int limit = 100);
    int ticket = ++ring_issued;
    ring_request_frame.push_back({data, address, write ? 8'h02 : 8'h01, 8'h00});
    ring_request_bytes.push_back(8);
    ring_request_limit.push_back(limit);
    wait (ring_done >= ticket);
    response = ring_response;
    answered = ring_answered;
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    logic [63:0] response;
    bit answered;
    ring_access(0, address, 0, response, answered);
    data = response[63:32];
    if (!answered)
      fail($sformatf("ring read of %h got no response", address));
    else if (response[15:8] != 8'h81)
      fail($sformatf("ring read of %h answered %h", address, response[15:8]));
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [63:0] response;
    bit answered;
    ring_access(1, address, data, response, answered);
    if (!answered)
      fail($sformatf("ring write of %h got no response", address));
    else if (response[15:8] != 8'h82)
      fail($sformatf("ring write of %h answered %h", address, response[15:8]));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic trace_reset(real length_ns);
    trace_rst_n = 0;
    trace_in_reset = 1;
    trace_assert_cycle = trace_cycle;
    trace_reset_edges = 0;
    #(length_ns);
    trace_rst_n = 1;
    trace_in_reset = 0;
    trace_release_cycle = trace_cycle;
  endtask

  // Read-write registers other than CONTROL, with their writable bits
  localparam logic [15:0] rw_address[13] = '{ADDR_SQ_BASE, ADDR_SQ_BASE + 16'd4, ADDR_CQ_BASE,
    ADDR_CQ_BASE + 16'd4, ADDR_DB_BASE, ADDR_DB_BASE + 16'd4, ADDR_DELAY_CYCLES, ADDR_REORDER_CYCLES,
    ADDR_STATUS_VALUE, ADDR_AGE_TICK, ADDR_OVERDUE_CYCLES, ADDR_POLICY, ADDR_POLICY + 16'd252};
  localparam logic [31:0] rw_mask[13] = '{32'hFFC0_0000, 32'hFFFF_FFFF, 32'hFFC0_0000, 32'hFFFF_FFFF,
    32'hFFFF_F000, 32'hFFFF_FFFF, DELAY_CYCLES_MASK, 32'h0000_FFFF, 32'h0000_7FFF, AGE_TICK_MASK,
    OVERDUE_CYCLES_MASK, 32'h0000_0003, 32'h0000_0003};

  task automatic scan_pause(int length);
    logic [511:0] data;
    logic valid;
    bit moved = 0;
    trace_judged = 0;
    @(negedge trace_clk);
    scan_mode = 1;
    repeat (4) @(negedge trace_clk);
    data = trc_out_data;
    valid = trc_out_valid;
    repeat (length) begin
      @(negedge trace_clk);
      if (!moved && (trc_out_valid !== valid || trc_out_data !== data)) begin
        fail("trace bus moves in scan mode with scan_clk low");
        moved = 1;
      end
    end
    if (htx_valid !== 1'b0 || dtx_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail("beat or ring valid in scan mode");
    scan_mode = 0;
    repeat (RESET_WINDOW + 8) @(negedge trace_clk);
    trace_judged = 1;
  endtask

  // CONFIGURATION
  task automatic configure(bit enable);
    ring_write(ADDR_SQ_BASE, SQ_BASE[31:0] | 32'h0012_3456);
    ring_write(ADDR_SQ_BASE + 4, SQ_BASE[63:32]);
    ring_write(ADDR_CQ_BASE, CQ_BASE[31:0]);
    ring_write(ADDR_CQ_BASE + 4, CQ_BASE[63:32]);
    ring_write(ADDR_DB_BASE, DB_BASE[31:0] | 32'h0000_0ABC);
    ring_write(ADDR_DB_BASE + 4, DB_BASE[63:32]);
    ring_write(ADDR_DELAY_CYCLES, delay_cycles);
    ring_write(ADDR_REORDER_CYCLES, reorder_cycles);
    ring_write(ADDR_STATUS_VALUE, status_value);
    ring_write(ADDR_OVERDUE_CYCLES, overdue_cycles);
    for (int q = 0; q < loop_bound(64); q++)
      if (policy[q] != 0)
        ring_write(ADDR_POLICY + 16'(4 * q), policy[q]);
    ring_write(ADDR_CONTROL, {31'b0, enable});
    expect_register(ADDR_SQ_BASE, SQ_BASE[31:0], "SQ_BASE low");
    expect_register(ADDR_DB_BASE, DB_BASE[31:0], "DB_BASE low");
    jam_enable = enable;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_idle(int extra = 40);
    int limit = 0;
    while ((up_queue.size() != 0 || dn_queue.size() != 0 || up_current != null
            || dn_current != null || up_expect.size() != 0 || dn_expect.size() != 0)
           && limit < 20000) begin
      @(tick);
      limit++;
    end
    if (limit == 20000)
      fail("traffic did not drain");
    wait_cycles(extra);
  endtask

  // Sends empty payload flits until every held completion has reached the host.
  task automatic drain_held(int limit = 200);
    for (int n = 0; n < limit; n++) begin
      int waiting = 0;
      foreach (cq_writes[serial])
        if (cq_writes[serial].held && cq_writes[serial].delivered == 0 && !cq_writes[serial].lost)
          waiting++;
      if (waiting == 0)
        break;
      up_send(1);
      wait_idle(8);
    end
    wait_cycles(ACK_SETTLE + 40);
  endtask

  task automatic check_counters(string label);
    logic [31:0] value;
    $display("STEP %0d counters %s", cycle, label);
    wait_idle(ACK_SETTLE + 40);
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      counter_t counter = counter_t'(c);
      if (!known[c])
        continue;
      ring_read(counter_address(counter), value);
      if (value !== 32'(expected[c]))
        fail($sformatf("%s: counter %s reads %0d, bench counted %0d", label, counter.name(),
                       value, expected[c]));
    end
  endtask

  task automatic check_live_entries(string label);
    logic [31:0] value;
    wait_idle(ACK_SETTLE + 40);
    ring_read(ADDR_STATUS, value);
    if (value[23:16] != 8'(live_high()) || live_high() != live_low())
      fail($sformatf("%s: STATUS shows %0d live entries, bench %0d to %0d", label, value[23:16],
                     live_low(), live_high()));
  endtask

  function automatic void check_delivery(string label);
    foreach (cq_writes[serial]) begin
      cq_rec cq = cq_writes[serial];
      if (cq.lost || cq.start_cycle < 0)
        continue;
      if (cq.delivered != 1)
        fail($sformatf("%s: CQ write %0d (queue %0d, %s) reached the host %0d times", label,
                       serial, cq.queue, cq.held ? "held" : "not held", cq.delivered));
    end
  endfunction

  // RESETS
  function automatic void bench_core_reset();
    foreach (up_expect[i])
      up_expect[i].optional = 1;
    foreach (dn_expect[i])
      dn_expect[i].optional = 1;
    up_in_step = 0;
    up_expected = 0;
    dn_in_step = 0;
    dn_expected = 0;
    dn_gap_valid = 0;
    up_record.delete();
    kept_valid = 0;
    pending_cross_serial = -1;
    passed_cross_serial = -1;
    main_boundary = new();
    early_boundary = new();
    early_boundary_next = 0;
    last_lookup_timing = 0;
    foreach (way_valid[s, w])
      way_valid[s][w] = 0;
    ready_pool = {};
    foreach (fetch_table[i])
      fetch_table[i] = null;
    foreach (entry_kind[serial]) begin
      if (entry_kind[serial] == 1 && cq_writes[serial].inserted == 0)
        cq_writes[serial].lost = 1;
      entry_kind[serial] = 0;
    end
    foreach (expected[i]) begin
      expected[i] = 0;
      known[i] = 1;
    end
    jam_enable = 0;
    foreach (policy[q])
      policy[q] = 0;
  endfunction

  task automatic core_reset(int length);
    @(tick);
    core_rst_n = 0;
    core_in_reset = 1;
    core_assert_cycle = cycle;
    bench_core_reset();
    wait_cycles(length);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
  endtask

  // RATE SWITCH
  task automatic rate_switch(bit value, int phase, int start_limit);
    int limit = 0;
    if (phase >= 0) begin
      while (!(phase < 3 ? up_current != null && up_beat == phase + 1 : up_last_beat3 == cycle)
             && limit < 400) begin
        @(tick);
        limit++;
      end
      if (limit == 400)
        fail($sformatf("no flit at beat phase %0d to switch in", phase));
    end
    rate_sel = value;
    rate_change_cycle = cycle;
    rate_start_limit = start_limit;
    rate_pending = 1;
    limit = 0;
    while (phy_rate !== value && limit < 3000) begin
      @(tick);
      limit++;
      if (phy_rate !== value && (up_expect.size() != 0 || dn_expect.size() != 0)
          && cycle - rate_change_cycle > 40 && limit % 500 == 0)
        fail("rate switch waits with beats in flight");
    end
    if (phy_rate !== value)
      fail($sformatf("rate_ack did not follow rate_sel to %b", value));
    else if (up_expect.size() != 0 || dn_expect.size() != 0 || up_current != null || dn_current != null)
      fail("rate switched with beats in flight");
    rate_pending = 0;
    @(tick);
  endtask

  // REPORTING
  task automatic finish();
    check_delivery("end");
    if (up_latency_seen >= 0 || dn_latency_seen >= 0) begin
      $display("FIGURE up_latency_cycles %0d", up_latency_seen);
      $display("FIGURE down_latency_cycles %0d", dn_latency_seen);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // MAIN LOOP
  always begin
    if (phy_rate)
      @(negedge pclk32);
    else
      @(negedge pclk64);
    cycle++;
    check_outputs();

    // Once the PHYs see rate_ack follow rate_sel they launch nothing more on this clock, and
    // the next pass waits for a launch edge of the new one.
    if (rate_ack === rate_sel && phy_rate !== rate_sel) begin
      phy_rate = rate_sel;
      rate_follow_cycle = cycle;
      rate_pending = 0;
      drx_valid = 0;
      drx_sof = 0;
      hrx_valid = 0;
      hrx_sof = 0;
    end else begin
      drive_up();
      drive_dn();
    end
    -> tick;
  end

  // WATCHDOG
  initial begin
    int limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

  // COMMAND TABLE MODEL
  int way_key[128][4];
  bit way_valid[128][4];
  int way_age[128][4];
  int way_time[128][4];
  int ready_pool[$];
  int fetch_waiting[$];

  function automatic void table_insert(logic [21:0] key, int time_stamp);
    int set = set_of(key);
    int way = -1;
    for (int w = 0; w < 4 && way < 0; w++)
      if (!way_valid[set][w])
        way = w;
    if (way < 0) begin
      int oldest = -1;
      for (int w = 0; w < loop_bound(4); w++)
        if (way_age[set][w] > oldest) begin
          oldest = way_age[set][w];
          way = w;
        end
      count(TABLE_EVICTIONS);
    end
    way_key[set][way] = key;
    way_valid[set][way] = 1;
    way_age[set][way] = 0;
    way_time[set][way] = time_stamp;
    count(TABLE_INSERTS);
  endfunction

  // A command known to be in the table by this cycle
  function automatic void table_settle(logic [21:0] key, int by_cycle);
    int set = set_of(key);
    for (int w = 0; w < loop_bound(4); w++)
      if (way_valid[set][w] && way_key[set][w] == key && way_time[set][w] > by_cycle - INSERT_BOUND)
        way_time[set][w] = by_cycle - INSERT_BOUND;
  endfunction

  // Returns the hit count and the youngest fetch time, and clears the hit ways.
  function automatic int table_lookup(logic [21:0] key, output int time_stamp, input bit clear);
    int set = set_of(key);
    int hits = 0;
    time_stamp = -1;
    for (int w = 0; w < loop_bound(4); w++)
      if (way_valid[set][w] && way_key[set][w] == key) begin
        hits++;
        if (way_time[set][w] > time_stamp)
          time_stamp = way_time[set][w];
        if (clear)
          way_valid[set][w] = 0;
      end
    return hits;
  endfunction

  function automatic void table_age();
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < loop_bound(4); w++)
        if (way_valid[s][w]) begin
          if (way_age[s][w] == 3) begin
            way_valid[s][w] = 0;
            count(TABLE_AGED);
          end else begin
            way_age[s][w]++;
          end
        end
  endfunction

  // TRAFFIC FEEDERS
  function automatic int fetch_queue(int number);
    return number % 32;
  endfunction

  function automatic void dn_feed(bit background = 1);
    while (dn_stream.size() < TLP_DW) begin
      if (fetch_waiting.size() > 0 && fetches_by_tag[fetch_waiting[0]].drx_cycle >= 0
          && cycle - fetches_by_tag[fetch_waiting[0]].drx_cycle >= FETCH_BOUND + 4) begin
        dn_fetch_completion(fetch_waiting.pop_front());
      end else if (!background) begin
        break;
      end else if ($urandom_range(0, 3) == 0) begin
        dn_doorbell($urandom_range(0, 31), $urandom_range(0, 1), $urandom_range(0, 1023));
      end else begin
        dn_background(16);
      end
    end
    dn_send(1);
  endfunction

  function automatic int pool_take();
    if (ready_pool.size() == 0)
      return -1;
    if (cycle - commands[ready_pool[0]].hrx_cycle < INSERT_BOUND + 2)
      return -1;
    return ready_pool.pop_front();
  endfunction

  function automatic void up_fetch_queued(int count = 4);
    int tag = up_fetch(fetch_queue(next_command), count);
    fetch_waiting.push_back(tag);
  endfunction

  // Four CQ writes from DW 0 (beats 0 and 1) or from DW 32 (beats 2 and 3, the last crossing).
  function automatic int up_build(bit late);
    int written = 0;
    if (!late) begin
      up_pad_to(0);
      for (int k = 0; k < loop_bound(4); k++) begin
        int number = pool_take();
        if (number < 0)
          break;
        void'(up_cq_write(number));
        written++;
      end
      up_pad_to(32);
      up_fetch_queued();
      up_background(1);
    end else begin
      up_fetch_queued();
      up_background(1);
      up_pad_to(32);
      for (int k = 0; k < loop_bound(4); k++) begin
        int number = pool_take();
        if (number < 0)
          break;
        void'(up_cq_write(number));
        written++;
      end
    end
    up_send(1);
    return written;
  endfunction

  function automatic void up_build_background();
    up_fetch_queued(1);
    up_background($urandom_range(0, 1));
    up_background(1);
    up_send(1);
  endfunction

  task automatic run_traffic(int flits, int kind, output int cq_count);
    cq_count = 0;
    for (int n = 0; n < flits;) begin
      @(tick);
      if (dn_queue.size() < 2)
        dn_feed();
      if (up_queue.size() < 2) begin
        if (kind == 2)
          up_build_background();
        else
          cq_count += up_build(kind == 1);
        n++;
      end
    end
  endtask

  // Fetches count commands on one queue and waits until they are in the table.
  task automatic fetch_commands(int queue, int count, output int numbers[$]);
    int tag;
    numbers = {};
    while (count > 0) begin
      int part = count > 4 ? 4 : count;
      tag = up_fetch(queue, part);
      foreach (fetches_by_tag[tag].commands[i])
        numbers.push_back(fetches_by_tag[tag].commands[i]);
      fetch_waiting.push_back(tag);
      count -= part;
      if (up_position() > 40) begin
        up_pad_to(0);
        up_send(1);
      end
    end
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    while (fetch_waiting.size() > 0) begin
      dn_feed(0);
      wait_idle(2);
    end
    wait_idle(INSERT_BOUND + 8);
  endtask

  // Fetches count commands of one queue whose keys fall in one set, and waits until they are in the table.
  task automatic fetch_in_set(int queue, int set, int count, output int numbers[$]);
    int tag = up_fetch(queue, count);
    numbers = fetches_by_tag[tag].commands;
    foreach (numbers[i]) begin
      commands[numbers[i]].cid = 16'h8000 | 16'((numbers[i] % 128) << 7);
      while (set_of(key_of(queue, commands[numbers[i]].cid)) != set)
        commands[numbers[i]].cid++;
    end
    fetch_waiting.push_back(tag);
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    while (fetch_waiting.size() > 0) begin
      dn_feed(0);
      wait_idle(2);
    end
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
  endtask

  function automatic void remove_from_pool(int numbers[$]);
    foreach (numbers[i])
      foreach (ready_pool[j])
        if (ready_pool[j] == numbers[i]) begin
          ready_pool.delete(j);
          break;
        end
  endfunction

  // TESTS
  task automatic start(bit rate = 0);
    logic [31:0] value;
    foreach (known[i])
      known[i] = 1;
    rate_sel = rate;
    phy_rate = rate;

    // Outputs are judged only once every reset has acted on a state that may start at random.
    wait_cycles(30);
    outputs_judged = 1;
    trace_judged = 1;
    ring_judged = 1;
    wait_cycles(10);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    trace_rst_n = 1;
    trace_in_reset = 0;
    trace_release_cycle = trace_cycle;
    ring_rst_n = 1;
    ring_in_reset = 0;
    wait_cycles(20);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    ring_read(ADDR_HOLD_DEPTH, value);
    if (value != 32)
      fail($sformatf("HOLD_DEPTH reads %0d, the specification gives 32", value));
    hold_depth = value;
  endtask

  task automatic test_workload();
    int cq_count;
    int numbers[$];
    logic [31:0] matched;
    logic [31:0] flits;
    policy[2] = POLICY_CORRUPT;
    policy[18] = POLICY_CORRUPT;
    policy[3] = POLICY_DELAY;
    policy[7] = POLICY_REORDER;
    delay_cycles = 600;
    reorder_cycles = 64;
    status_value = 15'h2A5;
    overdue_cycles = 4000;
    configure(1);

    // Preload: 84 fetches of four entries, in bursts that the fetch queue takes
    for (int f = 0; f < loop_bound(6); f++) begin
      for (int k = 0; k < loop_bound(14); k++)
        up_fetch_queued();
      up_pad_to(0);
      up_send(1, f == 4 ? 60 : 0);
    end
    wait_idle(FETCH_BOUND + 8);
    while (fetch_waiting.size() > 0) begin
      @(tick);
      if (dn_queue.size() < 2)
        dn_feed();
    end
    wait_idle(INSERT_BOUND + 8);
    check_counters("after preload");

    // Measured phase at line rate
    window_start = cycle + 24;
    run_traffic(120, 0, cq_count);
    begin
      int late_count;
      run_traffic(120, 1, late_count);
      cq_count += late_count;
    end
    window_end = cycle + 16;
    up_send(1);
    wait_idle(40);
    $display("FIGURE up_line_rate_pct %0.1f", 100.0 * window_up_beats / (window_end - window_start));
    $display("FIGURE down_line_rate_pct %0.1f", 100.0 * window_dn_beats / (window_end - window_start));
    if (window_up_beats != window_end - window_start || window_dn_beats != window_end - window_start)
      fail("workload did not run at line rate");
    ring_read(counter_address(MATCHED), matched);
    $display("FIGURE matches_per_flit %0.2f", matched / 240.0);
    if (cq_count != 960 || matched != 960)
      fail($sformatf("workload matched %0d of %0d CQ writes in 240 flits", matched, cq_count));

    drain_held();
    check_counters("workload");
    check_live_entries("workload");
  endtask

  task automatic test_resets();
    int cq_count;
    logic [63:0] response;
    bit answered;
    logic [31:0] value;

    // Every bit of the time settings acts. AGE_TICK with bit 31 set ages nothing here,
    // OVERDUE_CYCLES with bit 30 set flags no ready entry, and DELAY_CYCLES with bit 30 set holds a
    // completion, which the first core reset below drops.
    begin
      int kept[$];
      int waiting[$];
      int delayed[$];
      policy[26] = POLICY_REORDER;
      policy[27] = POLICY_DELAY;
      reorder_cycles = 10;
      delay_cycles = 32'h4000_0007;
      overdue_cycles = 32'h4000_0005;
      configure(1);
      ring_write(ADDR_AGE_TICK, 32'h8000_0028);
      fetch_commands(25, 1, kept);
      fetch_commands(26, 1, waiting);
      fetch_commands(27, 1, delayed);
      remove_from_pool({kept, waiting, delayed});
      wait_cycles(6 * 128);
      up_pad_to(0);
      void'(up_cq_write(waiting[0]));
      void'(up_cq_write(delayed[0]));
      up_send(1);
      wait_idle(100);
      ring_read(ADDR_STATUS, value);
      if (value[15:8] != 0)
        fail($sformatf("STATUS shows %0d overdue entries with OVERDUE_CYCLES %h", value[15:8], overdue_cycles));
      up_pad_to(0);
      void'(up_cq_write(kept[0]));
      up_send(1, 4);
      wait_idle(20);
      ring_write(ADDR_AGE_TICK, 0);
      check_counters("time settings");
    end
    configure(0);
    run_traffic(30, 2, cq_count);

    // Core reset in mid-traffic, with a ring read across it
    fork
      begin
        ring_access(0, ADDR_SQ_BASE, 0, response, answered);
        if (!answered || response[15:8] != 8'hC1)
          fail($sformatf("ring read across a core reset answered %h", response[15:8]));
      end
      begin
        int sent = ring_frames_sent;
        wait (ring_frames_sent == sent + 1);
        #5.2;
        core_reset(6);
        run_traffic(20, 2, cq_count);
      end
    join

    // Access in the first cycle after the core reset ends
    wait_idle(4);
    @(tick);
    core_rst_n = 0;
    core_in_reset = 1;
    core_assert_cycle = cycle;
    bench_core_reset();
    up_send(1);
    dn_feed();
    up_hold = 1;
    dn_hold = 1;
    wait_cycles(30);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    up_hold = 0;
    dn_hold = 0;
    fork
      begin
        ring_access(0, ADDR_CONTROL, 0, response, answered);
        if (answered && response[15:8] == 8'h81 && response[63:32] != 0)
          fail("CONTROL not at its reset value after core reset");
      end
      run_traffic(40, 2, cq_count);
    join
    expect_register(ADDR_CONTROL, 0, "CONTROL after core reset");
    expect_register(ADDR_SQ_BASE, 0, "SQ_BASE after core reset");

    // Quiet core reset clears every counter
    wait_idle(40);
    core_reset(20);
    wait_cycles(20);
    check_counters("after core reset");

    // Short core reset during a ring read
    configure(0);
    run_traffic(4, 2, cq_count);
    fork
      ring_access(0, ADDR_ID, 0, response, answered);
      begin
        int sent = ring_frames_sent;
        wait (ring_frames_sent == sent + 1);
        #5.2;
        core_reset(3);
      end
    join
    if (!answered || response[15:8] != 8'hC1)
      fail($sformatf("ring read across a short core reset answered %h", response[15:8]));
    expect_register(ADDR_ID, ID_VALUE, "ID after a short core reset");
    configure(0);

    // Trace reset in mid-traffic
    fork
      run_traffic(40, 2, cq_count);
      begin
        #20.3;
        trace_reset(10.0);
      end
    join
    if (trace_beats == 0)
      fail("no trace beat was checked");

    // Trace reset asserted before an edge, with beats in both stages
    begin
      bit found = 0;
      while (!found) begin
        @(negedge trace_clk);
        #0.1;
        found = trace_valid_history[0] && trace_valid_history[1];
      end
    end
    trace_reset(3.0);

    // Ring reset during a request, then an access in its first cycle
    fork
      begin
        ring_access(0, ADDR_ID, 0, response, answered, 40);
        if (answered)
          fail("a ring request cut by ring reset was answered");
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 0;
        ring_in_reset = 1;
        ring_assert_cycle = ring_cycle;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
        ring_in_reset = 0;
      end
    join
    wait (ring_rst_n == 1);
    ring_access(0, ADDR_ID, 0, response, answered, 40);
    if (answered && (response[15:8] != 8'h81 || response[63:32] != ID_VALUE))
      fail($sformatf("first ring access after ring reset answered %h", response));
    expect_register(ADDR_ID, ID_VALUE, "ID after ring reset");

    // Forwarding, unmapped addresses and read-only registers
    ring_frames = {};
    ring_send({32'h1234_5678, 16'h0004, 8'h02, 8'h01});
    repeat (4) @(negedge ring_clk);
    if (ring_frames.size() != 1 || ring_frames[0] != {32'h1234_5678, 16'h0004, 8'h02, 8'h00})
      fail("request with hop count 1 not forwarded with count 0");
    ring_access(0, 16'h0700, 0, response, answered);
    if (!answered || response[15:8] != 8'hC1)
      fail("unmapped address not answered with an error");
    ring_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    ring_send({32'h0, 16'h0000, 8'h01, 8'h00}, 5);
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() != 0)
      fail("short frame answered");

    // Unknown command and unaligned address
    ring_send({32'h0, ADDR_ID, 8'h03, 8'h00});
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() != 1 || ring_frames[0] !== {32'h0, ADDR_ID, 8'hC3, 8'h00})
      fail("unknown ring command not answered with an error");
    ring_access(0, ADDR_CONTROL + 2, 0, response, answered);
    if (!answered || response[15:8] != 8'hC1 || response[63:32] != 0)
      fail($sformatf("unaligned ring read answered %h", response));

    // A frame for this node while its request is open is dropped, and the response waits for it
    ring_send({32'h0, ADDR_ID, 8'h01, 8'h00});
    ring_send({32'h0, ADDR_HOLD_DEPTH, 8'h01, 8'h00});
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() != 1 || ring_frames[0] !== {ID_VALUE, ADDR_ID, 8'h81, 8'h00})
      fail($sformatf("%0d responses to a request and a frame that met it", ring_frames.size()));
    expect_register(ADDR_ID, ID_VALUE, "ID after a dropped frame");
    ring_send({32'h0, ADDR_ID, 8'h01, 8'h00});
    ring_send({32'h1234_5678, 16'h0004, 8'h02, 8'h01});
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() != 2 || ring_frames[0] !== {32'h1234_5678, 16'h0004, 8'h02, 8'h00}
        || ring_frames[1] !== {ID_VALUE, ADDR_ID, 8'h81, 8'h00})
      fail("a response did not wait for a forwarded frame to pass");

    // Every writable bit, set and cleared
    for (int pass = 0; pass < loop_bound(2); pass++) begin
      logic [31:0] pattern = pass == 0 ? 32'hFFFF_FFFF : 32'h0;
      foreach (rw_address[i])
        ring_write(rw_address[i], pattern);
      foreach (rw_address[i])
        expect_register(rw_address[i], pattern & rw_mask[i], $sformatf("register %h", rw_address[i]));
    end
    configure(0);

    // Scan mode stops the trees while scan_clk is low
    wait_idle(20);
    scan_pause(40);

    run_traffic(10, 2, cq_count);
    wait_idle(20);
    forget(UP_OUT_OF_SEQ);
    forget(DN_OUT_OF_SEQ);
    check_counters("resets");
  endtask

  task automatic test_rate();
    int cq_count;
    logic [31:0] value;
    configure(0);
    run_traffic(10, 2, cq_count);
    for (int phase = 0; phase < loop_bound(4); phase++) begin
      fork
        run_traffic(12, 2, cq_count);
        rate_switch(1, phase, 8);
      join
      run_traffic(6, 2, cq_count);
      ring_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1)
        fail("STATUS does not show 32 GT/s");
      fork
        run_traffic(12, 2, cq_count);
        rate_switch(0, phase, 8);
      join
      run_traffic(6, 2, cq_count);
    end

    // Idle links, a PHY starting a flit eight cycles after the change
    for (int direction = 0; direction < loop_bound(2); direction++) begin
      wait_idle(30);
      up_queue.push_back(item(up_take_flit(), 7));
      dn_feed(1);
      dn_queue[0].gap = 7;
      rate_switch(direction == 0, -1, 8);
      run_traffic(6, 2, cq_count);
    end

    // SQ fetch burst just before the change
    // The fetch queue drains one a cycle and takes nothing before the burst arrives, so it holds
    // fetches until at least 64 cycles after the first beat, and the switch must wait for it.
    for (int direction = 0; direction < loop_bound(2); direction++) begin
      flit_rec first;
      wait_idle(30);
      for (int i = 0; i < loop_bound(64); i++) begin
        up_fetch_queued(1);
        if (up_position() > 55 || i == 63)
          up_pad_to(0);
      end
      up_send(5);
      first = up_queue[up_queue.size() - 5].rec;
      while (up_queue.size() != 0 || up_current != null)
        @(tick);
      rate_switch(direction == 0, -1, 0);
      if (rate_follow_cycle - first.drive_cycle <= 64)
        fail($sformatf("rate_ack followed rate_sel %0d cycles after 64 SQ fetches began, %s",
                       rate_follow_cycle - first.drive_cycle, "before the fetch queue could drain"));
      run_traffic(6, 2, cq_count);
    end

    // Queue-state writes and command inserts just before the change: two host flits of eleven
    // doorbells each, then one with four SQ entries. Nothing queued crosses the switch, so every
    // doorbell is applied and the commands are in the table for the first flit after it.
    for (int direction = 0; direction < loop_bound(2); direction++) begin
      int numbers[$];
      int tag;
      wait_idle(30);
      tag = up_fetch(20 + direction, 4);
      numbers = fetches_by_tag[tag].commands;
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      for (int f = 0; f < loop_bound(2); f++) begin
        for (int d = 0; d < loop_bound(11); d++)
          dn_doorbell(24 + d % 4, d % 2, 1000 * direction + 100 * f + d);
        dn_send(1);
      end
      dn_fetch_completion(tag);
      dn_send(1);
      while (dn_queue.size() != 0 || dn_current != null)
        @(tick);
      rate_switch(direction == 0, -1, 0);
      foreach (numbers[i])
        table_settle(key_of(commands[numbers[i]].queue, commands[numbers[i]].cid), rate_follow_cycle);
      remove_from_pool(numbers);
      up_pad_to(0);
      foreach (numbers[i])
        void'(up_cq_write(numbers[i]));
      up_send(1);
      wait_idle(20);
      for (int q = 0; q < loop_bound(4); q++) begin
        logic [31:0] value;
        int last = q + 4 * ((10 - q) / 4);
        ring_read(ADDR_QSTATE + 16'(8 * (24 + q)), value);
        if (value[16 * (q % 2) +: 16] != 16'(1000 * direction + 100 + last))
          fail($sformatf("QSTATE_LO[%0d] reads %h after a rate switch, the last doorbell wrote %0d", 24 + q,
                         value, 1000 * direction + 100 + last));
      end
      run_traffic(6, 2, cq_count);
    end

    // Core reset with 32 GT/s selected
    wait_idle(20);
    rate_sel = 1;
    core_reset(10);
    up_hold = 1;
    dn_hold = 1;
    for (int i = 0; i < 400 && phy_rate !== 1'b1; i++)
      @(tick);
    if (rate_ack !== 1'b1)
      fail("rate_ack did not follow rate_sel after core reset");
    @(tick);
    up_hold = 0;
    dn_hold = 0;
    configure(0);
    run_traffic(10, 2, cq_count);
    wait_idle(20);
    forget(UP_OUT_OF_SEQ);
    check_counters("rate");
  endtask

  task automatic test_replay();
    int numbers[$];
    int cq_count;
    int first;
    up_next_fsn = 1000;
    policy[5] = POLICY_REORDER;
    policy[6] = POLICY_CORRUPT;
    reorder_cycles = 60;
    status_value = 15'h1F1;
    configure(1);
    fetch_commands(5, 8, numbers);
    remove_from_pool(numbers);
    begin
      int more[$];
      fetch_commands(6, 8, more);
      remove_from_pool(more);
      numbers = {numbers, more};
    end

    // Device-timed replay of changed flits, go-back-N then selective, across the wrap
    host_ack_enable = 0;
    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    void'(up_cq_write(numbers[8]));
    void'(up_cq_write(numbers[1]));
    up_send(1);
    first = (up_next_fsn + 1023) % 1024;
    up_send(24);
    wait_idle(20);
    device_replay(first, 26);
    wait_idle(20);
    go_back_n = 0;
    device_replay(first, 1);
    replay_error[first] = 1;
    device_replay(first, 1);
    wait_idle(20);
    foreach (cq_writes[serial])
      if (cq_writes[serial].inserted > 0 && up_sent[entry_fsn[serial]] != null) begin
        replay_error[entry_fsn[serial]] = 1;
        device_replay(entry_fsn[serial], 1);
        device_replay(entry_fsn[serial], 1);
      end
    wait_idle(20);
    go_back_n = 1;
    host_ack_enable = 1;
    host_ack_dirty = 1;
    up_send(2);
    wait_idle(ACK_SETTLE);

    // A failed flit, then a clean one that starts mid-TLP
    up_pad_to(50);
    up_background(1);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6}));
    up_queue.push_back(item(up_take_flit(2)));
    void'(up_cq_write(numbers[9]));
    void'(up_cq_write(numbers[2]));
    void'(up_cq_write(numbers[10]));
    up_send(3);
    wait_idle(80);
    drain_held();

    // Selective replay of a bad flit
    go_back_n = 0;
    up_pad_to(0);
    void'(up_cq_write(numbers[11]));
    up_queue.push_back(item(up_take_flit(2)));
    void'(up_cq_write(numbers[12]));
    void'(up_cq_write(numbers[3]));
    up_send(4);
    wait_idle(80);
    go_back_n = 1;
    drain_held();

    // ACK held just below a changed flit: its entry stays live and a replay repeats the change
    while ((up_next_fsn + 1023) % 1024 & 32)
      up_send(1);
    wait_idle(ACK_SETTLE);
    host_ack_ceiling = host_last_accepted;
    up_pad_to(0);
    void'(up_cq_write(numbers[13]));
    up_send(1);
    first = (up_next_fsn + 1023) % 1024;
    up_send(2);
    check_live_entries("ACK held");
    device_replay(first, 1);
    wait_idle(20);
    host_ack_ceiling = -1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);
    check_counters("replay");
    check_live_entries("replay");
  endtask

  // A corrupted CQ write at DW 0 of flit F and one that crosses from F into G, whose status is
  // corrupted in G, with a passed one between them. F reaches the host damaged. Before the host's
  // NAK goes out, the queue's policy turns to pass and both keys are fetched again. The replays
  // of F and G then come corrected once each and clean otherwise: the clean copies must carry the
  // corrupted status from their entries, and the keys must stay in the table for their second
  // completions.
  task automatic test_replay_corrupt();
    int numbers[$];
    int passed[$];
    int again[$];
    int first;
    int tag;
    policy[6] = POLICY_CORRUPT;
    status_value = 15'h2A5;
    configure(1);
    fetch_commands(6, 2, numbers);
    remove_from_pool(numbers);
    fetch_commands(8, 1, passed);
    remove_from_pool(passed);
    show_counters("replay corrupt before:", '{MATCHED, UNMATCHED, CORRUPTED});

    // First copies, ACK and NAK held back
    host_ack_enable = 0;
    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    void'(up_cq_write(passed[0]));
    up_pad_to(54);
    void'(up_cq_write(numbers[1]));
    up_send(1);
    first = (up_next_fsn + 1023) % 1024;
    host_link_errors[first] = 1;
    up_send(1);
    wait_idle(40);

    // Pass policy, and the two keys back in the table
    ring_write(ADDR_POLICY + 16'(4 * 6), POLICY_PASS);
    policy[6] = POLICY_PASS;
    tag = up_fetch(6, 2);
    again = fetches_by_tag[tag].commands;
    commands[again[0]].cid = commands[numbers[0]].cid;
    commands[again[1]].cid = commands[numbers[1]].cid;
    fetch_waiting.push_back(tag);
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    while (fetch_waiting.size() > 0) begin
      dn_feed(0);
      wait_idle(2);
    end
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(again);
    show_counters("replay corrupt after the first copies:", '{MATCHED, UNMATCHED, CORRUPTED});

    // NAK: F comes corrected and is poisoned, G is corrupted again
    replay_error[first] = 1;
    host_ack_enable = 1;
    host_ack_dirty = 1;
    wait_idle(60);

    // Device replay timer: F clean and corrupted again, G corrected and poisoned, then the NAK
    // of G brings G clean
    replay_error[(first + 1) % 1024] = 1;
    device_replay(first, seq_diff(up_next_fsn, first));
    wait_idle(ACK_SETTLE + 40);
    show_counters("replay corrupt after the replays:", '{MATCHED, UNMATCHED, CORRUPTED, REPLAYS_REPEATED,
                                                         POISONED});
    if (host_link_errors.size() != 0 || expected[REPLAYS_REPEATED] != 3 || expected[POISONED] != 2)
      fail($sformatf("replay corrupt: %0d clean copies repeated and %0d poisoned where the replays give 3 and 2",
                     expected[REPLAYS_REPEATED], expected[POISONED]));
    check_counters("replay corrupt replays");

    // Second completions of both keys
    up_pad_to(0);
    void'(up_cq_write(again[0]));
    void'(up_cq_write(again[1]));
    up_send(1, 4);
    wait_idle(ACK_SETTLE + 40);
    show_counters("replay corrupt after the second completions:", '{MATCHED, UNMATCHED, CORRUPTED});
    check_counters("replay corrupt");
    check_live_entries("replay corrupt");
  endtask

  task automatic test_errors();
    int numbers[$];
    int data_tag;
    int busy_tag;
    int cq_count;
    policy[8] = POLICY_CORRUPT;
    policy[9] = POLICY_REORDER;
    reorder_cycles = 40;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(8, 8, numbers);
    remove_from_pool(numbers);

    // Uncorrectable and correctable flits with matching completions
    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    void'(up_cq_write(numbers[1]));
    up_queue.push_back(item(up_take_flit(2)));
    void'(up_cq_write(numbers[2]));
    void'(up_cq_write(numbers[3]));
    up_queue.push_back(item(up_take_flit(1)));
    void'(up_cq_write(numbers[4]));
    up_queue.push_back(item(up_take_flit(4)));
    up_send(2);
    wait_idle(80);
    void'(up_cq_write(numbers[2]));
    void'(up_cq_write(numbers[3]));
    void'(up_cq_write(numbers[0]));
    up_send(2);
    wait_idle(80);

    // Lookups from flits that are not changeable clear no way of a full set, whichever way is
    // looked up first. The errors lie in the FEC bytes, so that the early parse sees every key
    // as sent.
    begin
      int full_set[$];
      fetch_in_set(8, 90, 4, full_set);
      up_pad_to(0);
      for (int first = 0; first < loop_bound(4); first++) begin
        for (int k = 0; k < loop_bound(4); k++)
          void'(up_cq_write(full_set[(first + k) % 4]));
        up_queue.push_back(item(up_take_flit(first % 2 == 0 ? 3 : 5)));
      end
      foreach (full_set[i])
        void'(up_cq_write(full_set[i]));
      up_send(1, 8);
      wait_idle(80);
    end

    // Correctable, uncorrectable and replayed host flits carrying SQ entries
    begin
      int tags[$];
      for (int i = 0; i < loop_bound(3); i++) begin
        tags.push_back(up_fetch(9, 2));
      end
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      dn_background(40);
      dn_send(1, 0, 4);
      dn_fetch_completion(tags[0]);
      dn_send(1, 0, 1);
      dn_fetch_completion(tags[1]);
      dn_send(1, 0, 2);
      dn_queue.push_back(item(dn_replay_copy((dn_next_fsn + 1023) % 1024)));
      dn_fetch_completion(tags[2]);
      dn_send(1);
      dn_queue.push_back(item(dn_replay_copy((dn_next_fsn + 1023) % 1024)));
      wait_idle(INSERT_BOUND + 8);
      foreach (tags[t])
        foreach (fetches_by_tag[tags[t]].commands[i]) begin
          void'(up_cq_write(fetches_by_tag[tags[t]].commands[i]));
          void'(up_cq_write(fetches_by_tag[tags[t]].commands[i]));
        end
      remove_from_pool(fetches_by_tag[tags[0]].commands);
      remove_from_pool(fetches_by_tag[tags[1]].commands);
      remove_from_pool(fetches_by_tag[tags[2]].commands);
      up_send(3);
      wait_idle(80);
    end

    // Data reads whose tags share their low seven bits with SQ fetches
    begin
      int fetch_tag = up_fetch(8, 2);
      dw_queue_t data;
      up_add(tlp_read(DATA_BASE, 128, 14'(fetch_tag + 128), 16'h0100));
      busy_tag = up_fetch(8, 1, fetch_tag + 256);
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      for (int i = 0; i < 128; i++)
        data.push_back(i == 0 || i == 16 ? {16'(commands[fetches_by_tag[fetch_tag].commands[0]].cid), 16'h1} : 32'(i));
      dn_add(tlp_completion(14'(fetch_tag + 128), 512, 16'h0100, data));
      dn_fetch_completion(fetch_tag);
      dn_send(2);
      dn_fetch_completion(busy_tag);
      dn_send(1);
      wait_idle(INSERT_BOUND + 8);
      foreach (fetches_by_tag[fetch_tag].commands[i])
        void'(up_cq_write(fetches_by_tag[fetch_tag].commands[i]));
      void'(up_cq_write(fetches_by_tag[busy_tag].commands[0]));
      remove_from_pool(fetches_by_tag[fetch_tag].commands);
      up_send(1);
      wait_idle(80);
    end
    drain_held();
    check_counters("errors");
    check_live_entries("errors");
  endtask

  // Corrected errors in the DLP of a device or host flit. Each section fails on a block that
  // takes the payload flag, the ALIGNED flag, the FSN, the ACK_VALID flag or the ACK of a corrected
  // flit from its received bytes. Every errored flit is followed by a gap, so that the early parse
  // starts the next flit from the main state. The masked FSN and ACKN sections run twice, with a
  // mask drawn from the seed and then its complement, so that every bit of the FSN of either
  // direction and of ACKN is flipped once.
  task automatic test_dlp();
    int numbers[$];
    int held[$];
    int tag;
    int changed;
    int serial;
    flit_rec rec;
    flit_rec bad;
    logic [9:0] device_mask = 10'($urandom_range(1, 1022));
    logic [9:0] host_mask = 10'($urandom_range(1, 1022));
    logic [9:0] ack_mask = 10'($urandom_range(1, 1022));
    logic [9:0] device_flipped = 0;
    logic [9:0] host_flipped = 0;
    logic [9:0] ack_flipped = 0;
    policy[9] = POLICY_CORRUPT;
    policy[10] = POLICY_REORDER;
    status_value = 15'h0F0;
    reorder_cycles = 20;
    $display("dlp masks: device FSN %b, host FSN %b, ACKN %b, each then inverted", device_mask, host_mask,
             ack_mask);
    configure(1);
    fetch_commands(9, 14, numbers);
    remove_from_pool(numbers);
    fetch_commands(10, 1, held);
    remove_from_pool(held);

    // Device flit whose error clears PAYLOAD
    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    rec = up_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h01;
    up_queue.push_back(item(rec));
    wait_idle(20);
    void'(up_cq_write(numbers[1]));
    up_send(1, 0, 0, 1);
    wait_idle(80);

    // In-order device flit that is not aligned, whose error flips FSN bits, then an in-order flit
    // that is not aligned. Read with any other FSN, the first is older or newer than expected and
    // so is not parsed, and the second is then newer than expected.
    for (int pass = 0; pass < loop_bound(2); pass++) begin
      logic [9:0] mask = pass == 0 ? device_mask : ~device_mask;
      wait_idle(20);
      void'(up_cq_write(numbers[2 + 6 * pass]));
      rec = up_take_flit(7, 1);
      flip_field(rec, 237, mask);
      up_queue.push_back(item(rec));
      wait_idle(20);
      if (fsn_of(rec.sent) != (rec.fsn ^ mask) || is_aligned(rec.sent) || up_expected != (rec.fsn + 1) % 1024)
        fail($sformatf("dlp: device flit %0d is aligned, was not the expected one, or its error gives FSN %0d, not %0d",
                       rec.fsn, fsn_of(rec.sent), rec.fsn ^ mask));
      device_flipped |= 10'(fsn_of(rec.sent) ^ rec.fsn);
      void'(up_cq_write(numbers[3 + 6 * pass]));
      up_send(1, 0, 0, 1);
      wait_idle(80);
    end

    // Device flit after a bad one, whose error clears ALIGNED, then an in-order flit that is not
    // aligned. Only an aligned flit puts the block back in step after the bad one, so the flit
    // that follows is changed only when the aligned flit was taken.
    bad = up_take_flit(2);
    up_queue.push_back(item(bad));
    rec = up_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h02;
    up_queue.push_back(item(rec, 2));
    void'(up_cq_write(numbers[5]));
    up_send(1, 2, 0, 1);
    wait_idle(80);
    if (verdict_of(bad.sent) != VERDICT_BAD || !is_aligned(rec.data) || is_aligned(rec.sent))
      fail($sformatf("dlp: device flit %0d does not follow a bad flit with ALIGNED cleared by the error",
                     rec.fsn));

    // Device flit after a bad one, whose error sets ALIGNED, then an in-order flit that is not
    // aligned
    bad = up_take_flit(2);
    up_queue.push_back(item(bad));
    rec = up_take_flit(7, 1);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h02;
    up_queue.push_back(item(rec, 2));
    void'(up_cq_write(numbers[6]));
    up_send(1, 2, 0, 1);
    wait_idle(80);
    if (verdict_of(bad.sent) != VERDICT_BAD || is_aligned(rec.data) || !is_aligned(rec.sent))
      fail($sformatf("dlp: device flit %0d does not follow a bad flit with ALIGNED set by the error",
                     rec.fsn));

    // Host flit whose error clears PAYLOAD, carrying the SQ entries of a fetch
    while (dn_stream.size() > 0)
      dn_send(1);
    tag = up_fetch(9, 2);
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    dn_fetch_completion(tag);
    rec = dn_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h01;
    dn_queue.push_back(item(rec));
    wait_idle(INSERT_BOUND + 8);
    foreach (fetches_by_tag[tag].commands[i])
      void'(up_cq_write(fetches_by_tag[tag].commands[i]));
    remove_from_pool(fetches_by_tag[tag].commands);
    up_send(1);
    wait_idle(80);

    // In-order host flit that is not aligned, whose error flips FSN bits, carrying the SQ entries
    // of a fetch. Read with any other FSN, it is not parsed.
    for (int pass = 0; pass < loop_bound(2); pass++) begin
      logic [9:0] mask = pass == 0 ? host_mask : ~host_mask;
      tag = up_fetch(9, 2);
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      dn_fetch_completion(tag);
      rec = dn_take_flit(7, 1);
      flip_field(rec, 237, mask);
      dn_queue.push_back(item(rec));
      wait_idle(INSERT_BOUND + 8);
      if (fsn_of(rec.sent) != (rec.fsn ^ mask) || is_aligned(rec.sent) || dn_expected != (rec.fsn + 1) % 1024)
        fail($sformatf("dlp: host flit %0d is aligned, was not the expected one, or its error gives FSN %0d, not %0d",
                       rec.fsn, fsn_of(rec.sent), rec.fsn ^ mask));
      host_flipped |= 10'(fsn_of(rec.sent) ^ rec.fsn);
      foreach (fetches_by_tag[tag].commands[i])
        void'(up_cq_write(fetches_by_tag[tag].commands[i]));
      remove_from_pool(fetches_by_tag[tag].commands);
      up_send(1);
      wait_idle(80);
    end

    // Host flit after a bad one, whose error clears ALIGNED, carrying the SQ entries of a fetch
    tag = up_fetch(9, 2);
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    bad = dn_take_flit(2);
    dn_queue.push_back(item(bad));
    dn_fetch_completion(tag);
    rec = dn_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h02;
    dn_queue.push_back(item(rec, 2));
    wait_idle(INSERT_BOUND + 8);
    if (verdict_of(bad.sent) != VERDICT_BAD || !is_aligned(rec.data) || is_aligned(rec.sent))
      fail($sformatf("dlp: host flit %0d does not follow a bad flit with ALIGNED cleared by the error",
                     rec.fsn));
    foreach (fetches_by_tag[tag].commands[i])
      void'(up_cq_write(fetches_by_tag[tag].commands[i]));
    remove_from_pool(fetches_by_tag[tag].commands);
    up_send(1);
    wait_idle(80);

    // Host flit after a bad one, whose error sets ALIGNED, carrying the SQ entries of a fetch
    tag = up_fetch(9, 2);
    up_pad_to(0);
    up_send(1);
    wait_idle(FETCH_BOUND + 8);
    bad = dn_take_flit(2);
    dn_queue.push_back(item(bad));
    dn_fetch_completion(tag);
    rec = dn_take_flit(7, 1);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h02;
    dn_queue.push_back(item(rec, 2));
    wait_idle(INSERT_BOUND + 8);
    if (verdict_of(bad.sent) != VERDICT_BAD || is_aligned(rec.data) || !is_aligned(rec.sent))
      fail($sformatf("dlp: host flit %0d does not follow a bad flit with ALIGNED set by the error",
                     rec.fsn));
    foreach (fetches_by_tag[tag].commands[i])
      void'(up_cq_write(fetches_by_tag[tag].commands[i]));
    remove_from_pool(fetches_by_tag[tag].commands);
    up_send(1);
    wait_idle(80);

    // Host flit whose error raises its even ACK to a changed flit
    if (up_next_fsn % 2 == 0)
      up_send(1);
    wait_idle(ACK_SETTLE);
    host_ack_ceiling = host_last_accepted;
    up_pad_to(0);
    void'(up_cq_write(numbers[4]));
    up_send(1);
    changed = (up_next_fsn + 1023) % 1024;
    wait_idle(20);
    rec = dn_take_flit(7);
    rec.error_byte = 239;                 // ACK FSN bits 7:0
    rec.error_value = 8'h01;
    dn_queue.push_back(item(rec));
    wait_idle(ACK_SETTLE);
    if (!rec.data[8*DLP_BYTE + FLAG_ACK_VALID] || ackn_of(rec.data) != (changed + 1023) % 1024
        || ackn_of(rec.sent) != changed)
      fail($sformatf("dlp: the error turns held ACK %0d into %0d, not changed flit %0d",
                     ackn_of(rec.data), ackn_of(rec.sent), changed));
    device_replay(changed, 1);
    wait_idle(20);
    host_ack_ceiling = -1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);

    // Host flit whose error sets ACK_VALID over a changed flit, then a clean replay of that flit.
    // With ACKs turned off the host flit carries the changed FSN in ACKN and ACK_VALID clear.
    host_ack_ceiling = host_last_accepted;
    up_pad_to(0);
    void'(up_cq_write(numbers[7]));
    up_send(1);
    changed = (up_next_fsn + 1023) % 1024;
    wait_idle(20);
    host_ack_enable = 0;
    host_ack_ceiling = -1;
    rec = dn_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h04;
    dn_queue.push_back(item(rec));
    wait_idle(ACK_SETTLE);
    if (rec.data[8*DLP_BYTE + FLAG_ACK_VALID] || !rec.sent[8*DLP_BYTE + FLAG_ACK_VALID]
        || ackn_of(rec.data) != changed)
      fail($sformatf("dlp: host flit %0d does not carry ACK %0d with ACK_VALID set by the error",
                     rec.fsn, changed));
    device_replay(changed, 1);
    wait_idle(20);

    // Host flit whose error clears ACK_VALID over the same flit. No ACK follows until the live
    // entries are read, because a later ACK would free the entry on any block.
    host_ack_enable = 1;
    rec = dn_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h04;
    dn_queue.push_back(item(rec));
    wait_idle(20);
    host_ack_enable = 0;
    if (!rec.data[8*DLP_BYTE + FLAG_ACK_VALID] || rec.sent[8*DLP_BYTE + FLAG_ACK_VALID]
        || ackn_of(rec.data) != changed)
      fail($sformatf("dlp: host flit %0d does not carry ACK %0d with ACK_VALID cleared by the error",
                     rec.fsn, changed));
    check_live_entries("dlp ACK_VALID");
    host_ack_enable = 1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);

    // Host flit whose error clears ACK_VALID over a flit that took a held completion, so that
    // only the inserted entry depends on the flag
    host_ack_ceiling = host_last_accepted;
    up_pad_to(0);
    serial = up_cq_write(held[0]);
    up_send(1);
    wait_idle(20);
    drain_held();
    changed = entry_fsn.exists(serial) ? entry_fsn[serial] : -1;
    if (!cq_writes[serial].held || entry_kind[serial] != 3 || changed < 0 || live_low() != 1)
      fail($sformatf("dlp: CQ write %0d is not the only live entry, inserted into a flit", serial));
    host_ack_ceiling = changed;
    rec = dn_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h04;
    dn_queue.push_back(item(rec));
    wait_idle(20);
    host_ack_enable = 0;
    if (!rec.data[8*DLP_BYTE + FLAG_ACK_VALID] || rec.sent[8*DLP_BYTE + FLAG_ACK_VALID]
        || ackn_of(rec.data) != changed)
      fail($sformatf("dlp: host flit %0d does not carry ACK %0d with ACK_VALID cleared by the error",
                     rec.fsn, changed));
    check_live_entries("dlp ACK_VALID over an inserted entry");
    host_ack_enable = 1;
    host_ack_ceiling = -1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);

    // Two changed flits, then a host flit that acknowledges the first with an error that flips
    // ACKN bits. Read with any other ACKN, the host flit frees neither entry, or both, which the
    // live entry count shows. No ACK follows until it is read.
    for (int pass = 0; pass < loop_bound(2); pass++) begin
      logic [9:0] mask = pass == 0 ? ack_mask : ~ack_mask;
      wait_idle(ACK_SETTLE);
      host_ack_ceiling = host_last_accepted;
      up_pad_to(0);
      serial = up_cq_write(numbers[10 + 2 * pass]);
      up_send(1);
      up_pad_to(0);
      void'(up_cq_write(numbers[11 + 2 * pass]));
      up_send(1);
      changed = (up_next_fsn + 1022) % 1024;
      wait_idle(20);
      if (live_low() != 2 || entry_kind[serial] != 2 || entry_kind[serial + 1] != 2
          || entry_fsn[serial] != changed || entry_fsn[serial + 1] != (changed + 1) % 1024)
        fail($sformatf("dlp: changed flits %0d and %0d are not the only live entries", changed,
                       (changed + 1) % 1024));
      host_ack_ceiling = changed;
      rec = dn_take_flit(7);
      flip_field(rec, 239, mask);
      dn_queue.push_back(item(rec));
      wait_idle(20);
      host_ack_enable = 0;
      if (!rec.data[8*DLP_BYTE + FLAG_ACK_VALID] || ackn_of(rec.data) != changed
          || ackn_of(rec.sent) != (changed ^ mask))
        fail($sformatf("dlp: host flit %0d does not acknowledge flit %0d with an error giving ACKN %0d",
                       rec.fsn, changed, changed ^ mask));
      ack_flipped |= 10'(ackn_of(rec.sent) ^ ackn_of(rec.data));
      check_live_entries("dlp ACKN");
      host_ack_enable = 1;
      host_ack_ceiling = -1;
      host_ack_dirty = 1;
      up_send(1);
    end
    wait_idle(ACK_SETTLE);
    if (device_flipped != '1 || host_flipped != '1 || ack_flipped != '1)
      fail($sformatf("dlp: the errors flipped device FSN bits %b, host FSN bits %b and ACKN bits %b",
                     device_flipped, host_flipped, ack_flipped));
    check_counters("dlp");
    check_live_entries("dlp");
  endtask

  function automatic flit_rec dn_replay_copy(int fsn);
    flit_rec copy = new_rec();
    copy.original = dn_sent[fsn];
    copy.commands = dn_sent[fsn].commands;
    copy.doorbells = dn_sent[fsn].doorbells;
    copy.fsn = fsn;
    copy.payload = 1;
    copy.replay = 1;
    return copy;
  endfunction

  task automatic test_table();
    int numbers[$];
    int same_set[$];
    int cq_count;
    logic [31:0] value;
    policy[12] = POLICY_CORRUPT;
    status_value = 15'h3C3;
    configure(1);

    // Six commands in one set: two evictions from way 0
    for (int n = 0; n < loop_bound(6); n++) begin
      int number = new_command(12);
      commands[number].cid = 16'h0100 * n + (n * 2);
      while (set_of(key_of(12, commands[number].cid)) != 17)
        commands[number].cid++;
      same_set.push_back(number);
    end
    begin
      fetch_rec fetch = new();
      int tag = 14'h1ABC;
      fetch.tag = tag;
      fetch.queue = 12;
      fetch.index = 0;
      fetch.length = 96;
      fetch.commands = same_set;
      fetch.drx_cycle = -1;
      fetches_by_tag[tag] = fetch;
      foreach (same_set[i])
        commands[same_set[i]].fetch_tag = tag;
      up_add(tlp_read({SQ_BASE[63:22], 6'd12, 10'd0, 6'b0}, 96, 14'(tag), 16'h0100), -1, tag);
      up_pad_to(0);
      up_send(1);
      fetch_waiting.push_back(tag);
      wait_idle(FETCH_BOUND + 8);
      dn_feed(0);
      while (dn_stream.size() > 0)
        dn_send(1);
      wait_idle(INSERT_BOUND + 8);
    end
    foreach (same_set[i])
      void'(up_cq_write(same_set[i]));
    remove_from_pool(same_set);
    up_send(3);
    wait_idle(80);

    // Same key twice: one lookup hits both
    fetch_commands(12, 2, numbers);
    remove_from_pool(numbers);
    begin
      int twin = new_command(12);
      int tag = up_fetch(12, 1);
      commands[fetches_by_tag[tag].commands[0]].cid = commands[numbers[0]].cid;
      fetch_waiting.push_back(tag);
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      dn_feed(0);
      wait_idle(INSERT_BOUND + 8);
      remove_from_pool(fetches_by_tag[tag].commands);
    end
    void'(up_cq_write(numbers[0]));
    up_send(1);
    void'(up_cq_write(numbers[0]));
    up_send(1);
    wait_idle(80);

    // Ageing clears what was never looked up
    fetch_commands(13, 6, numbers);
    remove_from_pool(numbers);
    ring_write(ADDR_AGE_TICK, 40);
    wait_cycles(40 + 5 * 128);
    ring_write(ADDR_AGE_TICK, 0);
    forget(TABLE_AGED);
    foreach (way_valid[s, w])
      way_valid[s][w] = 0;
    void'(up_cq_write(numbers[0]));
    up_send(1);
    wait_idle(80);
    fetch_commands(12, 4, numbers);
    remove_from_pool(numbers);
    foreach (numbers[i])
      void'(up_cq_write(numbers[i]));
    up_send(1);
    wait_idle(80);
    ring_read(counter_address(TABLE_AGED), value);
    if (value < 6)
      fail($sformatf("TABLE_AGED reads %0d after six commands aged out", value));

    // A full set evicts its oldest way, here way 1 and not the lowest
    ring_write(ADDR_POLICY + 4 * 15, POLICY_CORRUPT);
    policy[15] = POLICY_CORRUPT;
    ring_write(ADDR_AGE_TICK, 500);
    begin
      int age_on = cycle;
      int older[$];
      int younger[$];
      fetch_in_set(15, 40, 2, older);
      if (cycle > age_on + 300)
        fail("commands for the age eviction case were inserted too late");
      void'(up_cq_write(older[0]));
      up_send(1);
      wait_idle(20);
      wait_cycles(age_on + 500 + 140 - cycle);
      table_age();
      fetch_in_set(15, 40, 4, younger);
      ring_write(ADDR_AGE_TICK, 0);
      void'(up_cq_write(older[1]));
      foreach (younger[i])
        void'(up_cq_write(younger[i]));
      up_send(2);
      wait_idle(80);
    end

    // Lookup of a cleared key at the edge its way is rewritten, swept over the offsets
    for (int offset = 0; offset < loop_bound(40); offset += 3) begin
      int old_numbers[$];
      int fresh;
      int tag;
      fetch_commands(14, 1, old_numbers);
      remove_from_pool(old_numbers);
      void'(up_cq_write(old_numbers[0]));
      up_send(1);
      wait_idle(20);
      fresh = new_command(14);
      commands[fresh].cid = commands[old_numbers[0]].cid ^ 16'h8000;
      while (set_of(key_of(14, commands[fresh].cid)) != set_of(key_of(14, commands[old_numbers[0]].cid)))
        commands[fresh].cid++;
      tag = up_fetch(14, 1);
      commands[fetches_by_tag[tag].commands[0]].cid = commands[fresh].cid;
      fetch_waiting.push_back(tag);
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      dn_feed(0);
      void'(up_cq_write(old_numbers[0]));
      up_queue.push_back(item(up_take_flit(), offset));
      wait_idle(INSERT_BOUND + 8);
      void'(up_cq_write(fetches_by_tag[tag].commands[0]));
      remove_from_pool(fetches_by_tag[tag].commands);
      up_send(1);
      wait_idle(20);
    end

    // Bursts: 64 SQ fetches back to back and two flits of eleven doorbells
    for (int i = 0; i < loop_bound(64); i++) begin
      up_fetch_queued(1);
      if (up_position() > 55 || i == 63)
        up_pad_to(0);
    end
    up_send(5);
    for (int f = 0; f < loop_bound(2); f++) begin
      for (int d = 0; d < loop_bound(11); d++)
        dn_doorbell(20 + d % 4, d % 2, 100 * f + d);
      dn_send(1);
    end
    wait_idle(FETCH_BOUND + 8);
    while (fetch_waiting.size() > 0) begin
      dn_feed(0);
      wait_idle(2);
    end
    wait_idle(80);
    expect_register(ADDR_QSTATE + 8 * 20, {16'd0, 16'd108}, "QSTATE_LO[20]");

    // Reads back to back from DW 1, across beats and flits, so that a beat carries parts of five
    // reads: the one whose header it completes, three whole and one that runs into the next beat.
    // Every read must be recorded and its commands inserted, with no drop.
    begin
      int touching[int];
      int records[int];
      int widest = 0;
      int busiest = 0;
      up_pad_to(1);
      for (int i = 0; i < loop_bound(48); i++) begin
        int start = up_stream.size();
        up_fetch_queued(1);
        for (int b = beat_of_dw(start); b <= fetch_record_beat(start); b++)
          touching[b] = touching.exists(b) ? touching[b] + 1 : 1;
        records[fetch_record_beat(start)] = records.exists(fetch_record_beat(start))
                                            ? records[fetch_record_beat(start)] + 1 : 1;
      end
      foreach (touching[b])
        if (touching[b] > widest)
          widest = touching[b];
      foreach (records[b])
        if (records[b] > busiest)
          busiest = records[b];
      if (widest != 5 || busiest != FETCH_RECORDS_PER_BEAT)
        fail($sformatf("bench: the read burst carries at most %0d reads and records %0d in a beat",
                       widest, busiest));
      up_pad_to(0);
      while (up_stream.size() > 0)
        up_send(1);
      wait_idle(FETCH_BOUND + 8);
      while (fetch_waiting.size() > 0) begin
        dn_feed(0);
        wait_idle(2);
      end
      wait_idle(INSERT_BOUND + 8);
    end
    check_counters("table");
  endtask

  task automatic test_straddle();
    int numbers[$];
    int cq_count;
    logic [31:0] value;
    policy[9] = POLICY_CORRUPT;
    policy[10] = POLICY_REORDER;
    status_value = 15'h555;
    reorder_cycles = 40;
    configure(1);
    fetch_commands(9, 72, numbers);
    remove_from_pool(numbers);

    // One CQ write at every start DW of every beat, and across the flit boundary
    for (int start = 0; start < dw_count; start++) begin
      up_pad_to(start);
      void'(up_cq_write(numbers[start]));
      up_send(1);
      if (start >= 52)
        up_send(1);
    end

    // Four from DW 0 and a fifth
    up_pad_to(0);
    for (int k = 59; k < 64; k++)
      void'(up_cq_write(numbers[k]));
    up_send(1);
    up_pad_to(32);
    for (int k = 64; k < 68; k++)
      void'(up_cq_write(numbers[k]));
    up_send(2);
    wait_idle(80);
    check_counters("straddle");

    // Crossing CQ writes whose next flit comes after a gap, or corrected
    up_pad_to(54);
    void'(up_cq_write(numbers[68]));
    up_send(1);
    up_send(1, 3);
    wait_idle(80);
    ring_read(counter_address(STRADDLED), value);
    if (value !== 32'(expected[STRADDLED]))
      fail($sformatf("STRADDLED reads %0d after a crossing CQ write met a gap, bench counted %0d", value,
                     expected[STRADDLED]));
    up_pad_to(54);
    void'(up_cq_write(numbers[69]));
    up_send(1);
    up_send(1, 0, 1);
    up_send(1);
    wait_idle(80);

    // The crossing write that met the corrected flit kept its command, which its second
    // completion now finds.
    up_pad_to(0);
    void'(up_cq_write(numbers[69]));
    up_send(1, 4);
    wait_idle(80);

    // A crossing write that starts in a corrected flit counts as not changeable
    up_pad_to(54);
    void'(up_cq_write(numbers[70]));
    up_queue.push_back(item(up_take_flit(1)));
    up_send(1);
    wait_idle(80);
    check_counters("straddle after a gap and a corrected flit");

    // A held CQ write at every start DW that does not cross the flit end
    fetch_commands(10, 52, numbers);
    remove_from_pool(numbers);
    for (int start = 0; start < loop_bound(52); start++) begin
      up_pad_to(start);
      void'(up_cq_write(numbers[start]));
      up_send(1);
    end
    wait_idle(80);
    drain_held();
    check_counters("straddle with holds");
    check_live_entries("straddle with holds");
  endtask

  // Two reorders of queue 11 held from flits READY_SPACING cycles apart, with every entry free, so
  // that the first takes the lower entry. The second has REORDER_CYCLES shorter by the spacing less
  // offset, so its release time is offset cycles after the first one's. One empty flit then takes
  // both once they are ready, in ready order.
  localparam int READY_SPACING = 400;
  localparam int READY_HOLD = 600;

  task automatic ready_pair(int first_number, int second_number, int offset);
    int first;
    int second;
    flit_rec first_rec;
    flit_rec second_rec;
    bit first_ahead;
    check_live_entries("before a ready pair");
    ring_write(ADDR_REORDER_CYCLES, READY_HOLD);
    reorder_cycles = READY_HOLD;
    up_pad_to(0);
    first = up_cq_write(first_number);
    up_send(1);
    first_rec = up_queue[up_queue.size() - 1].rec;
    wait_idle(8);
    ring_write(ADDR_REORDER_CYCLES, READY_HOLD - READY_SPACING + offset);
    reorder_cycles = READY_HOLD - READY_SPACING + offset;
    if (cycle >= first_rec.drive_cycle + READY_SPACING - 1)
      fail("bench: the REORDER_CYCLES write of a ready pair came too late");
    wait_cycles(first_rec.drive_cycle + READY_SPACING - 1 - cycle);
    up_pad_to(0);
    second = up_cq_write(second_number);
    up_send(1);
    second_rec = up_queue[up_queue.size() - 1].rec;
    wait_idle(8);
    if (second_rec.drive_cycle != first_rec.drive_cycle + READY_SPACING)
      fail($sformatf("bench: the flits of a ready pair are %0d cycles apart",
                     second_rec.drive_cycle - first_rec.drive_cycle));
    if (!cq_writes[first].held || !cq_writes[second].held)
      fail("a ready pair was not held");
    wait_cycles(first_rec.drive_cycle + READY_HOLD + 60 - cycle);
    up_send(1);
    wait_idle(ACK_SETTLE + 40);
    first_ahead = ready_before(0, 0, offset, 1);
    if (cq_writes[first].inserted_fsn < 0 || cq_writes[first].inserted_fsn != cq_writes[second].inserted_fsn)
      fail($sformatf("a ready pair (offset %0d) was not inserted into one flit", offset));
    else if ((cq_writes[first].inserted_slot < cq_writes[second].inserted_slot) != first_ahead)
      fail($sformatf("a ready pair with release times %0d cycles apart: CQ write %0d went into slot %0d and %0d into slot %0d",
                     offset, first, cq_writes[first].inserted_slot, second, cq_writes[second].inserted_slot));
  endtask

  task automatic test_hold();
    int numbers[$];
    logic [31:0] value;
    int cq_count;
    policy[10] = POLICY_DELAY;
    policy[11] = POLICY_REORDER;
    policy[12] = POLICY_CORRUPT;
    delay_cycles = 300;
    reorder_cycles = 80;
    status_value = 15'h7E7;
    overdue_cycles = 30;
    configure(1);

    // Ready order of two held entries whose release times coincide or lie a cycle apart
    begin
      int pair[$];
      fetch_commands(11, 6, pair);
      remove_from_pool(pair);
      for (int step = 0; step < loop_bound(3); step++)
        ready_pair(pair[2 * step], pair[2 * step + 1], step == 0 ? 0 : step == 1 ? -1 : 1);
    end

    // Reorder and delay in one flit, released into later ones
    fetch_commands(11, 4, numbers);
    remove_from_pool(numbers);
    begin
      int delayed[$];
      fetch_commands(10, 2, delayed);
      remove_from_pool(delayed);
      up_pad_to(0);
      void'(up_cq_write(numbers[0]));
      void'(up_cq_write(delayed[0]));
      void'(up_cq_write(numbers[1]));
      void'(up_cq_write(numbers[2]));
      up_send(1);
      for (int i = 0; i < loop_bound(120); i++)
        up_send(1, 2);
      wait_idle(40);
    end
    expect_register(ADDR_QSTATE + 8 * 11 + 4, {14'b0, 2'(POLICY_REORDER), 16'(commands[numbers[2]].cid)},
                    "QSTATE_HI[11]");

    // Depth one with only non-payload flits behind it, then a host register read
    up_pad_to(0);
    void'(up_cq_write(numbers[3]));
    up_send(1);
    up_send_idle(40);
    wait_idle(reorder_cycles + overdue_cycles + hold_depth + 60);
    ring_read(ADDR_STATUS, value);
    if (value[15:8] != 1)
      fail($sformatf("STATUS shows %0d overdue entries, expected 1", value[15:8]));
    dn_add(tlp_read(DATA_BASE + 64'h100, 1, 14'h0033, 16'h0000));
    dn_send(1);
    wait_idle(10);
    up_add(tlp_completion(14'h0033, 4, 16'h0000, '{32'hFEED_0001}));
    up_send(1);
    wait_idle(ACK_SETTLE + 40);
    ring_read(ADDR_STATUS, value);
    if (value[15:8] != 0)
      fail($sformatf("STATUS shows %0d overdue entries after the register read", value[15:8]));

    // Hold full: four more reorders than entries
    fetch_commands(11, hold_depth + 4, numbers);
    remove_from_pool(numbers);
    ring_write(ADDR_REORDER_CYCLES, 600);
    reorder_cycles = 600;
    for (int f = 0; f < hold_depth / 4 + 1; f++) begin
      up_pad_to(0);
      for (int k = 0; k < loop_bound(4); k++)
        void'(up_cq_write(numbers[4*f + k]));
      up_pad_to(0);
      up_send(1);
    end
    wait_idle(20);
    ring_read(ADDR_STATUS, value);
    if (value[23:16] != hold_depth)
      fail($sformatf("STATUS shows %0d live entries with every entry held", value[23:16]));
    wait_cycles(600);
    drain_held(60);

    // Single holds at low occupancy after every entry has been used: each completion is
    // inserted once, however often its entry has been reused
    fetch_commands(11, 80, numbers);
    remove_from_pool(numbers);
    ring_write(ADDR_REORDER_CYCLES, 16);
    reorder_cycles = 16;
    foreach (numbers[i]) begin
      up_pad_to(0);
      void'(up_cq_write(numbers[i]));
      up_pad_to(0);
      up_send(1, 46);
    end
    wait_idle(40);
    drain_held(20);

    // Doorbells reach the queue state
    dn_doorbell(10, 0, 7);
    dn_doorbell(10, 1, 3);
    dn_send(1);
    wait_idle(60);
    expect_register(ADDR_QSTATE + 8 * 10, {16'd3, 16'd7}, "QSTATE_LO[10]");
    check_counters("hold");
    check_live_entries("hold");
  endtask

  // SET SWEEP
  int sweep[int];                         // command number by round * 128 + set

  // One command per set, inserted in set order with one SQ entry a flit, so that the insert
  // stage idles between inserts.
  task automatic fill_sets(int queue, int round);
    int numbers[$];
    int tags[$];
    for (int group = 0; group < loop_bound(32); group++) begin
      int tag = up_fetch(queue, 4);
      tags.push_back(tag);
      foreach (fetches_by_tag[tag].commands[i]) begin
        int number = fetches_by_tag[tag].commands[i];
        int set = 4 * group + i;
        commands[number].cid = (16'h0100 + round) << 7;
        while (set_of(key_of(queue, commands[number].cid)) != set)
          commands[number].cid++;
        sweep[128 * round + set] = number;
        numbers.push_back(number);
      end
      if (up_position() > 55)
        up_pad_to(0);
    end
    up_pad_to(0);
    while (up_stream.size() > 0)
      up_send(1);
    wait_idle(FETCH_BOUND + 8);
    foreach (tags[t]) begin
      fetch_rec fetch = fetches_by_tag[tags[t]];
      for (int k = 0; k < fetch.commands.size(); k++) begin
        dn_add(tlp_completion(14'(fetch.tag), 4 * fetch.length - 64 * k, 16'h0100,
                              sq_entries(fetch, k, 1)), fetch.commands[k]);
        dn_send(1);
      end
    end
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
  endtask

  localparam int AGE_PERIOD = 800;

  // Ageing is turned off between steps, so the period leaves room for two ring writes.
  task automatic age_steps(int steps);
    int on_early;
    int on_late;
    wait_idle(8);
    on_early = cycle;
    ring_write(ADDR_AGE_TICK, AGE_PERIOD);
    on_late = cycle;
    wait_cycles(on_late + steps * AGE_PERIOD + 128 + 16 - cycle);
    ring_write(ADDR_AGE_TICK, 0);
    if (cycle >= on_early + (steps + 1) * AGE_PERIOD)
      fail("bench: ageing was turned off too late to count its steps");
    repeat (steps)
      table_age();
  endtask

  task automatic look_up(int numbers[$], int gap);
    for (int i = 0; i < numbers.size(); i += 4) begin
      up_pad_to(0);
      for (int k = i; k < i + 4 && k < numbers.size(); k++)
        void'(up_cq_write(numbers[k]));
      up_pad_to(0);
      up_send(1, gap);
    end
    wait_idle(80);
  endtask

  task automatic test_sets();
    int gone[$];
    int kept[$];
    policy[16] = POLICY_CORRUPT;
    status_value = 15'h4B4;
    configure(1);

    // Four rounds fill every set with ages 3, 2, 1 and 0 in ways 0 to 3
    for (int r = 0; r < loop_bound(4); r++) begin
      fill_sets(16, r);
      if (r < 3)
        age_steps(1);
    end

    // Two more rounds evict the oldest way of each set, way 0 and then way 1
    fill_sets(16, 4);
    fill_sets(16, 5);

    // Three steps: round 2 ages out and every other way reaches age 3
    age_steps(3);

    // Rounds 1 and 2 miss; rounds 3 to 5 hit once, then miss
    for (int s = 0; s < loop_bound(128); s++) begin
      gone.push_back(sweep[128 + s]);
      gone.push_back(sweep[256 + s]);
      for (int r = 3; r < 6; r++)
        kept.push_back(sweep[128 * r + s]);
    end
    look_up(gone, 0);
    look_up(kept, 20);
    look_up(kept, 0);
    check_counters("sets");
    check_live_entries("sets");
  endtask

  // EARLY FRAMING CASES
  // The cases of the review of the early key framing. review_desync and review_dlp are listed runs.
  task automatic show_counters(string label, counter_t shown[$]);
    logic [31:0] value;
    string line = label;
    foreach (shown[i]) begin
      ring_read(counter_address(shown[i]), value);
      line = {line, $sformatf(" %s %0d", shown[i].name(), value)};
    end
    $display("%s", line);
  endtask

  // A corrected flit whose one error sets a TLP length to 0 (1,024 DW) in the received bytes,
  // then 20 clean flits with no gap, each with CQ writes of a corrupt-policy queue. The early parse
  // starts flits 1 to 17 from another state. Flits 1 and 18 carry four CQ writes in beats 0 and 1,
  // flit 3 ends with one that crosses into flit 4, and a completion held just before flit 0 is
  // ready while the desynchronised flits pass.
  task automatic test_review_desync();
    int numbers[$];
    int held[$];
    int next = 1;
    flit_rec rec;
    int kind;
    int gap_at;
    if (!$value$plusargs("review_kind=%d", kind))
      kind = 7;
    if (!$value$plusargs("review_gap_at=%d", gap_at))
      gap_at = -1;
    policy[9] = POLICY_CORRUPT;
    policy[10] = POLICY_REORDER;
    status_value = 15'h0F0;
    reorder_cycles = 24;
    configure(1);
    fetch_commands(9, 32, numbers);
    remove_from_pool(numbers);
    fetch_commands(10, 1, held);
    remove_from_pool(held);

    up_pad_to(0);
    void'(up_cq_write(held[0]));
    up_send(1);
    void'(up_cq_write(numbers[0]));
    rec = up_take_flit(kind);
    rec.error_byte = 1;                   // DW 0 bits 15:8, the length's low byte
    rec.error_value = 8'h04;
    up_queue.push_back(item(rec));
    for (int f = 1; f <= 20; f++) begin
      int writes = (f == 1 || f == 18) ? 4 : 1;
      for (int k = 0; k < writes; k++)
        void'(up_cq_write(numbers[next++]));
      if (f == 3) begin
        up_pad_to(54);
        void'(up_cq_write(numbers[next++]));
      end
      up_send(1, f == gap_at ? 1 : 0);
    end
    wait_idle(80);
    drain_held();
    show_counters("review desync:", '{MATCHED, CORRUPTED, NOT_CHANGEABLE, OVER_FOUR, REINSERTED});
    check_counters("review desync");
    check_live_entries("review desync");
  endtask

  // A CQ write crosses from clean flit O into payload flit Q, with flit P between them and no
  // gap. P carries no payload and holds the expected FSN, and one corrected error sets PAYLOAD in
  // its received DLP byte. Q carries four more CQ writes after the crossing one's tail, which are
  // all looked up only if the early parse starts Q from the main state. The same command then
  // completes once more in a flit of its own.
  task automatic test_review_dlp();
    int numbers[$];
    flit_rec first;
    flit_rec empty;
    int kind;
    if (!$value$plusargs("review_kind=%d", kind))
      kind = 7;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 8, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
    show_counters("review dlp before:", '{MATCHED, STRADDLED, CORRUPTED});

    up_pad_to(54);
    void'(up_cq_write(numbers[0]));
    first = up_take_flit(0);
    up_queue.push_back(item(first));
    empty = new_rec();
    empty.data = '0;
    empty.payload = 0;
    empty.fsn = 0;
    put_dlp(empty.data, 0, 0, 0, 0, 10'(up_next_fsn), 10'h0);
    seal(empty.data);
    empty.error_kind = kind;
    empty.error_byte = DLP_BYTE;
    empty.error_value = 8'h01;            // PAYLOAD
    up_queue.push_back(item(empty));
    for (int k = 4; k < 8; k++)
      void'(up_cq_write(numbers[k]));
    up_send(1);
    wait_idle(80);
    show_counters("review dlp after the crossing write:", '{MATCHED, STRADDLED, CORRUPTED});

    // Second completion of the same command, after a gap
    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    up_send(1, 4);
    wait_idle(80);
    show_counters("review dlp after the second write:", '{MATCHED, STRADDLED, CORRUPTED});
    check_counters("review dlp");
  endtask

  // A corrected flit whose one error lies in a data DW among its last seven, ahead of a CQ write
  // header that crosses into the next flit, which carries one more CQ write.
  task automatic test_review_tail();
    int numbers[$];
    flit_rec rec;
    int kind;
    if (!$value$plusargs("review_kind=%d", kind))
      kind = 7;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 4, numbers);
    remove_from_pool(numbers);

    up_pad_to(47);
    up_background(1);                     // MWr, header DW 47 to 50, data DW 51 to 54
    void'(up_cq_write(numbers[0]));       // DW 55, crosses
    rec = up_take_flit(kind);
    rec.error_byte = 4 * 53;              // data DW 53, byte 0
    rec.error_value = 8'h01;
    up_queue.push_back(item(rec));
    void'(up_cq_write(numbers[1]));
    up_send(1);
    wait_idle(80);
    show_counters("review tail:", '{MATCHED, CORRUPTED, STRADDLED, NOT_CHANGEABLE});
    check_counters("review tail");
  endtask

  // Four CQ writes in beats 2 and 3 with the last crossing, then four in beats 0 and 1 of the
  // next flit.
  task automatic test_review_pack();
    int numbers[$];
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 8, numbers);
    remove_from_pool(numbers);

    // The last SQ entries can stay in the downstream queue, which left the
    // eighth command out of the table.
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);

    up_pad_to(32);
    for (int k = 0; k < 8; k++)
      void'(up_cq_write(numbers[k]));
    up_send(2);
    wait_idle(80);
    show_counters("review pack:", '{MATCHED, CORRUPTED, OVER_FOUR});
    check_counters("review pack");
  endtask

  // A corrected flit whose two errors make DW 58 a received MWr of length 4,
  // so the early parse starts the gapless next flit from its own state. That
  // flit opens with a data MWr whose payload holds the image of a CQ write.
  // Its phantom lookup must be cancelled, and the command entry must stay for
  // the real CQ write that follows.
  task automatic test_review_doubt();
    int numbers[$];
    flit_rec rec;
    dw_queue_t image;
    dw_queue_t data;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 2, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);

    up_pad_to(0);
    up_send(1);
    rec = up_take_flit(7);
    rec.error_byte = 232;
    rec.error_value = 8'h40;
    rec.second_byte = 233;
    rec.second_value = 8'h04;
    up_queue.push_back(item(rec));
    image = tlp_cq_write(CQ_BASE, commands[numbers[0]].queue, commands[numbers[0]].cid, 999, 15'd0);
    for (int i = 0; i < 3; i++)
      data.push_back(32'h1234_0000 + i);
    foreach (image[i])
      data.push_back(image[i]);
    while (data.size() < 16)
      data.push_back(32'h5555_0000 + data.size());
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_send(1);
    wait_idle(80);

    up_pad_to(0);
    void'(up_cq_write(numbers[0]));
    up_send(1, 4);
    wait_idle(80);
    show_counters("review doubt:", '{MATCHED, UNMATCHED, CORRUPTED, NOT_CHANGEABLE, UP_CORRECTED});
    check_counters("review doubt");
  endtask

  // A corrected flit whose one error lengthens its last TLP by eight DW in the received bytes, so
  // that the early parse starts the gapless next flit eight DW late. That flit has CQ writes at
  // DW 0, 16, 32 and 40 and one at DW 52 that crosses into a third flit. Past DW 8 both parses
  // agree, but the early parse counts three CQ writes ahead of the crossing header where the main
  // parse counts four. The crossing write must pass without a lookup as OVER_FOUR, and its command
  // entry must stay for a later completion of the same command.
  task automatic test_review_count();
    int numbers[$];
    flit_rec rec;
    dw_queue_t data;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 5, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);

    up_pad_to(0);
    up_send(1);
    up_pad_to(43);
    for (int i = 0; i < 12; i++)
      data.push_back(32'h3333_0000 + i);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    rec = up_take_flit(7);
    rec.error_byte = 4 * 43 + 1;          // length 12, received as 20
    rec.error_value = 8'h18;
    up_queue.push_back(item(rec));
    void'(up_cq_write(numbers[0]));
    up_pad_to(16);
    void'(up_cq_write(numbers[1]));
    up_pad_to(32);
    void'(up_cq_write(numbers[2]));
    void'(up_cq_write(numbers[3]));
    up_pad_to(52);
    void'(up_cq_write(numbers[4]));
    up_send(2);
    wait_idle(80);

    up_pad_to(0);
    void'(up_cq_write(numbers[4]));
    up_send(1, 4);
    wait_idle(80);
    show_counters("review count:", '{MATCHED, CORRUPTED, OVER_FOUR, STRADDLED, UP_CORRECTED});
    check_counters("review count");
  endtask

  // Four aligned flits. In the first part a clean flit ends inside a data MWr that runs eight DW
  // into a corrected flit, whose errors set ALIGNED and raise the FSN by one in its received DLP.
  // The early parse restarts that flit and frames the received DW 0 as a 104-DW MWr, while the main
  // parse takes it in order and carries the MWr on. The gapless flit after it then starts from
  // another state: it must take no held completion and has four CQ writes in beats 0 and 1. In the
  // second part a bad flit cuts a long MWr, and the next flit is a clean aligned one with a newer
  // FSN, free slot 0 and four CQ writes from DW 8. Its expected FSN never passed good, so it passes
  // out of sequence and the replays of both come. In the third part flit N is bad with an MWr that
  // runs into N + 1, the good N + 1 passes out of sequence and the device replays N alone. The
  // gapless N + 2 is clean and aligned with four CQ writes in beats 0 and 1. Its expected FSN lies
  // in the kept span, so both parses restart it, and only the early lookups reach all four: each
  // must be corrupted, and OVER_FOUR must not move. In the fourth part a core reset leaves the
  // direction out of step, and its first flit is aligned with four CQ writes of unknown commands
  // in beats 0 and 1, which must all be looked up (UNMATCHED 4, OVER_FOUR 0).
  task automatic test_review_aligned();
    int numbers[$];
    int held[$];
    int restarted[$];
    int first;
    logic [31:0] over_four;
    logic [31:0] value;
    flit_rec rec;
    dw_queue_t data;
    policy[9] = POLICY_CORRUPT;
    policy[10] = POLICY_REORDER;
    status_value = 15'h0F0;
    reorder_cycles = 2;
    configure(1);
    fetch_commands(9, 12, numbers);
    fetch_commands(10, 2, held);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
    remove_from_pool(held);

    // Received DLP says restart, corrected DLP says in order
    up_pad_to(0);
    up_send(1);
    void'(up_cq_write(held[0]));
    up_pad_to(51);
    for (int i = 0; i < 12; i++)
      data.push_back(i == 4 ? header0(TYPE_MWR, 100, 14'h0) : 32'h7777_0000 + i);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_send(1);
    rec = up_take_flit(7);
    rec.error_byte = DLP_BYTE;
    rec.error_value = 8'h02;              // ALIGNED
    rec.second_byte = DLP_BYTE + 1;
    rec.second_value = 8'(rec.fsn) ^ 8'(rec.fsn + 1);
    up_queue.push_back(item(rec));
    for (int k = 0; k < 4; k++)
      void'(up_cq_write(numbers[k]));
    up_send(1);
    wait_idle(80);
    up_pad_to(0);
    up_send(1, 4);
    wait_idle(80);
    show_counters("review aligned, received restart:", '{MATCHED, CORRUPTED, OVER_FOUR, REINSERTED, UP_CORRECTED});

    // Clean aligned flit after a bad one
    up_pad_to(0);
    void'(up_cq_write(held[1]));
    data = {};
    for (int i = 0; i < 299; i++)
      data.push_back($urandom);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_send(5);
    up_pad_to(0);
    up_send(1, 0, 2);
    up_pad_to(8);
    for (int k = 4; k < 8; k++)
      void'(up_cq_write(numbers[k]));
    up_send(1);
    wait_idle(80);
    drain_held();
    show_counters("review aligned, clean restart:", '{MATCHED, CORRUPTED, OVER_FOUR, REINSERTED, UP_BAD});

    // Clean aligned flit after a selective replay
    ring_read(counter_address(OVER_FOUR), over_four);
    host_keeps = 1;
    host_ack_enable = 0;
    data = {};
    for (int i = 0; i < 16; i++)
      data.push_back(32'h6666_0000 + i);
    up_pad_to(50);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_queue.push_back(item(up_take_flit(2)));
    first = (up_next_fsn + 1023) % 1024;
    up_send(1);
    up_queue.push_back(item(replay_copy(first), 3));
    up_pad_to(0);
    for (int k = 8; k < 12; k++)
      restarted.push_back(up_cq_write(numbers[k]));
    up_send(1);
    wait_idle(80);
    host_keeps = 0;
    host_buffer.delete();
    host_ack_enable = 1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);
    show_counters("review aligned, kept restart:", '{MATCHED, CORRUPTED, OVER_FOUR, UP_BAD, UP_OUT_OF_SEQ});
    foreach (restarted[i])
      if (cq_writes[restarted[i]].delivered != 1 || cq_writes[restarted[i]].host_status != status_value)
        fail($sformatf("review aligned: CQ write %0d after the kept restart reached the host %0d times with status %h",
                       restarted[i], cq_writes[restarted[i]].delivered, cq_writes[restarted[i]].host_status));
    ring_read(counter_address(OVER_FOUR), value);
    if (value != over_four)
      fail($sformatf("review aligned: OVER_FOUR moved from %0d to %0d after the kept restart", over_four, value));
    check_counters("review aligned");
    check_live_entries("review aligned");

    // First aligned flit after a core reset
    core_reset(10);
    wait_cycles(20);
    policy[9] = POLICY_CORRUPT;
    configure(1);
    up_pad_to(0);
    for (int k = 0; k < 4; k++)
      void'(up_cq_write_unknown(9, 16'hE000 + k));
    up_send(1);
    wait_idle(80);
    show_counters("review aligned, out of step:", '{UNMATCHED, OVER_FOUR, UP_OUT_OF_SEQ});
    ring_read(counter_address(UNMATCHED), value);
    ring_read(counter_address(OVER_FOUR), over_four);
    if (value != 4 || over_four != 0)
      fail($sformatf("review aligned: first flit after core reset gave UNMATCHED %0d and OVER_FOUR %0d", value,
                     over_four));
    check_counters("review aligned, out of step");
  endtask

  // A corrected flit whose one error lengthens its last TLP by eight DW in the received bytes, so
  // that the main parse issues the lookups of the gapless next flit. That flit has CQ writes at
  // DW 32, 40 and 48, read in its cycles 9, 10 and 11, and one at DW 56 whose key is in beat 0 of
  // a third flit. The crossing lookup is read in cycle 8 of the third flit, which is cycle 12 of
  // the flit where it starts, and must be made.
  task automatic test_review_cross();
    int numbers[$];
    flit_rec rec;
    dw_queue_t data;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(9, 4, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);

    up_pad_to(0);
    up_send(1);
    up_pad_to(43);
    for (int i = 0; i < 12; i++)
      data.push_back(32'h3333_0000 + i);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    rec = up_take_flit(7);
    rec.error_byte = 4 * 43 + 1;          // length 12, received as 20
    rec.error_value = 8'h18;
    up_queue.push_back(item(rec));
    up_pad_to(32);
    for (int k = 0; k < 4; k++)
      void'(up_cq_write(numbers[k]));
    up_send(2);
    wait_idle(80);
    show_counters("review cross:", '{MATCHED, CORRUPTED, OVER_FOUR, STRADDLED, UP_CORRECTED});
    check_counters("review cross");
  endtask

  // A completion is held, and a later flit whose slots 0 to 3 hold CQ writes takes it into slot 4.
  // That flit reaches the host damaged, so the host asks for it again, and its clean replayed copy
  // must repeat the insertion in slot 4.
  task automatic test_replay_slot();
    int numbers[$];
    int held[$];
    int first;
    policy[10] = POLICY_REORDER;
    reorder_cycles = 2;
    configure(1);

    // The held completion goes into the first free slot, after 4, 5 or 6 CQ
    // writes. The writes past the fourth pass without a lookup.
    for (int filled = 4; filled <= 6; filled++) begin
      fetch_commands(9, 4, numbers);
      fetch_commands(10, 1, held);
      while (dn_stream.size() > 0)
        dn_send(1);
      wait_idle(INSERT_BOUND + 8);
      remove_from_pool(numbers);
      remove_from_pool(held);

      up_pad_to(0);
      void'(up_cq_write(held[0]));
      up_send(1);
      for (int k = 0; k < 4; k++)
        void'(up_cq_write(numbers[k]));
      for (int k = 4; k < filled; k++)
        void'(up_cq_write_unknown(9, 16'hf000 + 16 * filled + k));
      up_send(1, 40);
      first = (up_next_fsn + 1023) % 1024;
      host_link_errors[first] = 1;
      wait_idle(80);
      drain_held();
    end
    show_counters("replay slot:", '{MATCHED, HELD, REINSERTED, REPLAYS_REPEATED, OVER_FOUR});
    check_counters("replay slot");
    check_live_entries("replay slot");
  endtask

  // Flit N is lost on the way in, with an MWr that crosses into N + 1, and the good N + 1 passes
  // out of sequence with a CQ write at DW 5. The device replays both three cycles later. The host
  // keeps good flits that arrive after a lost one and takes the first good copy of each FSN, so
  // it takes the CQ write from its kept copy of N + 1 and drops the replayed one. The completion
  // must reach it exactly once, first on a reorder queue and then on a corrupt queue, where a
  // corruption may count only on a copy that the host takes.
  task automatic kept_copy_pair(int number, int spacing);
    dw_queue_t data;
    int serial;
    int first;
    for (int i = 0; i < 10; i++)
      data.push_back(32'h6666_0000 + i);
    up_pad_to(50);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_queue.push_back(item(up_take_flit(2)));
    first = (up_next_fsn + 1023) % 1024;
    serial = up_cq_write(number);
    up_queue.push_back(item(up_take_flit(0)));
    up_queue.push_back(item(replay_copy(first), 3));
    up_queue.push_back(item(replay_copy((first + 1) % 1024)));
    wait_idle(spacing);
    for (int n = 0; n < 3; n++) begin
      up_send(1);
      wait_idle(8);
    end
    if (cq_writes[serial].delivered != 1)
      fail($sformatf("replay kept copy: CQ write %0d of queue %0d reached the host %0d times",
                     serial, cq_writes[serial].queue, cq_writes[serial].delivered));
  endtask

  task automatic test_replay_kept_copy();
    int reordered[$];
    int corrupted[$];
    int taken = 0;
    logic [31:0] value;
    policy[12] = POLICY_REORDER;
    policy[13] = POLICY_CORRUPT;
    reorder_cycles = 30;
    status_value = 15'h3C3;
    configure(1);
    fetch_commands(12, 1, reordered);
    fetch_commands(13, 1, corrupted);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(reordered);
    remove_from_pool(corrupted);
    up_pad_to(0);
    up_send(1);
    wait_idle(20);

    // Acknowledgements wait, so that the device replays when the bench says
    host_keeps = 1;
    host_ack_enable = 0;
    kept_copy_pair(reordered[0], reorder_cycles + 40);
    show_counters("replay kept copy, reorder:", '{HELD, REINSERTED, CORRUPTED, NOT_CHANGEABLE, UP_OUT_OF_SEQ});
    kept_copy_pair(corrupted[0], 20);
    show_counters("replay kept copy, corrupt:", '{HELD, REINSERTED, CORRUPTED, NOT_CHANGEABLE, UP_OUT_OF_SEQ});
    host_keeps = 0;
    host_buffer.delete();
    host_ack_enable = 1;
    host_ack_dirty = 1;
    up_send(1);
    wait_idle(ACK_SETTLE);

    // Every corruption counted must be one that the host took
    foreach (cq_writes[serial])
      if (cq_writes[serial].host_status == status_value)
        taken++;
    ring_read(counter_address(CORRUPTED), value);
    if (value != taken)
      fail($sformatf("replay kept copy: CORRUPTED reads %0d, the host took %0d corrupted completions", value,
                     taken));
    check_counters("replay kept copy");
    check_live_entries("replay kept copy");
  endtask

  // Corrected flit P, one idle cycle, then clean flit A with a CQ write of a corrupt-policy queue
  // from DW 55, so that its DW 4 to 7 lie in flit B. B is clean and parsed, and follows A after a
  // gap of 2, 0, 1 or 3 cycles. Only with no gap is the crossing write looked up and its status
  // replaced. After a gap it passes, counts as STRADDLED and leaves its command in the table,
  // where a second completion of the same command finds it.
  task automatic test_cross_gap_two();
    int numbers[$];
    int gaps[4] = '{2, 0, 1, 3};
    int serials[4];
    flit_rec rec;
    dw_queue_t data;
    logic [31:0] earlier[3];
    logic [31:0] later[3];
    counter_t watched[3] = '{MATCHED, CORRUPTED, STRADDLED};
    policy[42] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);
    fetch_commands(42, 4, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
    for (int i = 0; i < 12; i++)
      data.push_back(32'h4242_0000 + i);

    foreach (gaps[g]) begin
      foreach (watched[c])
        ring_read(counter_address(watched[c]), earlier[c]);

      // The error lies in a data DW, so it moves no boundary
      up_pad_to(0);
      up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
      rec = up_take_flit(7);
      rec.error_byte = 4 * 6 + 2;
      rec.error_value = 8'h10;
      up_queue.push_back(item(rec));
      up_pad_to(55);
      serials[g] = up_cq_write(numbers[g]);
      up_queue.push_back(item(up_take_flit(0), 1));
      up_queue.push_back(item(up_take_flit(0), gaps[g]));
      wait_idle(80);

      foreach (watched[c])
        ring_read(counter_address(watched[c]), later[c]);
      if (gaps[g] == 0 && (later[0] - earlier[0] != 1 || later[1] - earlier[1] != 1 || later[2] != earlier[2]))
        fail($sformatf("cross gap 0: MATCHED +%0d, CORRUPTED +%0d, STRADDLED +%0d where a lookup gives +1, +1, +0",
                       later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2]));
      if (gaps[g] != 0 && (later[0] != earlier[0] || later[1] != earlier[1] || later[2] - earlier[2] != 1))
        fail($sformatf("cross gap %0d: MATCHED +%0d, CORRUPTED +%0d, STRADDLED +%0d where no lookup gives +0, +0, +1",
                       gaps[g], later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2]));
      if (cq_writes[serials[g]].host_status != (gaps[g] == 0 ? status_value : 0))
        fail($sformatf("cross gap %0d: the host took status %0h", gaps[g], cq_writes[serials[g]].host_status));
    end
    show_counters("cross gap:", '{MATCHED, UNMATCHED, CORRUPTED, STRADDLED, UP_CORRECTED});

    // Second completions: the command looked up with no gap is gone, the others must hit
    foreach (watched[c])
      ring_read(counter_address(watched[c]), earlier[c]);
    foreach (gaps[g]) begin
      up_pad_to(0);
      void'(up_cq_write(numbers[g]));
      up_send(1, 4);
    end
    wait_idle(80);
    ring_read(counter_address(MATCHED), later[0]);
    if (later[0] - earlier[0] != 3)
      fail($sformatf("cross gap: the second completions hit %0d commands, the three passed after a gap must still be in the table",
                     later[0] - earlier[0]));
    show_counters("cross gap, second completions:", '{MATCHED, UNMATCHED, CORRUPTED, STRADDLED});
    check_counters("cross gap");
  endtask

  // A completion of a reorder queue with REORDER_CYCLES 0 is held in a flit without free slots
  // and is ready when corrected flit A comes. A has a CQ write at DW 8 whose address DW 11 has a
  // byte corrected, so that only the corrected bytes put it in the CQ window, and ends with an
  // MWr of length 11 from DW 53, whose header lies in A and whose data runs to DW 8 of flit B.
  // B follows with no gap and has CQ writes at DW 9, 17 and 25 and free slots 5 and 6. The two
  // parses differ only in the count ahead of an MWr that cannot be a CQ write, so B must be
  // started from the committed state: it takes the held completion into slot 5 and keeps its
  // early lookups, of which the third would miss its deadline if the main parse issued it.
  task automatic test_corrected_mwr();
    int numbers[$];
    int held[$];
    int serial;
    int over_four;
    flit_rec rec;
    flit_rec last;
    dw_queue_t data;
    logic [31:0] value;
    policy[9] = POLICY_CORRUPT;
    policy[10] = POLICY_REORDER;
    status_value = 15'h0F0;
    reorder_cycles = 0;
    configure(1);
    fetch_commands(9, 4, numbers);
    fetch_commands(10, 1, held);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);
    remove_from_pool(held);
    ring_read(counter_address(OVER_FOUR), value);
    over_four = value;

    // Held from a flit that has no slot of its own to give
    up_pad_to(0);
    serial = up_cq_write(held[0]);
    for (int i = 0; i < 47; i++)
      data.push_back(32'h1010_0000 + i);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    up_send(1);

    up_pad_to(8);
    void'(up_cq_write(numbers[3]));
    up_pad_to(53);
    data = {};
    for (int i = 0; i < 11; i++)
      data.push_back(32'h5353_0000 + i);
    up_add(tlp_write(DATA_BASE, 14'h0, 16'h0100, data));
    rec = up_take_flit(7);
    rec.error_byte = 4 * 11;              // CQ_BASE 63:32, received outside the window
    rec.error_value = 8'h01;
    up_queue.push_back(item(rec, 30));
    for (int k = 0; k < 3; k++)
      void'(up_cq_write(numbers[k]));
    last = up_take_flit(0);
    up_queue.push_back(item(last));
    wait_idle(80);

    if (cq_writes[serial].inserted_fsn != last.fsn || cq_writes[serial].inserted_slot != 5)
      fail($sformatf("corrected mwr: the held completion went into flit %0d slot %0d, not into slot 5 of flit %0d",
                     cq_writes[serial].inserted_fsn, cq_writes[serial].inserted_slot, last.fsn));
    ring_read(counter_address(OVER_FOUR), value);
    if (value != over_four)
      fail($sformatf("corrected mwr: OVER_FOUR rose by %0d, the early lookups of flit %0d were not kept",
                     value - over_four, last.fsn));
    drain_held();
    show_counters("corrected mwr:", '{MATCHED, CORRUPTED, OVER_FOUR, REINSERTED, NOT_CHANGEABLE, UP_CORRECTED});
    check_counters("corrected mwr");
    check_live_entries("corrected mwr");
  endtask

  // A write of DELAY_CYCLES or REORDER_CYCLES acts while a gapless train of flits passes, each with
  // one CQ write of queue 5 at DW 0. The cycle in which the write acts is not known to the bench,
  // so each trial starts its train at another cycle after the write's first ring byte, and across
  // the trials a decision falls in every cycle from SETTING_FIRST to SETTING_FIRST + 127. A
  // completion decided while the write is in flight may follow the old or the new value, but it
  // must reach the host exactly once. The first train must follow the old value throughout and the
  // last the new one, so that the window is known to hold the cycle in which the write acts.
  localparam int SETTING_COMMANDS = 8;
  localparam int SETTING_TRIALS = 16;
  localparam int SETTING_FIRST = 40;      // first train, in cycles after the first ring byte

  // Four trials shifted by a cycle each, then the next four one train length later
  function automatic int setting_offset(int trial);
    return SETTING_FIRST + 4 * SETTING_COMMANDS * (trial / 4) + trial % 4;
  endfunction

  task automatic setting_trial(logic [15:0] address, int old_value, int new_value, int offset,
                              output int followed);
    int numbers[$];
    int serials[$];
    int ring_start;
    flit_rec first_rec;
    if (address == ADDR_DELAY_CYCLES)
      delay_cycles = old_value;
    else
      reorder_cycles = old_value;
    ring_write(address, old_value);

    // Commands in the table
    fetch_commands(5, SETTING_COMMANDS, numbers);
    while (dn_stream.size() > 0)
      dn_send(1);
    wait_idle(INSERT_BOUND + 8);
    remove_from_pool(numbers);

    if (address == ADDR_DELAY_CYCLES) begin
      delay_before = old_value;
      delay_cycles = new_value;
    end else begin
      reorder_before = old_value;
      reorder_cycles = new_value;
    end

    // Train while the write is in flight
    fork
      ring_write(address, new_value);
      begin
        while (ring_in_valid !== 1'b1)
          @(tick);
        ring_start = cycle;
        wait_cycles(offset - 1);
        foreach (numbers[i]) begin
          serials.push_back(up_cq_write(numbers[i]));
          up_pad_to(0);
          up_send(1);
          if (i == 0)
            first_rec = up_queue[up_queue.size() - 1].rec;
        end
        up_send(1, 16);
      end
    join
    wait_idle(20);
    delay_before = -1;
    reorder_before = -1;

    if (first_rec.drive_cycle != ring_start + offset)
      fail($sformatf("bench: a train left %0d cycles after the first ring byte, not %0d",
                     first_rec.drive_cycle - ring_start, offset));

    // A hold of REORDER_CYCLES 0 is inserted into the next flit, and one of 600 much later.
    followed = 0;
    foreach (serials[i])
      if (cq_writes[serials[i]].held
          && (address == ADDR_DELAY_CYCLES || cq_writes[serials[i]].inserted > 0))
        followed++;
    $display("setting write: %0d to %0d, train from cycle %0d of the write, %0d of %0d decided by %0d",
             old_value, new_value, offset, followed, serials.size(), old_value);
  endtask

  task automatic setting_sweep(logic [15:0] address, int old_value, int new_value, string name);
    int followed;
    for (int trial = 0; trial < SETTING_TRIALS; trial++) begin
      setting_trial(address, old_value, new_value, setting_offset(trial), followed);
      if ((trial == 0 && followed != SETTING_COMMANDS)
          || (trial == SETTING_TRIALS - 1 && followed != 0))
        fail($sformatf("setting write: the trains do not bracket the cycle in which %s acts (trial %0d, %0d of %0d by the old value)",
                       name, trial, followed, SETTING_COMMANDS));
    end
  endtask

  task automatic test_setting_write();
    logic [31:0] value;
    int last_release = 0;
    policy[5] = POLICY_DELAY;
    delay_cycles = 700;
    configure(1);

    // DELAY_CYCLES from 700 to 5
    setting_sweep(ADDR_DELAY_CYCLES, 700, 5, "DELAY_CYCLES");

    // REORDER_CYCLES from 0 to 600
    ring_write(ADDR_POLICY + 16'(4 * 5), POLICY_REORDER);
    policy[5] = POLICY_REORDER;
    setting_sweep(ADDR_REORDER_CYCLES, 0, 600, "REORDER_CYCLES");

    // Free slots until long after the last release that either value gives
    foreach (cq_writes[serial])
      if (cq_writes[serial].held && cq_writes[serial].release_high > last_release)
        last_release = cq_writes[serial].release_high;
    while (cycle < last_release + 900) begin
      if (up_queue.size() < 2)
        up_send(1, 4);
      @(tick);
    end
    wait_idle(ACK_SETTLE + 40);

    check_delivery("setting write");
    ring_read(ADDR_STATUS, value);
    if (value[23:16] != 0)
      fail($sformatf("setting write: STATUS shows %0d live entries after every release",
                     value[23:16]));
    ring_read(counter_address(HOLD_FULL), value);
    if (value != 0)
      fail($sformatf("setting write: HOLD_FULL counted %0d refusals", value));
    show_counters("setting write:", '{MATCHED, HELD, REINSERTED, HOLD_FULL});
    check_counters("setting write");
  endtask

  // An SQ fetch of two entries whose last completion comes in host flit B. B arrives bad and is
  // followed by a good aligned flit C, then replayed after two idle cycles: alone, with C, and
  // alone with C carrying the only completion of a second fetch. C is parsed when it arrives and
  // the replayed copy of B fills the gap, so both fetch-tag entries must be freed and every SQ
  // entry recorded. Later fetches with the same tag bits 6:0 must be recorded and their commands
  // found in the table. In two last rounds stepped-over flits and the flits after them carry
  // doorbells to the same queues, and a doorbell of a replayed flit must not overwrite a newer one.
  task automatic test_fetch_tag_replay();
    int numbers[$];
    logic [31:0] value;
    policy[9] = POLICY_CORRUPT;
    status_value = 15'h0F0;
    configure(1);

    for (int round = 0; round < 3; round++) begin
      int tag = 5 + round;
      int aligned_tag = 'h15;
      int later[$];
      int bad_fsn;
      int inserts = round == 2 ? 3 : 2;
      logic [31:0] previous;
      fetch_rec fetch;

      // Fetch of two entries, one completion a flit
      void'(up_fetch(9, 2, tag));
      fetch = fetches_by_tag[tag];
      if (round == 2)
        void'(up_fetch(9, 1, aligned_tag));
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      ring_read(counter_address(TABLE_INSERTS), previous);
      dn_background(16);
      dn_send(1);
      dn_add(tlp_completion(14'(tag), 128, 16'h0100, sq_entries(fetch, 0, 1)), fetch.commands[0]);
      dn_send(1);
      dn_add(tlp_completion(14'(tag), 64, 16'h0100, sq_entries(fetch, 1, 1)), fetch.commands[1]);
      bad_fsn = dn_next_fsn;
      dn_send(1, 0, 2);
      if (round == 2)
        dn_fetch_completion(aligned_tag);
      dn_send(1);

      // B replayed alone (selective), then with C (go-back-N), then alone
      dn_queue.push_back(item(dn_replay_copy(bad_fsn), 2));
      if (round == 1)
        dn_queue.push_back(item(dn_replay_copy((bad_fsn + 1) % 1024)));
      wait_idle(INSERT_BOUND + 8);
      ring_read(counter_address(TABLE_INSERTS), value);
      if (value - previous != inserts)
        fail($sformatf("fetch tag replay %0d: TABLE_INSERTS rose by %0d over %0d SQ entries, the second one of tag %0h in replayed host flit %0d",
                       round, value - previous, inserts, tag, bad_fsn));

      // Later fetches on the same tag indexes
      ring_read(counter_address(FETCH_TAG_BUSY), previous);
      later.push_back(up_fetch(9, 1, tag | 'h80));
      if (round == 2)
        later.push_back(up_fetch(9, 1, aligned_tag | 'h80));
      up_pad_to(0);
      up_send(1);
      wait_idle(FETCH_BOUND + 8);
      ring_read(counter_address(FETCH_TAG_BUSY), value);
      if (value != previous)
        fail($sformatf("fetch tag replay %0d: FETCH_TAG_BUSY rose by %0d at fetch tags %p, after the last completions on their indexes",
                       round, value - previous, later));
      foreach (later[i])
        dn_fetch_completion(later[i]);
      dn_send(1);
      wait_idle(INSERT_BOUND + 8);

      // Completions of every command on the corrupt queue
      numbers = fetch.commands;
      if (round == 2)
        numbers = {numbers, fetches_by_tag[aligned_tag].commands};
      foreach (later[i])
        numbers = {numbers, fetches_by_tag[later[i]].commands};
      remove_from_pool(numbers);
      up_pad_to(0);
      foreach (numbers[i])
        void'(up_cq_write(numbers[i]));
      up_send(1);
      wait_idle(80);
    end

    // Doorbells of B against newer ones in C and in the flit after it, B replayed alone
    begin
      int bad_fsn;
      dn_background(16);
      dn_send(1);
      dn_doorbell(20, 0, 'h111);
      dn_doorbell(20, 1, 'h222);
      dn_doorbell(21, 0, 'h333);
      dn_doorbell(22, 0, 'h444);
      bad_fsn = dn_next_fsn;
      dn_send(1, 0, 2);
      dn_doorbell(22, 0, 'h555);
      dn_send(1);
      dn_doorbell(20, 0, 'h666);
      dn_send(1);
      dn_queue.push_back(item(dn_replay_copy(bad_fsn), 2));
      wait_idle(80);
      ring_read(ADDR_QSTATE + 16'(8 * 20), value);
      if (value !== 32'h0222_0666)
        fail($sformatf("fetch tag replay doorbells: QSTATE_LO[20] reads %h, not the CQ head 222 of replayed host flit %0d and the newer SQ tail 666 of flit %0d",
                       value, bad_fsn, (bad_fsn + 2) % 1024));
      ring_read(ADDR_QSTATE + 16'(8 * 21), value);
      if (value[15:0] !== 16'h0333)
        fail($sformatf("fetch tag replay doorbells: QSTATE_LO[21] reads %h, not the SQ tail 333 of replayed host flit %0d",
                       value, bad_fsn));
      ring_read(ADDR_QSTATE + 16'(8 * 22), value);
      if (value[15:0] !== 16'h0555)
        fail($sformatf("fetch tag replay doorbells: QSTATE_LO[22] reads %h, not the newer SQ tail 555 of aligned host flit %0d",
                       value, (bad_fsn + 1) % 1024));
    end

    // Doorbells of two stepped-over flits to one queue, replayed go-back-N with the aligned flit
    begin
      int bad_fsn;
      dn_background(16);
      dn_send(1);
      dn_doorbell(23, 0, 'h777);
      bad_fsn = dn_next_fsn;
      dn_send(1, 0, 2);
      dn_doorbell(23, 0, 'h888);
      dn_queue.push_back(item(dn_take_flit(0, 1)));
      dn_send(1);
      for (int k = 0; k < 3; k++)
        dn_queue.push_back(item(dn_replay_copy((bad_fsn + k) % 1024), k == 0 ? 2 : 0));
      wait_idle(80);
      ring_read(ADDR_QSTATE + 16'(8 * 23), value);
      if (value[15:0] !== 16'h0888)
        fail($sformatf("fetch tag replay doorbells: QSTATE_LO[23] reads %h, not the SQ tail 888 of replayed host flit %0d, which follows flit %0d with tail 777",
                       value, (bad_fsn + 1) % 1024, bad_fsn));
    end

    ring_read(ADDR_STATUS, value);
    if (!value[2])
      fail("fetch tag replay: STATUS shows the downstream direction out of step");
    show_counters("fetch tag replay:", '{FETCHES, FETCH_TAG_BUSY, TABLE_INSERTS, MATCHED, CORRUPTED,
                                         DN_BAD, DN_OUT_OF_SEQ, DOORBELLS, QSTATE_DROPS});
    check_counters("fetch tag replay");
    check_live_entries("fetch tag replay");
  endtask

  // Gapless host flits in step, each with only SQ tail doorbells of queues of their own: three
  // flits of eleven, five of eight and eight of six. With one queue-state write drained a cycle,
  // at most 25 of the 32 wait, so none may be dropped and every tail must reach its word.
  task automatic test_doorbell_burst();
    int per_flit[3] = '{11, 8, 6};
    int flit_count[3] = '{3, 5, 8};
    logic [31:0] value;
    configure(0);

    for (int burst = 0; burst < 3; burst++) begin
      int total = per_flit[burst] * flit_count[burst];
      int wrong = 0;
      logic [31:0] previous;
      ring_read(counter_address(QSTATE_DROPS), previous);
      for (int f = 0; f < flit_count[burst]; f++) begin
        for (int d = 0; d < per_flit[burst]; d++)
          dn_doorbell(f * per_flit[burst] + d, 0, 1000 * (burst + 1) + f * per_flit[burst] + d);
        dn_send(1);
      end
      wait_idle(80);
      ring_read(counter_address(QSTATE_DROPS), value);
      if (value != previous)
        fail($sformatf("doorbell burst of %0d flits of %0d: QSTATE_DROPS rose by %0d", flit_count[burst],
                       per_flit[burst], value - previous));
      for (int q = 0; q < total; q++) begin
        ring_read(ADDR_QSTATE + 16'(8 * q), value);
        if (value !== {16'h0, 16'(1000 * (burst + 1) + q)}) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("doorbell burst of %0d flits of %0d: QSTATE_LO[%0d] reads %h, its doorbell wrote tail %0d",
                           flit_count[burst], per_flit[burst], q, value, 1000 * (burst + 1) + q));
        end
      end
      $display("doorbell burst of %0d flits of %0d: %0d of %0d tails missing", flit_count[burst],
               per_flit[burst], wrong, total);
    end
    check_counters("doorbell burst");
  endtask

  task automatic test_reset_hold();
    int held[$];
    int corrupted[$];
    int later[$];
    int held_serial;
    int corrupt_serial;
    int later_serial;
    int first_release;
    int release_offset;
    logic [31:0] value;
    policy[5] = POLICY_DELAY;
    policy[6] = POLICY_CORRUPT;
    delay_cycles = 4000;
    status_value = 15'h5A5;
    overdue_cycles = 50;
    configure(1);
    first_release = core_release_cycle;

    // Long delay in entry 0, then a corruption in entry 1
    fetch_commands(5, 1, held);
    fetch_commands(6, 1, corrupted);
    remove_from_pool({held, corrupted});
    check_live_entries("before the hold");
    up_pad_to(0);
    held_serial = up_cq_write(held[0]);
    up_send(1);
    wait_idle(20);
    up_pad_to(0);
    corrupt_serial = up_cq_write(corrupted[0]);
    up_send(1);
    wait_idle(20);
    if (!cq_writes[held_serial].held || !cq_writes[held_serial].release_known)
      fail("the delayed completion was not held");
    if (!cq_writes[corrupt_serial].corrupted)
      fail("the corrupt policy left its completion unchanged");
    ring_read(ADDR_STATUS, value);
    if (value[23:16] == 0)
      fail("STATUS shows no live entry with a completion held");

    // Core reset while the completion is held
    release_offset = cq_writes[held_serial].release_high - first_release;
    core_reset(30);
    wait_cycles(20);
    ring_read(ADDR_STATUS, value);
    if (value[23:16] != 0 || value[15:8] != 0)
      fail($sformatf("STATUS shows %0d live and %0d overdue entries after a core reset", value[23:16],
                     value[15:8]));
    if (value[2:1] != 0)
      fail($sformatf("STATUS shows in-step bits %b after a core reset", value[2:1]));
    expect_register(ADDR_CONTROL, 0, "CONTROL after a core reset");
    expect_register(ADDR_DELAY_CYCLES, 0, "DELAY_CYCLES after a core reset");
    expect_register(ADDR_OVERDUE_CYCLES, 0, "OVERDUE_CYCLES after a core reset");
    expect_register(ADDR_POLICY + 16'(4 * 5), 0, "POLICY[5] after a core reset");
    expect_register(ADDR_POLICY + 16'(4 * 6), 0, "POLICY[6] after a core reset");
    check_counters("after a core reset");

    // Set up again, with a short reorder on a third queue
    policy[5] = POLICY_DELAY;
    policy[6] = POLICY_CORRUPT;
    policy[7] = POLICY_REORDER;
    reorder_cycles = 60;
    configure(1);
    fetch_commands(7, 1, later);
    remove_from_pool(later);
    up_pad_to(0);
    later_serial = up_cq_write(later[0]);
    up_send(1);
    wait_idle(20);
    if (!cq_writes[later_serial].held)
      fail("a reorder after the core reset was not held");

    // Free slots until well past the release time that the lost entry had
    for (int sent = 0; sent < 40 || cycle - core_release_cycle < release_offset + 2 * hold_depth + 200;
         sent++) begin
      up_send(1);
      wait_idle(8);
    end
    up_send(1);
    wait_idle(ACK_SETTLE + 40);
    if (cq_writes[held_serial].inserted != 0 || cq_writes[held_serial].delivered != 0)
      fail($sformatf("a completion held across a core reset was inserted %0d times",
                     cq_writes[held_serial].inserted));
    if (cq_writes[later_serial].inserted != 1)
      fail($sformatf("a completion held after a core reset was inserted %0d times",
                     cq_writes[later_serial].inserted));
    ring_read(ADDR_STATUS, value);
    if (value[15:8] != 0)
      fail($sformatf("STATUS shows %0d overdue entries after the free slots", value[15:8]));
    check_counters("reset hold");
    check_live_entries("reset hold");
  endtask

  // TEST SELECTION
  // Each test runs in a process of its own, so that a compiled simulation
  // builds every test as a separate function instead of one large one.
  bit test_started;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug_beats=%d", debug_beats));
    void'($urandom(seed));
    foreach (policy[q])
      policy[q] = 0;
    if (ftj_model_pkg::self_check(seed) != 0)
      fail("reference model self-check");
    start();
    if (!(test_name inside {"workload", "resets", "rate", "replay", "replay_corrupt", "errors", "table", "straddle", "hold", "sets", "dlp", "review_desync", "review_dlp", "review_tail", "review_pack", "review_doubt", "review_count", "review_aligned", "review_cross", "replay_slot",
                            "replay_kept_copy", "cross_gap_two", "corrected_mwr", "setting_write", "fetch_tag_replay", "doorbell_burst",
                            "reset_hold"}))
    begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
    test_started = 1;
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rate") begin
      test_rate();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "replay") begin
      test_replay();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "replay_corrupt") begin
      test_replay_corrupt();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "table") begin
      test_table();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "straddle") begin
      test_straddle();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hold") begin
      test_hold();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sets") begin
      test_sets();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dlp") begin
      test_dlp();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_desync") begin
      test_review_desync();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_dlp") begin
      test_review_dlp();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_tail") begin
      test_review_tail();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_pack") begin
      test_review_pack();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_doubt") begin
      test_review_doubt();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_count") begin
      test_review_count();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_aligned") begin
      test_review_aligned();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_cross") begin
      test_review_cross();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "replay_slot") begin
      test_replay_slot();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "replay_kept_copy") begin
      test_replay_kept_copy();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cross_gap_two") begin
      test_cross_gap_two();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "corrected_mwr") begin
      test_corrected_mwr();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "setting_write") begin
      test_setting_write();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fetch_tag_replay") begin
      test_fetch_tag_replay();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "doorbell_burst") begin
      test_doorbell_burst();
      finish();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_hold") begin
      test_reset_hold();
      finish();
    end
  end

endmodule
