// Jam engine: policies, hold entries, reinsertion and replay repetition on the upstream beats.
module up_jam #(
  parameter int HOLD_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst,

  // BEATS FROM THE PARSER
  input  logic         beat_valid,
  input  logic         beat_sof,
  input  logic [1:0]   beat_index,
  input  logic         beat_complete,
  input  logic [511:0] beat_raw,
  input  logic [1:0]   beat_slot_free,
  input  logic [511:0] next_raw,        // beat after the one at the input

  // FLIT DESCRIPTOR
  input  logic         flit_valid,
  input  logic         flit_changeable,
  input  logic         flit_fillable,           // may take insertions
  input  logic         flit_replay_clean,
  input  logic         flit_replay_corrected,   // the cycle after flit_valid
  input  logic [9:0]   flit_fsn,
  input  logic [1:0]   flit_id,

  // LOOKUP RESULTS
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [31:0]  result_time,
  input  logic [21:0]  result_key,
  input  logic [7:0]   result_tag,

  // FROM THE SNOOP
  input  logic         ack_valid,
  input  logic [9:0]   ack_fsn,
  input  logic [3:0]       doorbell_valid,
  input  logic [3:0][22:0] doorbell,   // queue, CQ head, SQ tail or CQ head value

  // CONFIGURATION
  input  logic         jam_enable,
  input  logic [127:0] policy,
  input  logic [31:0]  delay_cycles,
  input  logic [15:0]  reorder_cycles,
  input  logic [14:0]  status_value,
  input  logic [31:0]  overdue_cycles,
  input  logic [31:0]  now,

  // QUEUE-STATE READS
  input  logic         qstate_read_request,
  input  logic [5:0]   qstate_read_queue,
  output logic         qstate_read_done,
  output logic [63:0]  qstate_read_data,

  // BEATS TO THE TRANSMIT UNIT
  output logic         out_valid,
  output logic         out_sof,
  output logic [1:0]   out_index,
  output logic [511:0] out_data,
  output logic         out_regen,
  output logic         out_poison,

  // STATUS AND COUNTERS
  output logic         busy,
  output logic [7:0]   overdue_count,
  output logic [7:0]   live_count,
  output logic         count_held,
  output logic         count_corrupted,
  output logic [2:0]   count_reinserted,
  output logic         count_hold_full,
  output logic         count_straddled,
  output logic         count_replays_repeated,
  output logic         count_poisoned,
  output logic [2:0]   count_qstate_drops
);

  import ftj_pkg::*;

  localparam int TLP_DW = 59;
  localparam int ITEMS = 4;                 // insertions into one flit

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_HELD = 2'd1;
  localparam logic [1:0] ENTRY_INSERTED = 2'd2;
  localparam logic [1:0] ENTRY_CORRUPT = 2'd3;

  // x is newer than y when (x - y) mod 1024 lies in 1 to 511
  function automatic logic newer(input logic [9:0] x, input logic [9:0] y);
    logic [9:0] difference;
    difference = x - y;
    return difference != 10'd0 && !difference[9];
  endfunction

  // DW span of a change in the TLP area: eight DW from the start, or one DW
  function automatic logic [TLP_DW-1:0] change_mask(input logic [5:0] dw, input logic single);
    logic [TLP_DW-1:0] mask;
    for (int d = 0; d < TLP_DW; d++) begin
      mask[d] = single ? (6'(d) == dw) : (6'(d) >= dw && 7'(d) <= 7'(dw) + 7'd7);
    end
    return mask;
  endfunction

  // ===========================================================================
  // BEAT DELAY LINE
  // ===========================================================================
  // Stage k holds the beat that was at the input k cycles earlier. Stage 4 is
  // at the muxes in cycle 10 + b. Held data read early is written into the
  // stage that its beat moves into.

  logic [511:0] stage_data [1:4];
  logic [4:1]   stage_valid;
  logic [4:1]   stage_sof;
  logic [1:0]   stage_index [1:4];
  logic [4:1]   stage_complete;

  logic [4:1]   lane_write [2];     // [lane][stage] held data enters this stage
  logic [255:0] held_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= beat_valid;
      for (int k = 2; k <= 4; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
    stage_sof[1] <= beat_sof;
    stage_index[1] <= beat_index;
    stage_complete[1] <= beat_complete;
    stage_data[1] <= beat_raw;
    for (int k = 2; k <= 4; k++) begin
      stage_sof[k] <= stage_sof[k - 1];
      stage_index[k] <= stage_index[k - 1];
      stage_complete[k] <= stage_complete[k - 1];
      for (int l = 0; l < 2; l++) begin
        stage_data[k][256*l +: 256] <= lane_write[l][k] ? held_data : stage_data[k - 1][256*l +: 256];
      end
    end
  end

  // ===========================================================================
  // FLIT CONTEXTS
  // ===========================================================================
  // One context per flit in the engine, chosen by the low bit of the flit
  // identifier. Age counts cycles since beat 0 was at the input.

  logic [1:0]        ctx_active;
  logic [1:0]        ctx_id [2];
  logic [2:0]        ctx_age [2];
  logic [9:0]        ctx_fsn [2];
  logic [1:0]        ctx_changeable;
  logic [1:0]        ctx_fill_open;         // no free slot passed over yet
  logic [1:0]        ctx_regen;
  logic [1:0]        ctx_poison;
  logic [TLP_DW-1:0] ctx_remove [2];
  logic [TLP_DW-1:0] ctx_corrupt [2];
  logic [2:0]        ctx_rank [2];
  logic [ITEMS-1:0]  ctx_item_valid [2];
  logic [ITEMS-1:0]  ctx_item_read [2];
  logic [5:0]        ctx_item_entry [2][ITEMS];
  logic [2:0]        ctx_item_slot [2][ITEMS];

  logic       start;
  logic       start_ctx;

  assign start = flit_valid;
  assign start_ctx = flit_id[0];

  logic [1:0] beat0_slots;          // slots 0 and 1, seen one cycle before the descriptor

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd0) begin
      beat0_slots <= beat_slot_free;
    end
  end

  // ===========================================================================
  // HOLD ENTRIES
  // ===========================================================================

  logic [1:0]  entry_state [HOLD_DEPTH];
  logic        entry_has_orig [HOLD_DEPTH];
  logic [9:0]  entry_orig [HOLD_DEPTH];
  logic [5:0]  entry_dw [HOLD_DEPTH];        // start DW of a hold, status DW of a corruption
  logic [2:0]  entry_rank [HOLD_DEPTH];      // order of the change within its flit
  logic [31:0] entry_time [HOLD_DEPTH];      // release time, then insertion
  logic        entry_due [HOLD_DEPTH];       // release time has come
  logic [5:0]  entry_order [HOLD_DEPTH];     // batch while due, place once queued
  logic        entry_queued [HOLD_DEPTH];    // in the ready queue
  logic        entry_overdue [HOLD_DEPTH];

  // The release time is needed only while an entry is HELD, so an INSERTED
  // entry keeps its reinsertion FSN, slot and item in the same bits.
  logic [31:0] entry_release [HOLD_DEPTH];
  logic [9:0]  entry_reins [HOLD_DEPTH];
  logic [2:0]  entry_slot [HOLD_DEPTH];
  logic [1:0]  entry_item [HOLD_DEPTH];      // order of the insertion within its flit

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      entry_release[i] = entry_time[i];
      entry_reins[i] = entry_time[i][9:0];
      entry_slot[i] = entry_time[i][12:10];
      entry_item[i] = entry_time[i][14:13];
    end
  end

  // ===========================================================================
  // RECORD SEARCH
  // ===========================================================================
  // A replayed clean copy repeats its recorded changes. Removals and
  // corruptions are taken two a cycle by rank, starting in the descriptor
  // cycle, which is early enough for beat 0.

  logic       replay_busy;
  logic       replay_ctx;
  logic [9:0] replay_fsn;
  logic [1:0] replay_step;
  logic [9:0] search_fsn;
  logic [2:0] search_rank [2];

  assign search_fsn = start ? flit_fsn : replay_fsn;
  assign search_rank[0] = start ? 3'd0 : {replay_step, 1'b0};
  assign search_rank[1] = start ? 3'd1 : {replay_step, 1'b1};

  logic [HOLD_DEPTH-1:0] record_match;
  logic [HOLD_DEPTH-1:0] insert_match;

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      record_match[i] = entry_state[i] != ENTRY_FREE && entry_has_orig[i] && entry_orig[i] == search_fsn;
      insert_match[i] = entry_state[i] == ENTRY_INSERTED && entry_reins[i] == flit_fsn;
    end
  end

  logic       change_found [2];
  logic [5:0] change_dw [2];
  logic       change_single [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      change_found[n] = 1'b0;
      change_dw[n] = '0;
      change_single[n] = 1'b0;
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if (record_match[i] && entry_rank[i] == search_rank[n]) begin
          change_found[n] = 1'b1;
          change_dw[n] = change_dw[n] | entry_dw[i];
          change_single[n] = change_single[n] | (entry_state[i] == ENTRY_CORRUPT);
        end
      end
    end
  end

  logic [TLP_DW-1:0] replay_remove;
  logic [TLP_DW-1:0] replay_corrupt;

  always_comb begin
    replay_remove = '0;
    replay_corrupt = '0;
    for (int n = 0; n < 2; n++) begin
      if (change_found[n] && change_single[n]) begin
        replay_corrupt = replay_corrupt | change_mask(change_dw[n], 1'b1);
      end
      if (change_found[n] && !change_single[n]) begin
        replay_remove = replay_remove | change_mask(change_dw[n], 1'b0);
      end
    end
  end

  // Insertions are found one a cycle in the order in which they were made,
  // the first in the descriptor cycle and the rest from a registered copy of
  // the matches. That is as fast as the reads can take them.
  logic                  has_record;
  logic [HOLD_DEPTH-1:0] replay_inserted;
  logic [HOLD_DEPTH-1:0] insert_search;
  logic [1:0]            insert_rank;
  logic                  replay_item_valid;
  logic [5:0]            replay_item_entry;
  logic [2:0]            replay_item_slot;

  assign insert_search = start ? insert_match : replay_inserted;
  assign insert_rank = start ? 2'd0 : replay_step;

  always_comb begin
    replay_item_valid = 1'b0;
    replay_item_entry = '0;
    replay_item_slot = '0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (insert_search[i] && entry_item[i] == insert_rank) begin
        replay_item_valid = 1'b1;
        replay_item_entry = replay_item_entry | 6'(i);
        replay_item_slot = replay_item_slot | entry_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      replay_inserted <= insert_match;
    end
  end

  assign has_record = (|record_match) || (|insert_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_busy <= 1'b0;
    end else if (start) begin
      replay_busy <= flit_replay_clean;
    end else if (replay_step == 2'd3) begin
      replay_busy <= 1'b0;
    end
    if (start) begin
      replay_ctx <= start_ctx;
      replay_fsn <= flit_fsn;
      replay_step <= 2'd1;
    end else if (replay_busy) begin
      replay_step <= replay_step + 2'd1;
    end
  end

  // ===========================================================================
  // READY QUEUE
  // ===========================================================================
  // Held entries become ready in the order of their release times, since a
  // new entry never has a release time that has already come. Entries whose
  // times come in one cycle form a batch with its own number. The queue takes
  // one entry a cycle, the lowest of the oldest batch, so that release order
  // is kept when times coincide.
  //
  // The queue has no storage of its own. A queued entry keeps its place,
  // counted modulo 64, in the bits that held its batch number, and its
  // distance from the head gives its turn.

  localparam int QUEUE_BITS = $clog2(HOLD_DEPTH + 1);

  logic [5:0]            ready_head;
  logic [QUEUE_BITS-1:0] ready_count;
  logic [5:0]            ready_tail;
  logic [5:0]            entry_turn [HOLD_DEPTH];
  logic [5:0]            ready_peek [ITEMS];

  assign ready_tail = ready_head + 6'(ready_count);

  always_comb begin
    for (int n = 0; n < ITEMS; n++) begin
      ready_peek[n] = '0;
    end
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      entry_turn[i] = entry_order[i] - ready_head;
      for (int n = 0; n < ITEMS; n++) begin
        if (entry_queued[i] && entry_turn[i] == 6'(n)) begin
          ready_peek[n] = ready_peek[n] | 6'(i);
        end
      end
    end
  end

  logic [HOLD_DEPTH-1:0] fall_due;           // release time comes now
  logic                  new_batch;
  logic [5:0]            batch_head;
  logic [5:0]            batch_tail;
  logic [HOLD_DEPTH-1:0] oldest_batch;
  logic                  push_valid;
  logic [5:0]            push_entry;
  logic                  batch_done;
  logic [HOLD_DEPTH-1:0] entry_head;         // entry_order equals batch_head

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      fall_due[i] = entry_state[i] == ENTRY_HELD && !entry_due[i] && entry_release[i] == now;
      oldest_batch[i] = entry_due[i] && !entry_queued[i] && entry_head[i];
    end
  end

  always_comb begin
    push_valid = |oldest_batch;
    push_entry = '0;
    for (int i = HOLD_DEPTH - 1; i >= 0; i--) begin
      if (oldest_batch[i]) begin
        push_entry = 6'(i);
      end
    end
  end

  // The batch is done when at most one entry of it is left
  assign batch_done = (oldest_batch & (oldest_batch - 1'b1)) == '0;

  logic       head_step;
  logic [5:0] head_next;

  assign head_step = batch_done && batch_head != batch_tail;
  assign head_next = batch_head + {5'd0, head_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_head <= '0;
      batch_tail <= '0;
    end else begin
      if (new_batch) begin
        batch_tail <= batch_tail + 6'd1;
      end
      if (head_step) begin
        batch_head <= head_next;
      end
    end
  end

  // Head batch match
  // Each entry's match with the head batch is registered from the next
  // order and head, which takes the 6-bit compare off the path from
  // batch_head through the ready queue to the entry updates.
  logic tail_at_head;
  logic ready_tail_at_head;

  assign tail_at_head = batch_tail == head_next;
  assign ready_tail_at_head = ready_tail == head_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_head <= '0;
    end else begin
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if ((do_hold || do_corrupt) && free_entry == 6'(i)) begin
          entry_head[i] <= tail_at_head;
        end else if (fall_due[i]) begin
          entry_head[i] <= tail_at_head;
        end else if (push_valid && push_entry == 6'(i)) begin
          entry_head[i] <= ready_tail_at_head;
        end else begin
          entry_head[i] <= entry_order[i] == head_next;
        end
      end
    end
  end

  // ===========================================================================
  // INSERTION INTO FREE SLOTS
  // ===========================================================================
  // A changeable flit takes ready entries into its lowest free slots: slots 0
  // to 3 in the descriptor cycle, 4 and 5 a cycle later, slot 6 after that.
  // Once a free slot is passed over for want of a ready entry, the flit takes
  // no more, so that its insertions always fill its lowest free slots.
  //
  // The entry that joins the ready queue in this cycle can be taken at once,
  // so that an entry whose release time came just before the descriptor
  // cycle still reaches the flit's lowest free slots.

  logic [5:0]       offer_entry [ITEMS];    // ready entries by turn
  logic [2:0]       offer_count;

  always_comb begin
    offer_count = 3'(ITEMS);
    if (32'(ready_count) + 32'(push_valid) < ITEMS) begin
      offer_count = 3'(ready_count) + 3'(push_valid);
    end
    for (int n = 0; n < ITEMS; n++) begin
      offer_entry[n] = (32'(n) < 32'(ready_count)) ? ready_peek[n] : push_entry;
    end
  end

  logic             fill_active;
  logic             fill_ctx;
  logic [9:0]       fill_fsn;
  logic [2:0]       fill_have;
  logic [2:0]       candidate_slot [ITEMS];
  logic [ITEMS-1:0] candidate_free;

  always_comb begin
    fill_active = 1'b0;
    fill_ctx = start_ctx;
    fill_fsn = flit_fsn;
    fill_have = '0;
    candidate_free = '0;
    for (int n = 0; n < ITEMS; n++) begin
      candidate_slot[n] = 3'(n);
    end
    if (start) begin
      fill_active = flit_changeable && flit_fillable;
      candidate_free = {beat_slot_free, beat0_slots};
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_active[c] && ctx_changeable[c] && ctx_fill_open[c] && (ctx_age[c] == 3'd2 || ctx_age[c] == 3'd3)
            && beat_valid && beat_index == ctx_age[c][1:0]) begin
          fill_active = 1'b1;
          fill_ctx = 1'(c);
          fill_fsn = ctx_fsn[c];
          fill_have = 3'(ctx_item_valid[c][0]) + 3'(ctx_item_valid[c][1])
                    + 3'(ctx_item_valid[c][2]) + 3'(ctx_item_valid[c][3]);
          candidate_slot[0] = {ctx_age[c][1:0], 1'b0};
          candidate_slot[1] = {ctx_age[c][1:0], 1'b1};
          candidate_free = {2'b00, (ctx_age[c] == 3'd3) ? {1'b0, beat_slot_free[0]} : beat_slot_free};
        end
      end
    end
  end

  logic             take_valid [ITEMS];     // by item position in the flit
  logic [5:0]       take_entry [ITEMS];
  logic [2:0]       take_slot [ITEMS];
  logic [2:0]       taken;
  logic [2:0]       turn_slot [ITEMS];      // by turn in the queue
  logic             fill_passed;            // a free slot left empty

  always_comb begin
    taken = '0;
    fill_passed = 1'b0;
    for (int n = 0; n < ITEMS; n++) begin
      take_valid[n] = 1'b0;
      take_entry[n] = '0;
      take_slot[n] = '0;
      turn_slot[n] = '0;
    end
    for (int m = 0; m < ITEMS; m++) begin
      if (fill_active && candidate_free[m]) begin
        if (32'(fill_have) + 32'(taken) < ITEMS && taken < offer_count) begin
          for (int n = 0; n < ITEMS; n++) begin
            if (32'(n) == 32'(fill_have) + 32'(taken)) begin
              take_valid[n] = 1'b1;
              take_entry[n] = offer_entry[taken[1:0]];
              take_slot[n] = candidate_slot[m];
            end
          end
          turn_slot[taken[1:0]] = candidate_slot[m];
          taken = taken + 3'd1;
        end else begin
          fill_passed = 1'b1;
        end
      end
    end
  end

  // New items of this cycle, from a fill or from a replay search
  logic             new_item_valid [ITEMS];
  logic [5:0]       new_item_entry [ITEMS];
  logic [2:0]       new_item_slot [ITEMS];
  logic             new_ctx;
  logic             replay_filling;

  assign replay_filling = (start && flit_replay_clean) || replay_busy;

  always_comb begin
    new_ctx = replay_filling ? (start ? start_ctx : replay_ctx) : fill_ctx;
    for (int n = 0; n < ITEMS; n++) begin
      new_item_valid[n] = take_valid[n];
      new_item_entry[n] = take_entry[n];
      new_item_slot[n] = take_slot[n];
      if (replay_filling) begin
        new_item_valid[n] = replay_item_valid && insert_rank == 2'(n);
        new_item_entry[n] = replay_item_entry;
        new_item_slot[n] = replay_item_slot;
      end
    end
  end

  // ===========================================================================
  // HELD DATA READS
  // ===========================================================================
  // One entry a cycle, earliest deadline first: every item of the older flit,
  // then the younger flit's items in slot order. An item made in this cycle
  // is read at once when nothing else waits.

  logic       older_ctx;
  logic       read_valid;
  logic       read_ctx;
  logic [1:0] read_item;
  logic       read_new;
  logic [5:0] read_entry;
  logic [2:0] read_slot;

  always_comb begin
    if (ctx_active[0] && ctx_active[1]) begin
      older_ctx = ctx_age[1] > ctx_age[0];
    end else begin
      older_ctx = ctx_active[1];
    end
  end

  // An item is read only once its beat has reached the input register, so
  // that the data meets the beat in a lane stage. A clean replay finds its
  // first recorded insertion in the descriptor cycle, when the beats of slots
  // 4 to 6 have not arrived yet.
  logic [ITEMS-1:0] item_ready [2];
  logic [ITEMS-1:0] new_ready;
  logic [2:0]       new_age;

  assign new_age = start ? 3'd1 : ctx_age[new_ctx];

  always_comb begin
    for (int n = 0; n < ITEMS; n++) begin
      for (int c = 0; c < 2; c++) begin
        item_ready[c][n] = {1'b0, ctx_item_slot[c][n][2:1]} <= ctx_age[c];
      end
      new_ready[n] = {1'b0, new_item_slot[n][2:1]} <= new_age;
    end
  end

  always_comb begin
    logic [ITEMS-1:0] pending [2];
    read_valid = 1'b0;
    read_ctx = older_ctx;
    read_item = '0;
    read_new = 1'b0;
    for (int c = 0; c < 2; c++) begin
      pending[c] = ctx_active[c] ? (ctx_item_valid[c] & ~ctx_item_read[c] & item_ready[c]) : '0;
    end
    for (int pass = 1; pass >= 0; pass--) begin
      logic c;
      c = pass[0] ? !older_ctx : older_ctx;
      if (|pending[c]) begin
        read_valid = 1'b1;
        read_ctx = c;
        for (int n = ITEMS - 1; n >= 0; n--) begin
          if (pending[c][n]) begin
            read_item = 2'(n);
          end
        end
      end
    end
    if (!read_valid) begin
      for (int n = ITEMS - 1; n >= 0; n--) begin
        if (new_item_valid[n] && new_ready[n]) begin
          read_valid = 1'b1;
          read_new = 1'b1;
          read_ctx = new_ctx;
          read_item = 2'(n);
        end
      end
    end
  end

  assign read_entry = read_new ? new_item_entry[read_item] : ctx_item_entry[read_ctx][read_item];
  assign read_slot = read_new ? new_item_slot[read_item] : ctx_item_slot[read_ctx][read_item];

  logic       arrive_valid;
  logic       arrive_ctx;
  logic [2:0] arrive_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
    end
    arrive_ctx <= read_ctx;
    arrive_slot <= read_slot;
  end

  // Place arriving data into the stage that holds its beat, or at the muxes
  logic [2:0] arrive_stage;
  logic       arrive_direct;

  assign arrive_stage = ctx_age[arrive_ctx] - {1'b0, arrive_slot[2:1]};
  assign arrive_direct = arrive_valid && arrive_stage == 3'd4;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 1; k <= 4; k++) begin
        lane_write[l][k] = 1'b0;
      end
      for (int k = 2; k <= 4; k++) begin
        lane_write[l][k] = arrive_valid && arrive_slot[0] == 1'(l) && arrive_stage == 3'(k - 1);
      end
    end
  end

  // ===========================================================================
  // HELD COMPLETION LANES
  // ===========================================================================

  logic [63:0]  held_read [4];
  logic         capture_write;
  logic [5:0]   capture_entry;
  logic [255:0] capture_data;

  assign held_data = {held_read[3], held_read[2], held_read[1], held_read[0]};

  ftj_ram_64x64 u_held0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (held_read[0]),
    .write_enable  (capture_write),
    .write_address (capture_entry),
    .write_data    (capture_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  ftj_ram_64x64 u_held1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (held_read[1]),
    .write_enable  (capture_write),
    .write_address (capture_entry),
    .write_data    (capture_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  ftj_ram_64x64 u_held2 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (held_read[2]),
    .write_enable  (capture_write),
    .write_address (capture_entry),
    .write_data    (capture_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  ftj_ram_64x64 u_held3 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (held_read[3]),
    .write_enable  (capture_write),
    .write_address (capture_entry),
    .write_data    (capture_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

  // ===========================================================================
  // DECISION
  // ===========================================================================
  // A result is acted on in the cycle that it is visible, which can be the
  // cycle in which the first beat of its completion is at the muxes. The
  // delay policy compares the fetch time against a threshold registered a
  // cycle earlier, so only one subtraction follows the result register.

  logic [31:0] delay_threshold;     // now - DELAY_CYCLES
  logic [31:0] reorder_release;     // now + REORDER_CYCLES
  logic        reorder_now;
  logic [31:0] overdue_threshold;   // now - OVERDUE_CYCLES - 1

  // The settings are registered first so that each threshold is one
  // addition. The thresholds are formed from now a cycle early, which holds
  // because now steps by one every cycle.
  // A hold takes its release time and reorder_now from the same copy of each
  // setting as the thresholds. A newer copy would let a hold in the cycle of
  // a setting write take a release time that has passed, and it would never
  // fall due.
  logic [31:0] delay_less_one;
  logic [31:0] delay_setting;
  logic [31:0] delay_value;         // DELAY_CYCLES of delay_threshold
  logic [16:0] reorder_more_one;
  logic [31:0] overdue_setting;

  always_ff @(posedge clk) begin
    delay_less_one <= delay_cycles - 32'd1;
    delay_setting <= delay_cycles;
    delay_value <= delay_setting;
    reorder_more_one <= {1'b0, reorder_cycles} + 17'd1;
    delay_threshold <= now - delay_less_one;
    reorder_release <= now + {15'd0, reorder_more_one};
    reorder_now <= reorder_more_one == 17'd1;
    overdue_setting <= overdue_cycles;
    overdue_threshold <= now - overdue_setting;
  end

  logic [5:0]  result_offset;
  logic        straddle;
  logic [1:0]  target_id;
  logic        target_ctx;
  logic        target_ok;
  logic [5:0]  result_queue;
  logic [1:0]  result_policy;
  logic [31:0] time_left;
  logic        delay_come;
  logic [31:0] delay_release;

  assign result_offset = result_tag[5:0];
  assign straddle = result_offset >= 6'(TLP_DW - 7);
  assign target_id = result_tag[7:6] + {1'b0, straddle};
  assign target_ctx = target_id[0];
  logic        target_start;
  logic [2:0]  target_age;

  // The first lookup of a flit can be decided in its descriptor cycle, while
  // its context is being started. The descriptor stands in for the context.
  assign target_start = start && start_ctx == target_ctx;
  assign target_age = target_start ? 3'd1 : ctx_age[target_ctx];
  assign target_ok = target_start ? (flit_id == target_id && flit_changeable)
                                  : (ctx_active[target_ctx] && ctx_id[target_ctx] == target_id && ctx_changeable[target_ctx]);
  assign result_queue = result_key[21:16];
  assign result_policy = policy[2*result_queue +: 2];
  assign time_left = delay_threshold - result_time;
  assign delay_come = !time_left[31];
  assign delay_release = result_time + delay_value;

  logic                  free_any;
  logic [5:0]            free_entry;

  always_comb begin
    free_any = 1'b0;
    free_entry = '0;
    for (int i = HOLD_DEPTH - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_FREE) begin
        free_any = 1'b1;
        free_entry = 6'(i);
      end
    end
  end

  logic        act;
  logic        want_hold;
  logic        want_corrupt;
  logic        do_hold;
  logic        do_corrupt;
  logic        refuse;
  logic        pass_straddled;
  logic [5:0]  corrupt_dw;
  logic [31:0] hold_release;
  logic        hold_due;

  // A change is made only while its first beat is still before the muxes
  logic in_time_hold;
  logic in_time_corrupt;

  assign act = result_valid && result_hit && jam_enable && result_policy != POLICY_PASS;
  assign corrupt_dw = straddle ? result_offset - 6'(TLP_DW - 7) : result_offset + 6'd7;
  assign in_time_hold = target_age <= 3'd4 + {1'b0, result_offset[5:4]};
  assign in_time_corrupt = target_age <= 3'd4 + {1'b0, corrupt_dw[5:4]};
  assign want_corrupt = act && target_ok && in_time_corrupt && result_policy == POLICY_CORRUPT;
  assign want_hold = act && target_ok && in_time_hold && !straddle
                  && (result_policy == POLICY_REORDER || (result_policy == POLICY_DELAY && !delay_come));
  assign do_hold = want_hold && free_any;
  assign do_corrupt = want_corrupt && free_any;
  assign refuse = (want_hold || want_corrupt) && !free_any;
  assign pass_straddled = act && straddle && !(want_corrupt);
  assign hold_release = (result_policy == POLICY_DELAY) ? delay_release : reorder_release;
  assign hold_due = result_policy == POLICY_REORDER && reorder_now;
  assign new_batch = (|fall_due) || (do_hold && hold_due);

  logic [TLP_DW-1:0] live_remove;
  logic [TLP_DW-1:0] live_corrupt;

  assign live_remove = do_hold ? change_mask(result_offset, 1'b0) : '0;
  assign live_corrupt = do_corrupt ? change_mask(corrupt_dw, 1'b1) : '0;

  // CAPTURE OF A HELD COMPLETION
  // The completion's first beat is in stage 0 (the input register) to 4 and
  // its second, if any, one stage behind. The 8 DW are taken out of that
  // window. Behind the input register is the flit buffer tap.
  logic [2:0]  capture_stage;
  logic [31:0] window [23];
  logic [31:0] shift8 [15];
  logic [31:0] shift4 [11];
  logic [31:0] shift2 [9];
  logic [31:0] shift1 [8];

  assign capture_stage = target_age - {1'b0, result_offset[5:4]};

  always_comb begin
    for (int d = 0; d < 23; d++) begin
      window[d] = '0;
    end
    for (int k = 2; k <= 4; k++) begin
      if (capture_stage == 3'(k)) begin
        for (int d = 0; d < 16; d++) begin
          window[d] = stage_data[k][32*d +: 32];
        end
        for (int d = 16; d < 23; d++) begin
          window[d] = stage_data[k - 1][32*(d - 16) +: 32];
        end
      end
    end
    if (capture_stage == 3'd1) begin
      for (int d = 0; d < 16; d++) begin
        window[d] = stage_data[1][32*d +: 32];
      end
      for (int d = 16; d < 23; d++) begin
        window[d] = beat_raw[32*(d - 16) +: 32];
      end
    end
    if (capture_stage == 3'd0) begin
      for (int d = 0; d < 16; d++) begin
        window[d] = beat_raw[32*d +: 32];
      end
      for (int d = 16; d < 23; d++) begin
        window[d] = next_raw[32*(d - 16) +: 32];
      end
    end
    for (int d = 0; d < 15; d++) begin
      shift8[d] = result_offset[3] ? window[d + 8] : window[d];
    end
    for (int d = 0; d < 11; d++) begin
      shift4[d] = result_offset[2] ? shift8[d + 4] : shift8[d];
    end
    for (int d = 0; d < 9; d++) begin
      shift2[d] = result_offset[1] ? shift4[d + 2] : shift4[d];
    end
    for (int d = 0; d < 8; d++) begin
      shift1[d] = result_offset[0] ? shift2[d + 1] : shift2[d];
      capture_data[32*d +: 32] = shift1[d];
    end
  end

  assign capture_write = do_hold;
  assign capture_entry = free_entry;

  // ===========================================================================
  // ACKNOWLEDGEMENTS
  // ===========================================================================

  logic       ack_pending;
  logic [9:0] ack_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= ack_valid;
    end
    ack_number <= ack_fsn;
  end

  // ===========================================================================
  // OVERDUE WALK
  // ===========================================================================
  // One entry a cycle is tested against the threshold, so an entry can be
  // flagged up to HOLD_DEPTH cycles late. This replaces a comparator per
  // entry, and the count is only a status.

  logic [5:0]            overdue_index;
  logic [HOLD_DEPTH-1:0] overdue_visit;
  logic                  overdue_due;
  logic [31:0]           overdue_release;
  logic [31:0]           overdue_margin;
  logic                  overdue_late;

  always_ff @(posedge clk) begin
    if (rst || overdue_index == 6'(HOLD_DEPTH - 1)) begin
      overdue_index <= '0;
    end else begin
      overdue_index <= overdue_index + 6'd1;
    end
  end

  always_comb begin
    overdue_due = 1'b0;
    overdue_release = '0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      overdue_visit[i] = overdue_index == 6'(i);
      if (overdue_visit[i]) begin
        overdue_due = entry_due[i];
        overdue_release = entry_release[i];
      end
    end
  end

  assign overdue_margin = overdue_threshold - overdue_release;
  assign overdue_late = overdue_due && !overdue_margin[31];

  // ===========================================================================
  // ENTRY UPDATE
  // ===========================================================================

  logic [HOLD_DEPTH-1:0] entry_taken;          // inserted into a flit this cycle
  logic [1:0]            entry_taken_item [HOLD_DEPTH];
  logic [2:0]            entry_taken_slot [HOLD_DEPTH];
  logic                  push_taken;           // entry joining the queue taken at once
  logic [1:0]            push_turn;

  assign push_turn = ready_count[1:0];
  assign push_taken = push_valid && 32'(taken) > 32'(ready_count);

  always_comb begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      entry_taken[i] = entry_queued[i] && entry_turn[i] < 6'(taken);
      entry_taken_item[i] = fill_have[1:0] + entry_turn[i][1:0];
      entry_taken_slot[i] = turn_slot[entry_turn[i][1:0]];
      if (push_taken && push_entry == 6'(i)) begin
        entry_taken[i] = 1'b1;
        entry_taken_item[i] = fill_have[1:0] + push_turn;
        entry_taken_slot[i] = turn_slot[push_turn];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        entry_state[i] <= ENTRY_FREE;
        entry_has_orig[i] <= 1'b0;
        entry_due[i] <= 1'b0;
        entry_queued[i] <= 1'b0;
        entry_overdue[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        // new change
        if ((do_hold || do_corrupt) && free_entry == 6'(i)) begin
          entry_state[i] <= do_hold ? ENTRY_HELD : ENTRY_CORRUPT;
          entry_has_orig[i] <= 1'b1;
          entry_orig[i] <= target_start ? flit_fsn : ctx_fsn[target_ctx];
          entry_dw[i] <= do_hold ? result_offset : corrupt_dw;
          entry_rank[i] <= target_start ? 3'd0 : ctx_rank[target_ctx];
          entry_time[i] <= hold_release;
          entry_due[i] <= do_hold && hold_due;
          entry_order[i] <= batch_tail;
          entry_queued[i] <= 1'b0;
          entry_overdue[i] <= 1'b0;
        end

        // release time
        if (fall_due[i]) begin
          entry_due[i] <= 1'b1;
          entry_order[i] <= batch_tail;
        end
        if (push_valid && push_entry == 6'(i)) begin
          entry_queued[i] <= 1'b1;
          entry_order[i] <= ready_tail;
        end
        if (overdue_visit[i] && overdue_late) begin
          entry_overdue[i] <= 1'b1;
        end

        // insertion into a flit
        if (entry_taken[i]) begin
          entry_state[i] <= ENTRY_INSERTED;
          entry_time[i][14:0] <= {entry_taken_item[i], entry_taken_slot[i], fill_fsn};
          entry_due[i] <= 1'b0;
          entry_queued[i] <= 1'b0;
          entry_overdue[i] <= 1'b0;
        end

        // acknowledgement
        if (ack_pending) begin
          if (entry_has_orig[i] && !newer(entry_orig[i], ack_number)) begin
            entry_has_orig[i] <= 1'b0;
          end
          if ((entry_state[i] == ENTRY_INSERTED && !newer(entry_reins[i], ack_number))
              || (entry_state[i] == ENTRY_CORRUPT && !newer(entry_orig[i], ack_number))) begin
            entry_state[i] <= ENTRY_FREE;
            entry_has_orig[i] <= 1'b0;
          end
        end
      end
    end
  end

  // READY QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_head <= '0;
      ready_count <= '0;
    end else begin
      ready_head <= ready_head + 6'(taken);
      ready_count <= ready_count + QUEUE_BITS'(push_valid) - QUEUE_BITS'(taken);
    end
  end

  // ===========================================================================
  // CONTEXT UPDATE
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_active <= '0;
      for (int c = 0; c < 2; c++) begin
        ctx_item_valid[c] <= '0;
        ctx_item_read[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_active[c]) begin
          ctx_age[c] <= ctx_age[c] + 3'd1;
          if (ctx_age[c] == 3'd7) begin
            ctx_active[c] <= 1'b0;
          end
        end

        if (start && start_ctx == 1'(c)) begin
          ctx_active[c] <= 1'b1;
          ctx_age[c] <= 3'd2;
          ctx_item_valid[c] <= '0;
          ctx_item_read[c] <= '0;
        end

        if ((start && start_ctx == 1'(c)) || (fill_active && fill_ctx == 1'(c))) begin
          ctx_fill_open[c] <= fill_active && !fill_passed;
        end

        // items made this cycle, and the item read now
        for (int n = 0; n < ITEMS; n++) begin
          if (new_ctx == 1'(c) && new_item_valid[n]) begin
            ctx_item_valid[c][n] <= 1'b1;
            ctx_item_entry[c][n] <= new_item_entry[n];
            ctx_item_slot[c][n] <= new_item_slot[n];
          end
        end
        if (read_valid && read_ctx == 1'(c)) begin
          ctx_item_read[c][read_item] <= 1'b1;
        end
      end
    end
  end

  // A corrected replay is known only a cycle after its descriptor
  logic started;
  logic started_ctx;
  logic started_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
    started_ctx <= start_ctx;
    started_record <= has_record;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (started && started_ctx == 1'(c) && flit_replay_corrected && started_record) begin
        ctx_regen[c] <= 1'b1;
        ctx_poison[c] <= 1'b1;
      end
      if (start && start_ctx == 1'(c)) begin
        ctx_id[c] <= flit_id;
        ctx_fsn[c] <= flit_fsn;
        ctx_changeable[c] <= flit_changeable;
        ctx_regen[c] <= flit_changeable || (flit_replay_clean && has_record);
        ctx_poison[c] <= 1'b0;
        ctx_rank[c] <= ((do_hold || do_corrupt) && target_ctx == 1'(c)) ? 3'd1 : 3'd0;
        ctx_remove[c] <= (flit_replay_clean ? replay_remove : '0) | ((target_ctx == 1'(c)) ? live_remove : '0);
        ctx_corrupt[c] <= (flit_replay_clean ? replay_corrupt : '0) | ((target_ctx == 1'(c)) ? live_corrupt : '0);
      end else begin
        if (replay_busy && replay_ctx == 1'(c)) begin
          ctx_remove[c] <= ctx_remove[c] | replay_remove;
          ctx_corrupt[c] <= ctx_corrupt[c] | replay_corrupt;
        end else if ((do_hold || do_corrupt) && target_ctx == 1'(c)) begin
          ctx_rank[c] <= ctx_rank[c] + 3'd1;
          ctx_remove[c] <= ctx_remove[c] | live_remove;
          ctx_corrupt[c] <= ctx_corrupt[c] | live_corrupt;
        end
      end
    end
  end

  // ===========================================================================
  // OUTPUT MUXES
  // ===========================================================================

  logic              mux_match;
  logic              mux_ctx;
  logic [TLP_DW-1:0] mux_remove;
  logic [TLP_DW-1:0] mux_corrupt;
  logic [511:0]      mux_data;

  always_comb begin
    mux_match = 1'b0;
    mux_ctx = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (ctx_active[c] && stage_valid[4] && stage_complete[4] && ctx_age[c] == 3'd4 + {1'b0, stage_index[4]}) begin
        mux_match = 1'b1;
        mux_ctx = 1'(c);
      end
    end
  end

  assign mux_remove = ctx_remove[mux_ctx] | ((target_ctx == mux_ctx) ? live_remove : '0);
  assign mux_corrupt = ctx_corrupt[mux_ctx] | ((target_ctx == mux_ctx) ? live_corrupt : '0);

  always_comb begin
    logic [5:0] dw;
    dw = '0;
    mux_data = stage_data[4];
    if (mux_match) begin
      for (int l = 0; l < 2; l++) begin
        if (arrive_direct && arrive_ctx == mux_ctx && arrive_slot[0] == 1'(l)) begin
          mux_data[256*l +: 256] = held_data;
        end
      end
      for (int d = 0; d < 16; d++) begin
        dw = {stage_index[4], 4'(d)};
        if (dw < 6'(TLP_DW)) begin
          if (mux_remove[dw]) begin
            mux_data[32*d +: 32] = '0;
          end else if (mux_corrupt[dw]) begin
            mux_data[32*d + 17 +: 15] = status_value;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[4];
    end
    out_sof <= stage_sof[4];
    out_index <= stage_index[4];
    out_data <= mux_data;
    out_regen <= mux_match && ctx_regen[mux_ctx];
    out_poison <= mux_match && ctx_poison[mux_ctx];
  end

  // ===========================================================================
  // QUEUE STATE
  // ===========================================================================
  // A queued write keeps the one field that it changes: the SQ tail or the
  // CQ head of a doorbell, or the command and policy of the last jammed
  // completion. A jam write always has a policy other than pass, so a zero
  // policy marks a doorbell, and one more bit tells its head from its tail.
  // The head of the queue is registered before the memory.

  logic [4:0]       qstate_push;
  logic [4:0][24:0] qstate_entry;
  logic             qstate_head_valid;
  logic [24:0]      qstate_head;
  logic             qstate_jam;
  logic [2:0]       qstate_lost;
  logic             qstate_pop;

  // Four doorbells of a snoop beat and one jam record can come in a cycle,
  // so the queue has a bank for each of them and loses a write only when full.
  // The jam record is the last source, to keep the decision off the placement.
  assign qstate_push = {do_hold || do_corrupt, doorbell_valid};
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      qstate_entry[i] = {doorbell[i][22:16], POLICY_PASS, doorbell[i][15:0]};
    end
    qstate_entry[4] = {result_queue, 1'b0, result_policy, result_key[15:0]};
  end
  assign qstate_jam = qstate_head[17:16] != POLICY_PASS;

  ftj_write_queue #(
    .WIDTH      (25),
    .BANKS      (8),
    .BANK_DEPTH (4),
    .SOURCES    (5)
  ) u_qstate_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (qstate_push),
    .push_data  (qstate_entry),
    .pop_ready  (qstate_pop),
    .pop_valid  (qstate_head_valid),
    .pop_data   (qstate_head),
    .drops      (qstate_lost)
  );

  // After a reset the words are cleared one a cycle before any queued write
  // or read is let through, so that a read never returns a word from before
  // the reset.
  logic        clear_active;
  logic [5:0]  clear_index;
  logic        qstate_write;
  logic [5:0]  qstate_queue;
  logic [63:0] qstate_data;
  logic [63:0] qstate_mask;
  logic        read_waiting;
  logic [5:0]  read_queue;
  logic        read_now;

  assign qstate_pop = !clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_index <= '0;
    end else if (clear_active) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qstate_write <= 1'b0;
    end else begin
      qstate_write <= clear_active || qstate_head_valid;
    end
    if (clear_active) begin
      qstate_queue <= clear_index;
      qstate_data <= '0;
      qstate_mask <= '1;
    end else begin
      qstate_queue <= qstate_head[24:19];
      qstate_data <= {14'd0, qstate_head[17:0], qstate_head[15:0], qstate_head[15:0]};
      qstate_mask <= {14'd0, {18{qstate_jam}}, {16{!qstate_jam && qstate_head[18]}},
                      {16{!qstate_jam && !qstate_head[18]}}};
    end
  end

  assign read_now = (qstate_read_request || read_waiting) && !clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waiting <= 1'b0;
      qstate_read_done <= 1'b0;
    end else begin
      read_waiting <= (qstate_read_request || read_waiting) && clear_active;
      qstate_read_done <= read_now;
    end
    if (qstate_read_request) begin
      read_queue <= qstate_read_queue;
    end
  end

  ftj_ram_64x64 u_qstate (
    .clk           (clk),
    .read_enable   (read_now),
    .read_address  (qstate_read_request ? qstate_read_queue : read_queue),
    .read_data     (qstate_read_data),
    .write_enable  (qstate_write),
    .write_address (qstate_queue),
    .write_data    (qstate_data),
    .write_mask    (qstate_mask)
  );

  // ===========================================================================
  // STATUS AND COUNTERS
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      overdue_count <= '0;
      live_count <= '0;
      count_held <= 1'b0;
      count_corrupted <= 1'b0;
      count_reinserted <= '0;
      count_hold_full <= 1'b0;
      count_straddled <= 1'b0;
      count_replays_repeated <= 1'b0;
      count_poisoned <= 1'b0;
      count_qstate_drops <= '0;
    end else begin
      logic [7:0] overdue_sum;
      logic [7:0] live_sum;
      overdue_sum = '0;
      live_sum = '0;
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        overdue_sum = overdue_sum + 8'(entry_overdue[i]);
        live_sum = live_sum + 8'(entry_state[i] != ENTRY_FREE);
      end
      overdue_count <= overdue_sum;
      live_count <= live_sum;
      count_held <= do_hold;
      count_corrupted <= do_corrupt;
      count_reinserted <= taken;
      count_hold_full <= refuse;
      count_straddled <= pass_straddled;
      count_replays_repeated <= start && flit_replay_clean && has_record;
      count_poisoned <= started && flit_replay_corrected && started_record;
      count_qstate_drops <= qstate_lost;
    end
  end

  assign busy = (|stage_valid) || out_valid || (|ctx_active) || qstate_head_valid || qstate_write;

endmodule
