// Upstream TLP parser: boundaries, CQ write lookups, SQ fetch records and free slots.
module up_parse (
  input  logic         clk,
  input  logic         rst,

  // RECEIVE UNIT, EARLY PARSE FEED
  input  logic         early_valid,
  input  logic         early_sof,
  input  logic [1:0]   early_index,
  input  logic         early_complete,
  input  logic [511:0] early_raw,
  input  logic [47:0]  early_dlp,
  input  logic         early_late,      // fed from buffer stage 4, beat b in cycle 5 + b
  output logic         early_suspect,   // last flit may leave the two boundary states apart

  // RECEIVE UNIT, FLIT BUFFER TAP
  input  logic         tap_valid,
  input  logic         tap_sof,
  input  logic [1:0]   tap_index,
  input  logic         tap_complete,
  input  logic [511:0] tap_raw,
  input  logic [47:0]  tap_dlp,
  input  logic         tap_clean,

  // RECEIVE UNIT
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [1:0]   rx_index,
  input  logic         rx_complete,
  input  logic [511:0] rx_fix,
  input  logic [47:0]  rx_dlp,
  input  logic         rx_clean,
  input  logic         rx_verdict_valid,
  input  logic         rx_verdict_good,
  input  logic         rx_verdict_corrected,
  input  logic         rx_check_good,   // verdict of the flit whose beat 0 is here

  // CONFIGURATION
  input  logic [63:22] sq_base,
  input  logic [63:22] cq_base,

  // BEAT STREAM
  output logic         beat_valid,
  output logic         beat_sof,
  output logic [1:0]   beat_index,
  output logic         beat_complete,
  output logic [511:0] beat_raw,
  output logic [1:0]   beat_slot_free,

  // FLIT DESCRIPTOR
  output logic         flit_valid,
  output logic         flit_changeable,
  output logic         flit_fillable,
  output logic         flit_replay_clean,
  output logic         flit_replay_corrected,
  output logic [9:0]   flit_fsn,
  output logic [1:0]   flit_id,

  // COMMAND TABLE LOOKUPS
  output logic         lookup_valid,
  output logic [21:0]  lookup_key,
  output logic [7:0]   lookup_tag,
  output logic         lookup_cancel,   // for the lookup of the cycle before

  // FETCH-TAG TABLE
  input  logic         tag_read_valid,
  input  logic [6:0]   tag_read_index,
  output logic [63:0]  tag_read_data,
  output logic         tag_read_hit_valid,
  input  logic         tag_clear_valid,
  input  logic [6:0]   tag_clear_index,

  // STATUS AND COUNTERS
  output logic         up_in_step,
  output logic         busy,
  output logic [1:0]   count_cq_writes,
  output logic [2:0]   count_over_four,
  output logic [1:0]   count_not_changeable,
  output logic         count_straddled,
  output logic         count_fetches,
  output logic         count_fetch_tag_busy,
  output logic [2:0]   count_fetch_drops,
  output logic         count_up_out_of_seq
);

  import ftj_pkg::*;

  localparam int PENDING = 5;

  // Header of a read or a possible CQ write that ends a beat, kept until the
  // next parsed beat completes its first eight DW (or four for a read).
  typedef struct packed {
    logic         valid;
    logic [2:0]   count;        // DW already seen
    logic [5:0]   offset;       // start DW in its flit
    logic [1:0]   flit;
    logic         changeable;
    logic [2:0]   cq_before;    // CQ writes ahead of it in its flit, 4 = four or more
    logic [223:0] tail;         // last seven DW of the area
  } open_t;

  typedef struct packed {
    logic        valid;
    logic        main;          // framed by the main parse
    logic [2:0]  slack;         // further cycles it may wait
    logic [1:0]  hold;          // cycles before it may be issued
    logic [21:0] key;
    logic [7:0]  tag;
    logic [1:0]  gate;          // youngest flit whose verdict it waits for
  } lookup_t;

  // SEQUENCE STATE
  logic [9:0]  expected;
  logic        in_step;
  logic [1:0]  flit_counter;
  logic [9:0]  early_expected;          // as it is once the flit in the main parse is done
  logic        early_in_step;
  logic        kept_valid;              // some FSN passed good out of sequence, not yet parsed past
  logic [9:0]  kept_oldest;
  logic [9:0]  kept_newest;

  // The host may have kept a good flit that passed out of sequence, so a
  // later copy of that FSN is never changed.
  function automatic logic in_kept(logic [9:0] fsn, logic valid, logic [9:0] oldest, logic [9:0] newest);
    logic [9:0] above;
    logic [9:0] below;
    above = fsn - oldest;
    below = newest - fsn;
    return valid && !above[9] && !below[9];
  endfunction

  // FLIT STATE, SET AT BEAT 0
  logic [1:0]  cur_id;                  // flit at the first main stage
  logic        s2_sof;                  // beat 0 at the second main stage
  logic        cur_changeable_q;
  logic [1:0]  cur_id_q;
  logic [2:0]  cq_count_q;
  logic        parse_ok_q;

  // BOUNDARY STATE
  logic [10:0] run_carry;
  logic [10:0] commit_carry;
  open_t       run_open;
  open_t       commit_open;
  logic        beat3_changeable_q;

  // EARLY BOUNDARY STATE
  logic [1:0]  early_counter;
  logic        early_changeable_q;
  logic [1:0]  early_id_q;
  logic [2:0]  early_count_q;
  logic [10:0] early_run_carry;
  logic [10:0] early_commit_carry;
  open_t       early_run_open;
  open_t       early_commit_open;
  logic        early_beat3_changeable_q;
  logic        early_beat3_late_q;      // that beat came from buffer stage 4
  logic        early_fresh;             // early state committed, main state not yet
  logic [1:0]  early_span;              // cycles left before the main state is committed
  logic        early_parsed;            // last flit in the main parse is parsed
  logic [10:0] early_used_carry;
  open_t       early_used_open;

  // FLIT VERDICTS BY IDENTIFIER
  logic [3:0]  flit_known;
  logic [3:0]  flit_ok;
  logic [3:0]  flit_starting;
  logic [3:0]  flit_refused;
  logic [3:0]  flit_trusted;            // started by the early parse from the committed state
  logic [3:0]  flit_distrusted;         // early lookups refused

  // The verdict of the flit starting in the early stage is that of the flit
  // four before it until the next edge, so it is not used.
  assign flit_starting = (early_valid && early_sof && early_complete) ? 4'b0001 << early_counter : 4'b0000;
  assign flit_refused = flit_known & ~flit_ok & ~flit_starting;

  // LOOKUP QUEUE
  lookup_t     pending [PENDING];
  lookup_t     main_offer [3];
  lookup_t     main_wait;
  logic        main_active;             // the main parse issues this beat's lookups
  logic        main_lookups_q;
  logic        beat_in;

  // ---------------------------------------------------------------------------
  // STAGE 0: RECEIVED BEAT FROM THE FLIT BUFFER
  // ---------------------------------------------------------------------------
  // Keys are framed here on the received bytes, three cycles before the
  // corrected beat, because only clean flits are looked up and their bytes
  // need no correction. A lookup can leave before its flit is known to be
  // changeable, so the table is told in its compare cycle to drop it.

  logic        early_last;
  logic        early_commit;

  assign early_commit = early_valid && early_last && !early_sof;
  assign early_fresh = (early_span != 2'd0) && early_parsed;
  logic [4:0]  early_area;
  logic [9:0]  early_fsn;
  logic [9:0]  early_distance;
  logic        early_in_order;
  logic        early_expected_kept;
  logic        early_resync;
  logic        early_accept;
  logic        early_changeable_now;
  logic        early_changeable;
  logic [1:0]  early_id;

  assign early_last = early_index == 2'd3;
  assign early_area = early_last ? 5'd11 : 5'd16;

  // Sequence check on the received DLP
  // Beat 0 of a gapless flit is here before the flit ahead of it updates
  // the sequence state, so a copy updated a cycle earlier is used.
  assign early_fsn = {early_dlp[17:16], early_dlp[15:8]};
  assign early_distance = early_fsn - early_expected;
  assign early_in_order = early_in_step && (early_distance == 10'd0);
  assign early_expected_kept = in_kept(early_expected, kept_valid, kept_oldest, kept_newest);
  assign early_resync = early_dlp[DLP_ALIGNED] && (!early_in_step || ((early_distance != 10'd0) && !early_distance[9] && early_expected_kept));
  assign early_accept = early_dlp[DLP_PAYLOAD] && (early_in_order || early_resync);
  assign early_changeable_now = early_complete && early_accept && !in_kept(early_fsn, kept_valid, kept_oldest, kept_newest);
  assign early_changeable = early_sof ? early_changeable_now : early_changeable_q;
  assign early_id = early_sof ? early_counter : early_id_q;

  // Boundary state in use
  // The main parse commits a flit three cycles after this stage does, or a
  // cycle after it with a late feed. Until then a flit starts from this
  // stage's own state, once the flit before it is known to be parsed, and
  // otherwise from the main state.
  logic [10:0] early_carry_in;
  open_t       early_open_in;

  always_comb begin
    if (early_sof) begin
      early_carry_in = early_resync ? 11'd0 : (early_fresh ? early_commit_carry : commit_carry);
      early_open_in = early_fresh ? early_commit_open : commit_open;
      if (early_resync) begin
        early_open_in.valid = 1'b0;
      end
    end else begin
      early_carry_in = early_run_carry;
      early_open_in = early_run_open;
    end
  end

  // Boundaries
  logic [15:0] early_start;
  logic [15:0] early_exit_start;
  logic [10:0] early_carry_out;

  ftj_tlp_framer u_early_framer (
    .beat       (early_raw),
    .last_beat  (early_last),
    .carry_in   (early_carry_in),
    .start      (early_start),
    .exit_start (early_exit_start),
    .carry_out  (early_carry_out)
  );

  // Per DW decode
  logic [31:0] early_dw [16];
  logic [15:0] early_is_nop;
  logic [15:0] early_cq_possible;
  logic [15:0] early_opens;
  logic [8:0]  early_cq_here;
  logic [21:0] early_key_here [9];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      early_dw[p] = early_raw[32*p +: 32];
    end
    for (int p = 0; p < 16; p++) begin
      early_is_nop[p] = early_dw[p][7:0] == TYPE_NOP;
      early_cq_possible[p] = (early_dw[p][7:0] == TYPE_MWR) && (early_dw[p][17:8] == 10'd4);
    end
    for (int p = 0; p < 9; p++) begin
      early_cq_possible[p] = early_cq_possible[p]
                          && ((5'(p + 4) > early_area) || ({early_dw[p+3], early_dw[p+2][31:22]} == cq_base));
    end
    for (int p = 0; p < 16; p++) begin
      early_opens[p] = (early_cq_possible[p] && (5'(p + 8) > early_area))
                    || ((early_dw[p][7:0] == TYPE_MRD) && (5'(p + 4) > early_area));
    end
    for (int p = 0; p < 9; p++) begin
      early_cq_here[p] = (5'(p + 7) < early_area)
                      && (early_dw[p][7:0] == TYPE_MWR)
                      && (early_dw[p][17:8] == 10'd4)
                      && ({early_dw[p+3], early_dw[p+2][31:22]} == cq_base);
      early_key_here[p] = {early_dw[p+6][21:16], early_dw[p+7][15:0]};
    end
  end

  // Completion of the open header
  logic [31:0] early_window [8];
  logic        early_c0_cq;
  logic [21:0] early_c0_key;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      early_window[i] = early_dw[0];
      for (int n = 1; n < 8; n++) begin
        if (32'(early_open_in.count) == n) begin
          early_window[i] = (i < n) ? early_open_in.tail[32*(7 - n + i) +: 32] : early_dw[(i - n) & 15];
        end
      end
    end
    early_c0_cq = early_valid && early_open_in.valid
               && (early_window[0][7:0] == TYPE_MWR)
               && (early_window[0][17:8] == 10'd4)
               && ({early_window[3], early_window[2][31:22]} == cq_base);
    early_c0_key = {early_window[6][21:16], early_window[7][15:0]};
  end

  // Lookup candidates of this beat, in DW order
  logic        early_c0_same;
  logic        early_c0_lookup;
  logic [2:0]  early_first_index;
  logic        early_c1_cq;
  logic [21:0] early_c1_key;
  logic [3:0]  early_c1_position;
  logic        early_c1_lookup;
  logic        early_c2_cq;
  logic        early_c2_lookup;
  logic [2:0]  early_count_next;

  // Directly after the flit ahead at the port
  // A return from buffer stage 4 to stage 2 takes two cycles out of the gap
  // and comes only after a gap of two or more, so such a flit never follows
  // directly, even when it meets the flit ahead here.
  logic        early_follows;

  assign early_follows = early_beat3_changeable_q && (early_late || !early_beat3_late_q);

  assign early_c0_same = !early_sof;
  assign early_c0_lookup = early_c0_cq && early_open_in.changeable && (early_open_in.cq_before < 3'd4)
                        && !flit_refused[early_open_in.flit]
                        && (early_c0_same || (early_fresh && early_changeable_now && early_in_order && early_follows));
  assign early_first_index = (early_sof ? 3'd0 : early_count_q) + {2'b0, early_c0_cq && early_c0_same};

  always_comb begin
    early_c1_cq = 1'b0;
    early_c1_key = 22'd0;
    early_c1_position = 4'd0;
    for (int p = 0; p < 8; p++) begin
      early_c1_cq = early_c1_cq | (early_start[p] & early_cq_here[p]);
      early_c1_key = early_c1_key | ({22{early_start[p] & early_cq_here[p]}} & early_key_here[p]);
      early_c1_position = early_c1_position | ({4{early_start[p] & early_cq_here[p]}} & 4'(p));
    end
  end

  assign early_c2_cq = early_start[8] & early_cq_here[8];
  assign early_c1_lookup = early_valid && early_c1_cq && early_changeable && (early_first_index < 3'd4);
  assign early_c2_lookup = early_valid && early_c2_cq && early_changeable
                        && (early_c1_cq ? (early_first_index < 3'd3) : (early_first_index < 3'd4));

  always_comb begin
    logic [2:0] count_none;
    logic [2:0] count_one;
    logic [2:0] count_two;
    count_none = (early_first_index >= 3'd4) ? 3'd4 : early_first_index;
    count_one = (early_first_index >= 3'd4) ? 3'd4 : early_first_index + 3'd1;
    count_two = (early_first_index >= 3'd3) ? 3'd4 : early_first_index + 3'd2;
    case ({early_c1_cq, early_c2_cq})
      2'b00: early_count_next = count_none;
      2'b11: early_count_next = count_two;
      default: early_count_next = count_one;
    endcase
  end

  // Open header at the end of this beat
  open_t early_open_out;

  always_comb begin
    logic [3:0] last_position;
    last_position = 4'd0;
    for (int p = 0; p < 16; p++) begin
      last_position = last_position | ({4{early_exit_start[p]}} & 4'(p));
    end
    early_open_out.valid = |(early_exit_start & early_opens);
    early_open_out.count = 3'(early_area - {1'b0, last_position});
    early_open_out.offset = {early_index, last_position};
    early_open_out.flit = early_id;
    early_open_out.changeable = early_changeable;
    early_open_out.cq_before = early_count_next;
    early_open_out.tail = early_last ? early_raw[32*4 +: 224] : early_raw[32*9 +: 224];
  end

  // Free slots
  logic [1:0] early_slot_free;

  assign early_slot_free[0] = &(early_start[7:0] & early_is_nop[7:0]);
  assign early_slot_free[1] = !early_last && (&(early_start[15:8] & early_is_nop[15:8]));

  // Lookup issue
  // Each request is issued one a cycle in DW order. One that has run out of
  // slack has missed its beat at the muxes, so it is dropped and counted once
  // its flit is known to be changeable. Requests of a refused flit go at once.
  lookup_t    offer [PENDING + 3];  // pending, then early
  lookup_t    issue;
  lookup_t    pending_next [PENDING];
  logic [2:0] early_advance;        // cycles ahead of a feed from buffer stage 4
  logic [1:0] early_hold;
  logic       early_doubt;          // flit started from this stage's state after a doubtful one
  logic       early_doubt_q;
  logic       early_doubt_now;
  logic [3:0] flit_doubt;

  // A lookup of a flit is compared from its cycle 6, when its changeable
  // flag is registered, or from cycle 7 when the flit may be found to have
  // started from another state. Beat b is here in cycle 3 + b, or 5 + b
  // with a late feed.
  assign early_advance = early_late ? 3'd0 : 3'd2;
  assign early_doubt = early_fresh && !early_resync && early_suspect;
  assign early_doubt_now = early_sof ? early_doubt : early_doubt_q;

  always_comb begin
    case ({early_late, early_doubt_now, early_index})
      4'b0000: early_hold = 2'd1;
      4'b0100: early_hold = 2'd2;
      4'b0101: early_hold = 2'd1;
      default: early_hold = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (early_valid) begin
      early_doubt_q <= early_doubt_now;
    end
    if (early_valid && early_sof && early_complete) begin
      flit_doubt[early_counter] <= early_doubt;
    end
  end

  lookup_t    main_wait_next;
  logic [1:0] drops [2][4];         // by parse (early, main) and flit identifier

  always_comb begin
    for (int n = 0; n < PENDING; n++) begin
      offer[n] = pending[n];
    end
    offer[PENDING] = '{valid: early_c0_lookup, main: 1'b0, slack: (early_c0_same ? 3'd1 : 3'd2) + early_advance,
                       hold: early_hold, key: early_c0_key, tag: {early_open_in.flit, early_open_in.offset},
                       gate: early_id};
    offer[PENDING + 1] = '{valid: early_c1_lookup, main: 1'b0, slack: 3'd2 + early_advance, hold: early_hold,
                           key: early_c1_key, tag: {early_id, early_index, early_c1_position}, gate: early_id};
    offer[PENDING + 2] = '{valid: early_c2_lookup, main: 1'b0, slack: 3'd2 + early_advance, hold: early_hold,
                           key: early_key_here[8], tag: {early_id, early_index, 4'd8}, gate: early_id};
    for (int i = 0; i < PENDING + 3; i++) begin
      if (flit_refused[offer[i].gate] || flit_distrusted[offer[i].gate]) begin
        offer[i].valid = 1'b0;
      end
    end
  end

  // An early request may be issued once its hold has run out, and not while
  // the main parse issues the lookups of an earlier flit. In that flit's
  // beat 0 the early parse holds no request of a later flit yet, so only
  // its later beats are looked at, from flops.
  logic                 main_following;
  logic [PENDING + 2:0] offer_ready;

  assign main_following = beat_in && !rx_sof && main_lookups_q;

  always_comb begin
    for (int i = 0; i < PENDING + 3; i++) begin
      offer_ready[i] = offer[i].valid && (offer[i].hold == 2'd0) && !(main_following && (offer[i].gate != cur_id_q));
    end
  end

  // The main parse's requests come between the pending ones that are ready
  // and the new early ones. They wait at most a cycle, in a register of
  // their own ahead of the queue. While the main parse issues, no early
  // request of a later flit is issued, even in a cycle in which the main
  // parse has none, so that the main framer does not add to the queue's
  // compaction. Requests keep their order, so one that is held holds those
  // behind it.
  always_comb begin
    logic pending_any;
    logic issued;
    int kept;
    pending_any = 1'b0;
    for (int n = 0; n < PENDING; n++) begin
      pending_any = pending_any || offer_ready[n];
    end
    issue = '0;
    main_wait_next = '0;
    for (int g = 0; g < 4; g++) begin
      drops[0][g] = 2'd0;
      drops[1][g] = 2'd0;
    end
    for (int n = 0; n < PENDING; n++) begin
      pending_next[n] = '0;
    end

    // Main parse
    issued = main_wait.valid || pending_any;
    if (main_wait.valid) begin
      issue = main_wait;
    end
    for (int i = 0; i < 3; i++) begin
      if (main_offer[i].valid) begin
        if (!issued) begin
          issue = main_offer[i];
          issued = 1'b1;
        end else if ((main_offer[i].slack == 3'd0) || main_wait_next.valid) begin
          drops[1][main_offer[i].gate] = drops[1][main_offer[i].gate] + 2'd1;
        end else begin
          main_wait_next = main_offer[i];
          main_wait_next.slack = 3'd0;
        end
      end
    end

    // Pending queue and early parse
    issued = main_wait.valid;
    kept = 0;
    for (int i = 0; i < PENDING + 3; i++) begin
      if (offer[i].valid) begin
        if (!issued && offer_ready[i]) begin
          issue = offer[i];
          issued = 1'b1;
        end else if ((offer[i].slack == 3'd0) || (kept == PENDING)) begin
          drops[0][offer[i].gate] = drops[0][offer[i].gate] + 2'd1;
        end else begin
          issued = 1'b1;
          pending_next[kept] = offer[i];
          pending_next[kept].slack = offer[i].slack - 3'd1;
          pending_next[kept].hold = (offer[i].hold == 2'd0) ? 2'd0 : offer[i].hold - 2'd1;
          kept = kept + 1;
        end
      end
    end
  end

  // Early boundary state
  // The state at beat 3 is kept whatever the main parse decides for the
  // flit. The decision is made with the flit's beat 0 in the main parse, in
  // the cycle of this commit or before it, and selects the state at the
  // start of the next flit.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_counter <= 2'd0;
      early_changeable_q <= 1'b0;
      early_id_q <= 2'd0;
      early_count_q <= 3'd0;
      early_run_carry <= 11'd0;
      early_commit_carry <= 11'd0;
      early_run_open.valid <= 1'b0;
      early_commit_open.valid <= 1'b0;
      early_beat3_changeable_q <= 1'b0;
      early_beat3_late_q <= 1'b0;
      early_span <= 2'd0;
    end else begin
      early_beat3_changeable_q <= early_valid && early_last && early_changeable;
      early_beat3_late_q <= early_late;
      if (early_commit) begin
        early_span <= early_late ? 2'd1 : 2'd3;
      end else if (early_span != 2'd0) begin
        early_span <= early_span - 2'd1;
      end
      if (early_valid) begin
        early_changeable_q <= early_changeable;
        early_id_q <= early_id;
        early_count_q <= early_count_next;
        early_run_carry <= early_carry_out;
        early_run_open <= early_open_out;
        if (early_sof && early_complete) begin
          early_counter <= early_counter + 2'd1;
        end
        if (early_last && !early_sof) begin
          early_commit_carry <= early_carry_out;
          early_commit_open <= early_open_out;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid && early_sof) begin
      early_used_carry <= early_carry_in;
      early_used_open <= early_open_in;
    end
  end

  // Lookup register
  logic [1:0] lookup_gate;
  logic [1:0] match_gate;
  logic       lookup_main;
  logic       match_main;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      main_wait.valid <= 1'b0;
      for (int n = 0; n < PENDING; n++) begin
        pending[n].valid <= 1'b0;
      end
    end else begin
      lookup_valid <= issue.valid;
      main_wait.valid <= main_wait_next.valid;
      for (int n = 0; n < PENDING; n++) begin
        pending[n] <= pending_next[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_key <= issue.key;
    lookup_tag <= issue.tag;
    lookup_gate <= issue.gate;
    match_gate <= lookup_gate;
    lookup_main <= issue.main;
    match_main <= lookup_main;
    main_wait.main <= main_wait_next.main;
    main_wait.slack <= main_wait_next.slack;
    main_wait.hold <= main_wait_next.hold;
    main_wait.key <= main_wait_next.key;
    main_wait.tag <= main_wait_next.tag;
    main_wait.gate <= main_wait_next.gate;
  end

  // The earliest lookup of a flit is read in its cycle 5 and compared in
  // cycle 6, the first cycle in which its verdict is registered.
  assign lookup_cancel = !(flit_known[match_gate] && flit_ok[match_gate]
                           && (match_main || flit_trusted[match_gate]));

  // Beat stream
  // The beats come from the flit buffer tap. The free slots of a beat framed
  // here two cycles earlier wait for it.
  logic [1:0] slot_delay_valid;
  logic [1:0] slot_delay [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      slot_delay_valid <= 2'b00;
    end else begin
      beat_valid <= tap_valid;
      slot_delay_valid <= {slot_delay_valid[0], early_valid && !early_late};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= early_slot_free;
    slot_delay[1] <= slot_delay[0];
    beat_sof <= tap_sof;
    beat_index <= tap_index;
    beat_complete <= tap_complete;
    beat_raw <= tap_raw;
    beat_slot_free <= slot_delay_valid[1] ? slot_delay[1] : early_slot_free;
  end

  // ---------------------------------------------------------------------------
  // STAGE 1: BEAT FROM THE RECEIVE UNIT
  // ---------------------------------------------------------------------------

  logic        last_beat;
  logic [4:0]  area;
  logic [9:0]  rx_fsn;
  logic [9:0]  distance;
  logic        newer;
  logic        older;
  logic        in_order;
  logic        expected_kept;
  logic [9:0]  kept_above;
  logic [9:0]  kept_below;
  logic        kept;
  logic        resync;
  logic        accept;
  logic        changeable_now;
  logic        trusted;
  logic        flit_checked;
  logic        cur_changeable;

  assign beat_in = rx_valid;
  assign last_beat = rx_index == 2'd3;
  assign area = last_beat ? 5'd11 : 5'd16;

  // Kept span
  // A newer aligned flit skips the expected FSN only when no replay of it
  // may come, because its good copy has already passed.
  assign expected_kept = in_kept(expected, kept_valid, kept_oldest, kept_newest);
  assign kept_above = rx_fsn - kept_oldest;
  assign kept_below = kept_newest - rx_fsn;
  assign kept = kept_valid && !kept_above[9] && !kept_below[9];

  // Sequence check
  assign rx_fsn = {rx_dlp[17:16], rx_dlp[15:8]};
  assign distance = rx_fsn - expected;
  assign newer = (distance != 10'd0) && !distance[9];
  assign older = distance[9];
  assign in_order = in_step && (distance == 10'd0);
  assign resync = rx_dlp[DLP_ALIGNED] && (!in_step || (newer && expected_kept));
  assign accept = rx_dlp[DLP_PAYLOAD] && (in_order || resync);
  assign changeable_now = rx_complete && rx_clean && accept && !kept;
  assign cur_changeable = rx_sof ? changeable_now : cur_changeable_q;
  assign cur_id = rx_sof ? flit_counter : cur_id_q;

  // Boundary state in use
  logic [10:0] carry_in;
  open_t       open_in;

  always_comb begin
    if (rx_sof) begin
      carry_in = resync ? 11'd0 : commit_carry;
      open_in = commit_open;
      if (resync) begin
        open_in.valid = 1'b0;
      end
    end else begin
      carry_in = run_carry;
      open_in = run_open;
    end
  end

  // Only the DW of the open header itself are compared
  logic [223:0] header_mask;

  always_comb begin
    for (int d = 0; d < 7; d++) begin
      header_mask[32*d +: 32] = {32{32'(d) >= 32'(7 - open_in.count)}};
    end
  end

  // Early framing check
  // The early lookups of a flit are kept only when the early parse started
  // it from the boundary state that this parse committed. After a corrected
  // flit the two can differ, and this parse then issues the flit's lookups.
  assign trusted = (early_used_carry == carry_in)
                && (early_used_open.valid == open_in.valid)
                && (!open_in.valid || ((early_used_open.count == open_in.count)
                                    && (early_used_open.offset == open_in.offset)
                                    && (early_used_open.flit == open_in.flit)
                                    && (early_used_open.cq_before == open_in.cq_before)
                                    && (((early_used_open.tail ^ open_in.tail) & header_mask) == '0)));
  assign flit_checked = changeable_now && trusted;

  // Boundaries
  logic [15:0] start;
  logic [15:0] exit_start;
  logic [10:0] carry_out;

  ftj_tlp_framer u_framer (
    .beat       (rx_fix),
    .last_beat  (last_beat),
    .carry_in   (carry_in),
    .start      (start),
    .exit_start (exit_start),
    .carry_out  (carry_out)
  );

  // Per DW decode, as if a TLP started there
  // An MWr is left open only while it may be a CQ write whose key is still
  // to come, and an MRd while its header crosses, so a correction ahead of
  // any other TLP leaves the two boundary states equal. A possible CQ write
  // has length 4, and its address is in the CQ window when its whole header
  // lies in beat 3. In beats 0 to 2 the length alone is tested, because the
  // next beat of the flit tests the header in full.
  logic [31:0] dw [16];
  logic [15:0] cq_possible;
  logic [15:0] opens;
  logic [8:0]  cq_here;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      dw[p] = rx_fix[32*p +: 32];
    end
    for (int p = 0; p < 16; p++) begin
      cq_possible[p] = (dw[p][7:0] == TYPE_MWR) && (dw[p][17:8] == 10'd4);
    end
    for (int p = 0; p < 9; p++) begin
      cq_possible[p] = cq_possible[p] && ((5'(p + 4) > area) || ({dw[p+3], dw[p+2][31:22]} == cq_base));
    end
    for (int p = 0; p < 16; p++) begin
      opens[p] = (cq_possible[p] && (5'(p + 8) > area))
              || ((dw[p][7:0] == TYPE_MRD) && (5'(p + 4) > area));
    end
    for (int p = 0; p < 9; p++) begin
      cq_here[p] = (5'(p + 7) < area)
                && (dw[p][7:0] == TYPE_MWR)
                && (dw[p][17:8] == 10'd4)
                && ({dw[p+3], dw[p+2][31:22]} == cq_base);
    end
  end

  // Completion of the open header
  logic [31:0] window [8];
  logic        c0_cq;
  logic        c0_fetch;
  logic [39:0] c0_record;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window[i] = dw[0];
      for (int n = 1; n < 8; n++) begin
        if (32'(open_in.count) == n) begin
          window[i] = (i < n) ? open_in.tail[32*(7 - n + i) +: 32] : dw[(i - n) & 15];
        end
      end
    end
    c0_cq = beat_in && open_in.valid
         && (window[0][7:0] == TYPE_MWR)
         && (window[0][17:8] == 10'd4)
         && ({window[3], window[2][31:22]} == cq_base);
    c0_fetch = beat_in && open_in.valid
            && (window[0][7:0] == TYPE_MRD)
            && ({window[3], window[2][31:22]} == sq_base);
    c0_record = {window[0][17:8], window[2][15:6], window[2][21:16], window[0][31:18]};
  end

  // CQ writes of this beat, in DW order
  logic        c0_same;
  logic        c0_eligible;
  logic        c0_straddled;
  logic [2:0]  base_count;
  logic [2:0]  first_index;
  logic        c1_cq;
  logic        c2_cq;
  logic [2:0]  cq_count_next;

  assign c0_same = !rx_sof;
  assign c0_eligible = open_in.changeable && (open_in.cq_before < 3'd4);
  assign c0_straddled = c0_cq && c0_eligible && !c0_same && !(changeable_now && in_order && beat3_changeable_q);

  assign base_count = rx_sof ? 3'd0 : cq_count_q;
  assign first_index = base_count + {2'b0, c0_cq && c0_same};

  // A CQ write is eight DW long, so at most one starts in DW 0 to 7.
  always_comb begin
    c1_cq = 1'b0;
    for (int p = 0; p < 8; p++) begin
      c1_cq = c1_cq | (start[p] & cq_here[p]);
    end
  end

  assign c2_cq = start[8] & cq_here[8];

  // The counts are summed ahead of c1_cq and c2_cq, which come last from the
  // framer, so that they only select.
  logic [2:0] count_none;
  logic [2:0] count_one;
  logic [2:0] count_two;

  assign count_none = (first_index >= 3'd4) ? 3'd4 : first_index;
  assign count_one = (first_index >= 3'd4) ? 3'd4 : first_index + 3'd1;
  assign count_two = (first_index >= 3'd3) ? 3'd4 : first_index + 3'd2;

  always_comb begin
    case ({c1_cq, c2_cq})
      2'b00: cq_count_next = count_none;
      2'b11: cq_count_next = count_two;
      default: cq_count_next = count_one;
    endcase
  end

  // Lookups of a flit started from another state
  // They leave a cycle later than the early parse's would, so each has a
  // cycle less to wait for its deadline. Such a flit takes no insertions,
  // because its free slots were found by the early parse. The keys are read
  // from the received beat, which equals the corrected one in a clean flit,
  // so that the corrected beat drives no more loads ahead of the framer.
  logic        main_lookups;
  logic [31:0] raw_dw [16];
  logic [21:0] key_here [9];
  logic [21:0] c0_key;
  logic [21:0] c1_key;
  logic [3:0]  c1_position;

  assign main_lookups = rx_sof ? (changeable_now && !trusted) : main_lookups_q;
  assign main_active = beat_in && main_lookups;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      raw_dw[p] = beat_raw[32*p +: 32];
    end
    for (int p = 0; p < 9; p++) begin
      key_here[p] = {raw_dw[p+6][21:16], raw_dw[p+7][15:0]};
    end
    c0_key = {open_in.tail[32*6+16 +: 6], raw_dw[0][15:0]};
    for (int n = 1; n < 7; n++) begin
      if (32'(open_in.count) == n) begin
        c0_key = {raw_dw[6 - n][21:16], raw_dw[7 - n][15:0]};
      end
    end
    c1_key = 22'd0;
    c1_position = 4'd0;
    for (int p = 0; p < 8; p++) begin
      c1_key = c1_key | ({22{start[p] & cq_here[p]}} & key_here[p]);
      c1_position = c1_position | ({4{start[p] & cq_here[p]}} & 4'(p));
    end
  end

  always_comb begin
    main_offer[0] = '{valid: c0_cq && c0_eligible && main_lookups && (c0_same || (in_order && beat3_changeable_q)),
                      main: 1'b1, slack: c0_same ? 3'd0 : 3'd1, hold: 2'd0, key: c0_key,
                      tag: {open_in.flit, open_in.offset}, gate: cur_id};
    main_offer[1] = '{valid: beat_in && c1_cq && main_lookups && (first_index < 3'd4),
                      main: 1'b1, slack: 3'd1, hold: 2'd0, key: c1_key,
                      tag: {cur_id, rx_index, c1_position}, gate: cur_id};
    main_offer[2] = '{valid: beat_in && c2_cq && main_lookups && (c1_cq ? (first_index < 3'd3) : (first_index < 3'd4)),
                      main: 1'b1, slack: 3'd1, hold: 2'd0, key: key_here[8],
                      tag: {cur_id, rx_index, 4'd8}, gate: cur_id};
  end

  // Early lookups of such a flit are refused from its cycle 6
  always_comb begin
    flit_distrusted = flit_known & ~flit_trusted & ~flit_starting;
    if (beat_in && rx_sof && rx_complete && !trusted) begin
      flit_distrusted[flit_counter] = 1'b1;
    end
  end

  // Open header at the end of this beat
  open_t       open_out;

  always_comb begin
    logic [3:0] last_position;
    last_position = 4'd0;
    for (int p = 0; p < 16; p++) begin
      last_position = last_position | ({4{exit_start[p]}} & 4'(p));
    end
    open_out.valid = |(exit_start & opens);
    open_out.count = 3'(area - {1'b0, last_position});
    open_out.offset = {rx_index, last_position};
    open_out.flit = cur_id;
    open_out.changeable = cur_changeable;
    open_out.cq_before = cq_count_next;
    open_out.tail = last_beat ? rx_fix[32*4 +: 224] : rx_fix[32*9 +: 224];
  end

  // Outcome for the early parse
  // The early parse starts the next flit before this one reaches the
  // second stage. Whether this flit is parsed, whether the two boundary
  // states may part after it, and the sequence state after it are therefore
  // registered here, from the receive unit's verdict of this cycle.
  logic parse_now;
  logic passed_out_of_sequence;

  assign parse_now = rx_complete && accept && rx_check_good;
  assign passed_out_of_sequence = rx_complete && rx_check_good && rx_dlp[DLP_PAYLOAD] && !accept && !(in_step && older);

  always_ff @(posedge clk) begin
    if (rst) begin
      early_parsed <= 1'b0;
      early_suspect <= 1'b0;
      early_expected <= 10'd0;
      early_in_step <= 1'b0;
      kept_valid <= 1'b0;
    end else if (beat_in && rx_sof) begin
      early_parsed <= parse_now;
      early_suspect <= parse_now && (!rx_clean || !trusted);
      if (parse_now) begin
        early_expected <= rx_fsn + 10'd1;
        early_in_step <= 1'b1;
      end
      if (passed_out_of_sequence) begin
        kept_valid <= 1'b1;
      end else if (parse_now && (kept_below[9] || (kept_below == 10'd0))) begin
        kept_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in && rx_sof && passed_out_of_sequence) begin
      if (!kept_valid || kept_above[9]) begin
        kept_oldest <= rx_fsn;
      end
      if (!kept_valid || kept_below[9]) begin
        kept_newest <= rx_fsn;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 1 REGISTERS
  // ---------------------------------------------------------------------------

  logic         s2_valid;
  logic [1:0]   s2_index;
  logic [511:0] s2_fix;
  logic [15:0]  s2_start;
  logic [15:0]  s2_open_start;
  logic         s2_c0_cq;
  logic         s2_c0_same;
  logic         s2_c0_changeable;
  logic [2:0]   s2_c0_before;
  logic         s2_c0_straddled;
  logic         s2_c0_fetch;
  logic [39:0]  s2_c0_record;
  logic         s2_c1_cq;
  logic         s2_c2_cq;
  logic [2:0]   s2_first_index;
  logic         s2_changeable;
  logic         s2_complete;
  logic         s2_clean;
  logic         s2_payload;
  logic         s2_accept;
  logic         s2_replay;
  logic [9:0]   s2_fsn;

  always_ff @(posedge clk) begin
    s2_index <= rx_index;
    s2_fix <= rx_fix;
    s2_start <= start;
    s2_open_start <= exit_start & opens;
    s2_c0_same <= c0_same;
    s2_c0_changeable <= open_in.changeable;
    s2_c0_before <= open_in.cq_before;
    s2_c0_record <= c0_record;
    s2_first_index <= first_index;
    if (rx_sof) begin
      s2_changeable <= changeable_now;
      s2_complete <= rx_complete;
      s2_clean <= rx_clean;
      s2_payload <= rx_dlp[DLP_PAYLOAD];
      s2_accept <= accept;
      s2_replay <= in_step && older;
      s2_fsn <= rx_fsn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_sof <= 1'b0;
      s2_c0_cq <= 1'b0;
      s2_c0_straddled <= 1'b0;
      s2_c0_fetch <= 1'b0;
      s2_c1_cq <= 1'b0;
      s2_c2_cq <= 1'b0;
    end else begin
      s2_valid <= beat_in;
      s2_sof <= beat_in && rx_sof;
      s2_c0_cq <= c0_cq;
      s2_c0_straddled <= c0_straddled;
      s2_c0_fetch <= c0_fetch;
      s2_c1_cq <= beat_in && c1_cq;
      s2_c2_cq <= beat_in && c2_cq;
    end
  end

  // Flit and boundary state
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_counter <= 2'd0;
      cur_changeable_q <= 1'b0;
      main_lookups_q <= 1'b0;
      cur_id_q <= 2'd0;
      cq_count_q <= 3'd0;
      run_carry <= 11'd0;
      commit_carry <= 11'd0;
      run_open.valid <= 1'b0;
      commit_open.valid <= 1'b0;
      beat3_changeable_q <= 1'b0;
    end else begin
      beat3_changeable_q <= beat_in && last_beat && cur_changeable;
      if (beat_in) begin
        cur_changeable_q <= cur_changeable;
        main_lookups_q <= main_lookups;
        cur_id_q <= cur_id;
        cq_count_q <= cq_count_next;
        run_carry <= carry_out;
        run_open <= open_out;
        if (rx_sof && rx_complete) begin
          flit_counter <= flit_counter + 2'd1;
        end
        if (last_beat && !rx_sof && parse_ok_q) begin
          commit_carry <= carry_out;
          commit_open <= open_out;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 2: COMMIT OF THE REGISTERED BEAT
  // ---------------------------------------------------------------------------

  logic s2_good;
  logic parse_ok;

  // The verdict of a flit that is not clean comes with its beat 1.
  assign s2_good = s2_complete && (s2_clean || (rx_verdict_valid && rx_verdict_good));
  assign parse_ok = s2_sof ? (s2_good && s2_accept) : parse_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_ok_q <= 1'b0;
    end else if (s2_sof) begin
      parse_ok_q <= s2_good && s2_accept;
    end
  end

  // Sequence state
  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 10'd0;
      in_step <= 1'b0;
      count_up_out_of_seq <= 1'b0;
    end else begin
      count_up_out_of_seq <= 1'b0;
      if (s2_sof && s2_good && s2_payload) begin
        if (s2_accept) begin
          expected <= s2_fsn + 10'd1;
          in_step <= 1'b1;
        end else if (!s2_replay) begin
          count_up_out_of_seq <= 1'b1;
        end
      end
    end
  end

  assign up_in_step = in_step;

  // Flit descriptor
  // The descriptor leaves with beat 1 of the stream, and the corrected
  // replay flag a cycle later, with the verdict of a flit that is not clean.
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= beat_in && rx_sof && rx_complete;
    end
  end

  always_ff @(posedge clk) begin
    flit_changeable <= changeable_now;
    flit_fillable <= flit_checked;
    flit_replay_clean <= rx_complete && rx_clean && rx_dlp[DLP_PAYLOAD] && in_step && older;
    flit_fsn <= rx_fsn;
    flit_id <= flit_counter;
    flit_replay_corrected <= s2_complete && !s2_clean && rx_verdict_valid && rx_verdict_good
                             && rx_verdict_corrected && s2_payload && s2_replay;
  end

  // FLIT VERDICTS
  // A flit's verdict is registered in its cycle 6, with its beat 0 here. An
  // early lookup of a flit that is not changeable, or that the early parse
  // started from another state, is cancelled, so that it never clears a
  // command entry. A flit that the early parse cannot have started from
  // another state has its verdict registered a cycle earlier from the tap,
  // so that its first lookup is compared in cycle 6. A clean flit's received
  // DLP is its corrected one.
  logic [9:0] tap_fsn;
  logic [9:0] tap_distance;
  logic       tap_accept;
  logic       tap_changeable;

  assign tap_fsn = {tap_dlp[17:16], tap_dlp[15:8]};
  assign tap_distance = tap_fsn - expected;
  assign tap_accept = tap_dlp[DLP_PAYLOAD]
                   && ((in_step && (tap_distance == 10'd0))
                       || (tap_dlp[DLP_ALIGNED] && (!in_step || ((tap_distance != 10'd0) && !tap_distance[9] && expected_kept))));
  assign tap_changeable = tap_complete && tap_clean && tap_accept && !in_kept(tap_fsn, kept_valid, kept_oldest, kept_newest);

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_known <= '0;
      flit_ok <= '0;
      flit_trusted <= '0;
    end else begin
      flit_known <= flit_known & ~flit_starting;
      if (tap_sof && tap_complete && !early_late && !flit_doubt[flit_counter]) begin
        flit_known[flit_counter] <= 1'b1;
        flit_ok[flit_counter] <= tap_changeable;
        flit_trusted[flit_counter] <= 1'b1;
      end
      if (beat_in && rx_sof && rx_complete) begin
        flit_known[flit_counter] <= 1'b1;
        flit_ok[flit_counter] <= changeable_now;
        flit_trusted[flit_counter] <= trusted;
      end
    end
  end

  // Lookup drops wait two cycles for the verdict of their flit. The early
  // parse's drops count only for a flit that it started from the committed
  // state.
  logic [1:0] drops_held [2][2][4];     // by stage, parse and flit identifier
  logic [2:0] drops_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++) begin
        for (int m = 0; m < 2; m++) begin
          drops_held[0][m][g] <= 2'd0;
          drops_held[1][m][g] <= 2'd0;
        end
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        for (int m = 0; m < 2; m++) begin
          drops_held[0][m][g] <= drops[m][g];
          drops_held[1][m][g] <= drops_held[0][m][g];
        end
      end
    end
  end

  always_comb begin
    drops_kept = 3'd0;
    for (int g = 0; g < 4; g++) begin
      if (flit_ok[g] && flit_trusted[g]) begin
        drops_kept = drops_kept + 3'(drops_held[1][0][g]);
      end
      if (flit_ok[g]) begin
        drops_kept = drops_kept + 3'(drops_held[1][1][g]);
      end
    end
  end

  // CQ write counts
  always_ff @(posedge clk) begin
    logic [1:0] writes;
    logic [1:0] not_changeable;
    logic [2:0] over_four;
    logic       straddled;
    writes = 2'd0;
    not_changeable = 2'd0;
    over_four = drops_kept;
    straddled = 1'b0;
    if (s2_valid && parse_ok) begin
      writes = {1'b0, s2_c0_cq} + {1'b0, s2_c1_cq} + {1'b0, s2_c2_cq};
      if (s2_c0_cq) begin
        if (!s2_c0_changeable) begin
          not_changeable = not_changeable + 2'd1;
        end else if (s2_c0_before >= 3'd4) begin
          over_four = over_four + 3'd1;
        end else if (s2_c0_straddled) begin
          straddled = 1'b1;
        end
      end
      if (!s2_changeable) begin
        not_changeable = not_changeable + {1'b0, s2_c1_cq} + {1'b0, s2_c2_cq};
      end else begin
        if (s2_c1_cq && (s2_first_index >= 3'd4)) begin
          over_four = over_four + 3'd1;
        end
        if (s2_c2_cq && ((s2_first_index + {2'b0, s2_c1_cq}) >= 3'd4)) begin
          over_four = over_four + 3'd1;
        end
      end
    end
    if (rst) begin
      count_cq_writes <= 2'd0;
      count_not_changeable <= 2'd0;
      count_over_four <= 3'd0;
      count_straddled <= 1'b0;
    end else begin
      count_cq_writes <= writes;
      count_not_changeable <= not_changeable;
      count_over_four <= over_four;
      count_straddled <= straddled;
    end
  end

  // SQ fetch records
  // Reads start at least four DW apart, so each group of four DW holds at
  // most one, and the open header's read comes first.
  logic [4:0]       fetch_push;
  logic [4:0][39:0] fetch_data;

  always_comb begin
    logic [4:0]  s2_area;
    logic [31:0] word [19];
    s2_area = (s2_index == 2'd3) ? 5'd11 : 5'd16;
    for (int p = 0; p < 16; p++) begin
      word[p] = s2_fix[32*p +: 32];
    end
    for (int p = 16; p < 19; p++) begin
      word[p] = 32'd0;
    end
    fetch_push[0] = s2_valid && parse_ok && s2_c0_fetch;
    fetch_data[0] = s2_c0_record;
    for (int g = 0; g < 4; g++) begin
      fetch_push[g+1] = 1'b0;
      fetch_data[g+1] = 40'd0;
      for (int k = 0; k < 4; k++) begin
        int p;
        logic hit;
        p = 4 * g + k;
        hit = s2_start[p] && !s2_open_start[p]
           && (5'(p + 4) <= s2_area)
           && (word[p][7:0] == TYPE_MRD)
           && ({word[p+3], word[p+2][31:22]} == sq_base);
        fetch_push[g+1] = fetch_push[g+1] | hit;
        fetch_data[g+1] = fetch_data[g+1]
                        | ({40{hit}} & {word[p][17:8], word[p+2][15:6], word[p+2][21:16], word[p][31:18]});
      end
      fetch_push[g+1] = fetch_push[g+1] && s2_valid && parse_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // FETCH-TAG TABLE
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic [39:0] fetch_record;
  logic [2:0]  fetch_lost;
  logic [127:0] tag_valid;
  logic        fetch_free;

  ftj_write_queue #(
    .WIDTH      (40),
    .BANKS      (4),
    .BANK_DEPTH (12),
    .SOURCES    (5)
  ) u_fetch_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (fetch_push),
    .push_data  (fetch_data),
    .pop_ready  (1'b1),
    .pop_valid  (fetch_valid),
    .pop_data   (fetch_record),
    .drops      (fetch_lost)
  );

  assign fetch_free = !tag_valid[fetch_record[6:0]];

  ftj_ram_128x64 u_fetch_tags (
    .clk           (clk),
    .read_enable   (tag_read_valid),
    .read_address  (tag_read_index),
    .read_data     (tag_read_data),
    .write_enable  (fetch_valid && fetch_free),
    .write_address (fetch_record[6:0]),
    .write_data    ({24'd0, fetch_record}),
    .write_mask    ({64{1'b1}})
  );

  // Valid flops
  // A clear and a record of one entry in one cycle: the record sees the old
  // occupant and is refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 128'd0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (fetch_valid && fetch_free && (fetch_record[6:0] == 7'(e))) begin
          tag_valid[e] <= 1'b1;
        end else if (tag_clear_valid && (tag_clear_index == 7'(e))) begin
          tag_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read_valid) begin
      tag_read_hit_valid <= tag_valid[tag_read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_fetches <= 1'b0;
      count_fetch_tag_busy <= 1'b0;
      count_fetch_drops <= 3'd0;
    end else begin
      count_fetches <= fetch_valid && fetch_free;
      count_fetch_tag_busy <= fetch_valid && !fetch_free;
      count_fetch_drops <= fetch_lost;
    end
  end

  logic pending_busy;

  always_comb begin
    pending_busy = 1'b0;
    for (int n = 0; n < PENDING; n++) begin
      pending_busy = pending_busy || pending[n].valid;
    end
  end

  assign busy = early_valid || beat_in || s2_valid || fetch_valid || lookup_valid || pending_busy || main_wait.valid;

endmodule
