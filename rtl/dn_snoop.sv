// Downstream snoop: doorbells, SQ entries of fetch completions and acknowledgements.
module dn_snoop (
  input  logic         clk,
  input  logic         rst,

  // TAP OF THE FIRST DOWNSTREAM STAGE
  input  logic         tap_valid,
  input  logic         tap_sof,
  input  logic [511:0] tap_data,

  // CONFIGURATION
  input  logic [63:12] db_base,
  input  logic [31:0]  now,

  // COMMAND INSERTS
  output logic         insert_valid,
  output logic [21:0]  insert_key,
  output logic [31:0]  insert_time,

  // ACKNOWLEDGEMENTS
  output logic         ack_valid,
  output logic [9:0]   ack_fsn,

  // DOORBELLS
  output logic [3:0]       doorbell_valid,
  output logic [3:0][22:0] doorbell,   // queue, CQ head, SQ tail or CQ head value

  // FETCH-TAG TABLE
  output logic         tag_read_valid,
  output logic [6:0]   tag_read_index,
  input  logic [63:0]  tag_read_data,
  input  logic         tag_read_hit_valid,
  output logic         tag_clear_valid,
  output logic [6:0]   tag_clear_index,

  // STATUS AND COUNTERS
  output logic         dn_in_step,
  output logic         busy,
  output logic         count_dn_flits,
  output logic         count_dn_corrected,
  output logic         count_dn_bad,
  output logic         count_dn_out_of_seq,
  output logic [2:0]   count_doorbells,
  output logic [2:0]   count_insert_drops
);

  import ftj_pkg::*;

  // TLP reaching past the end of a beat
  typedef struct packed {
    logic         valid;
    logic [2:0]   seen;         // DW of it in the tail while the header is incomplete
    logic         known;        // header decoded
    logic         cpld;
    logic         bell_head;    // MWr of one DW
    logic [13:0]  tag;
    logic [10:0]  length;       // payload DW
    logic         final_part;   // byte count equals its own payload
    logic [4:0]   entry;        // next SQ entry start, from the next beat's DW 0
    logic [127:0] tail;         // last four DW of the area
  } exit_t;

  // ---------------------------------------------------------------------------
  // RECEIVE UNIT
  // ---------------------------------------------------------------------------

  logic         rx_valid;
  logic         rx_sof;
  logic [1:0]   rx_index;
  logic         rx_complete;
  logic [511:0] rx_fix;
  logic [47:0]  rx_dlp;
  logic         rx_clean;
  logic         rx_verdict_valid;
  logic         rx_verdict_good;
  logic         rx_verdict_corrected;
  logic         rx_busy;

  // The snoop frames no lookup keys, so the early parse feed of its receive
  // unit is never taken from the late stage and its outputs are not read.
  up_rx u_rx (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (tap_valid),
    .in_sof            (tap_sof),
    .in_data           (tap_data),
    .front_suspect     (1'b0),
    .front_valid       (),
    .front_sof         (),
    .front_index       (),
    .front_complete    (),
    .front_raw         (),
    .front_dlp         (),
    .front_late        (),
    .tap_valid         (),
    .tap_sof           (),
    .tap_index         (),
    .tap_complete      (),
    .tap_raw           (),
    .tap_dlp           (),
    .tap_clean         (),
    .out_valid         (rx_valid),
    .out_sof           (rx_sof),
    .out_index         (rx_index),
    .out_complete      (rx_complete),
    .out_fix           (rx_fix),
    .out_dlp           (rx_dlp),
    .out_clean         (rx_clean),
    .verdict_valid     (rx_verdict_valid),
    .verdict_good      (rx_verdict_good),
    .verdict_corrected (rx_verdict_corrected),
    .check_good        (),
    .busy              (rx_busy),
    .count_flits       (count_dn_flits),
    .count_corrected   (count_dn_corrected),
    .count_bad         (count_dn_bad)
  );

  // ---------------------------------------------------------------------------
  // STAGE 1: SEQUENCE AND BOUNDARIES
  // ---------------------------------------------------------------------------

  logic [9:0]  expected;
  logic        in_step;
  logic [10:0] run_carry;
  logic [10:0] commit_carry;
  logic        parse_ok_q;

  // Flits stepped over by an aligned flit while in step
  logic        gap_valid;
  logic [9:0]  gap_next;       // first of them not yet parsed
  logic [9:0]  gap_end;        // the aligned flit
  logic [10:0] gap_carry;
  logic        gap_open;

  logic        last_beat;
  logic [9:0]  rx_fsn;
  logic [9:0]  distance;
  logic        newer;
  logic        older;
  logic        in_order;
  logic        resync;
  logic        fill;
  logic        accept;
  logic [10:0] carry_in;
  logic [15:0] start;
  logic [15:0] exit_start;
  logic [10:0] carry_out;

  assign last_beat = rx_index == 2'd3;
  assign rx_fsn = {rx_dlp[17:16], rx_dlp[15:8]};
  assign distance = rx_fsn - expected;
  assign newer = (distance != 10'd0) && !distance[9];
  assign older = distance[9];
  assign in_order = in_step && (distance == 10'd0);
  assign resync = rx_dlp[DLP_ALIGNED] && (!in_step || newer);
  assign accept = rx_dlp[DLP_PAYLOAD] && (in_order || resync || fill);

  // The first flit that an aligned flit stepped over failed at the device
  // too, so its replay comes in either replay mode. Each stepped-over flit is
  // parsed in turn from where the flit before it ended.
  assign fill = gap_valid && older && (rx_fsn == gap_next);

  always_comb begin
    if (rx_sof) begin
      if (resync) begin
        carry_in = 11'd0;
      end else if (fill) begin
        carry_in = gap_carry;
      end else begin
        carry_in = commit_carry;
      end
    end else begin
      carry_in = run_carry;
    end
  end

  ftj_tlp_framer u_framer (
    .beat       (rx_fix),
    .last_beat  (last_beat),
    .carry_in   (carry_in),
    .start      (start),
    .exit_start (exit_start),
    .carry_out  (carry_out)
  );

  logic         s2_valid;
  logic         s2_sof;
  logic         s2_last;
  logic [511:0] s2_fix;
  logic [15:0]  s2_start;
  logic [15:0]  s2_exit;
  logic [10:0]  s2_carry_in;
  logic         s2_resync;
  logic         s2_fill;
  logic         s2_complete;
  logic         s2_clean;
  logic         s2_payload;
  logic         s2_accept;
  logic         s2_replay;
  logic         s2_ack;
  logic [9:0]   s2_ack_fsn;
  logic [9:0]   s2_fsn;

  always_ff @(posedge clk) begin
    s2_last <= last_beat;
    s2_fix <= rx_fix;
    s2_start <= start;
    s2_exit <= exit_start;
    s2_carry_in <= carry_in;
    if (rx_sof) begin
      s2_resync <= resync;
      s2_fill <= fill;
      s2_complete <= rx_complete;
      s2_clean <= rx_clean;
      s2_payload <= rx_dlp[DLP_PAYLOAD];
      s2_accept <= accept;
      s2_replay <= in_step && older;
      s2_ack <= rx_dlp[DLP_ACK_VALID];
      s2_ack_fsn <= {rx_dlp[33:32], rx_dlp[31:24]};
      s2_fsn <= rx_fsn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_sof <= 1'b0;
      run_carry <= 11'd0;
      commit_carry <= 11'd0;
    end else begin
      s2_valid <= rx_valid;
      s2_sof <= rx_valid && rx_sof;
      if (rx_valid) begin
        run_carry <= carry_out;
        if (last_beat && !rx_sof && parse_ok_q && !s2_fill) begin
          commit_carry <= carry_out;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gap_open) begin
      gap_carry <= commit_carry;
    end else if (rx_valid && last_beat && !rx_sof && parse_ok_q && s2_fill) begin
      gap_carry <= carry_out;
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 2: DECODE OF THE REGISTERED BEAT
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

  // Sequence state and acknowledgement
  // Only the latest run of stepped-over flits is kept, so a second aligned
  // flit that steps over more while one is open gives up the first run. A
  // run is also given up once the expected number is 512 past it, one flit
  // before its numbers would read as newer.
  assign gap_open = s2_sof && s2_good && s2_payload && s2_accept && s2_resync && in_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 10'd0;
      in_step <= 1'b0;
      gap_valid <= 1'b0;
      count_dn_out_of_seq <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      count_dn_out_of_seq <= 1'b0;
      ack_valid <= s2_sof && s2_good && s2_ack;
      if (s2_sof && s2_good && s2_payload) begin
        if (s2_fill && s2_accept) begin
          gap_next <= s2_fsn + 10'd1;
          if (s2_fsn + 10'd1 == gap_end) begin
            gap_valid <= 1'b0;
          end
        end else if (s2_accept) begin
          expected <= s2_fsn + 10'd1;
          in_step <= 1'b1;
          if (s2_fsn - gap_next == 10'd511) begin
            gap_valid <= 1'b0;
          end
        end else if (!s2_replay) begin
          count_dn_out_of_seq <= 1'b1;
        end
      end
      if (gap_open) begin
        gap_valid <= 1'b1;
        gap_next <= expected;
        gap_end <= s2_fsn;
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_fsn <= s2_ack_fsn;
  end

  assign dn_in_step = in_step;

  // TLP in progress at the start of the beat
  exit_t       run_exit;
  exit_t       commit_exit;
  exit_t       gap_exit;
  exit_t       cont;
  logic [4:0]  area;
  logic [31:0] word [21];
  logic [31:0] window [5];

  assign area = s2_last ? 5'd11 : 5'd16;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      word[p] = s2_fix[32*p +: 32];
    end
    for (int p = 16; p < 21; p++) begin
      word[p] = 32'd0;
    end
    if (s2_sof) begin
      cont = s2_fill ? gap_exit : commit_exit;
      if (s2_resync) begin
        cont.valid = 1'b0;
      end
    end else begin
      cont = run_exit;
    end
    for (int i = 0; i < 5; i++) begin
      window[i] = word[i];
      for (int n = 1; n < 5; n++) begin
        if (32'(cont.seen) == n) begin
          window[i] = (i < n) ? cont.tail[32*(4 - n + i) +: 32] : word[i - n];
        end
      end
    end
  end

  // Header fields of a TLP
  function automatic logic is_cpld(logic [31:0] dw0);
    return dw0[7:0] == TYPE_CPLD;
  endfunction

  function automatic logic [10:0] full_length(logic [31:0] dw0);
    return (dw0[17:8] == 10'd0) ? 11'd1024 : {1'b0, dw0[17:8]};
  endfunction

  function automatic logic is_final(logic [10:0] length, logic [31:0] dw1);
    return {2'b0, dw1[12:0]} == {2'b0, length, 2'b00};
  endfunction

  function automatic logic is_bell_head(logic [31:0] dw0);
    return (dw0[7:0] == TYPE_MWR) && (dw0[17:8] == 10'd1);
  endfunction

  function automatic logic in_bell_window(logic [31:0] dw2, logic [31:0] dw3, logic [63:12] base);
    return {dw3, dw2[31:12]} == base;
  endfunction

  // Continuing TLP
  // A CplD header is incomplete only when DW 0 alone was in the last beat,
  // so its DW 1 is DW 0 here and its first entry is 3 + phase on.
  logic [4:0] cont_entry;
  logic       cont_final;
  logic       cont_doorbell;

  always_comb begin
    if (cont.known) begin
      cont_entry = cont.entry;
      cont_final = cont.final_part;
    end else begin
      cont_entry = 5'd3 + {1'b0, word[0][5:2]};
      cont_final = is_final(cont.length, word[0]);
    end
    cont_doorbell = cont.valid && !cont.known && cont.bell_head
                 && in_bell_window(window[2], window[3], db_base);
  end

  // SQ entry and doorbell decode
  // Entries start every 16 payload DW counted from the first byte of the
  // fetch, so the first entry of a CplD is at payload DW (byte count / 4)
  // modulo 16. A CplD or doorbell is at least five DW long, so each group of
  // five DW starts at most one of them and gets one queue source. Source 0
  // is the continuing TLP.
  logic [3:0]       entry_found;
  logic [3:0][30:0] entry_found_data;
  logic [3:0]       bell_found;
  logic [3:0][22:0] bell_found_data;

  always_comb begin
    entry_found = '0;
    entry_found_data = '0;
    bell_found = '0;
    bell_found_data = '0;

    if (cont.valid && cont.cpld && (cont_entry < area) && ({6'd0, cont_entry} < s2_carry_in)) begin
      entry_found[0] = 1'b1;
      entry_found_data[0] = {cont_final && ({6'd0, cont_entry} + 11'd16 >= s2_carry_in),
                             word[{1'b0, cont_entry[3:0]}][31:16], cont.tag};
    end
    if (cont_doorbell) begin
      bell_found[0] = 1'b1;
      bell_found_data[0] = {window[2][8:3], window[2][2], window[4][15:0]};
    end

    // Neither fits in the beat when it starts after DW 11.
    for (int s = 0; s < 12; s++) begin
      logic [4:0] offset;
      logic       entry_hit;
      logic       bell_hit;
      offset = 5'(s) + 5'd4 + {1'b0, word[s+1][5:2]};
      entry_hit = s2_start[s] && is_cpld(word[s]) && (offset < area)
               && ({7'd0, word[s+1][5:2]} < full_length(word[s]));
      bell_hit = s2_start[s] && (5'(s + 5) <= area) && is_bell_head(word[s])
              && in_bell_window(word[s+2], word[s+3], db_base);
      entry_found[1 + s / 5] = entry_found[1 + s / 5] | entry_hit;
      entry_found_data[1 + s / 5] = entry_found_data[1 + s / 5]
        | ({31{entry_hit}} & {is_final(full_length(word[s]), word[s+1])
                                && ({7'd0, word[s+1][5:2]} + 11'd16 >= full_length(word[s])),
                              word[{1'b0, offset[3:0]}][31:16], word[s][31:18]});
      bell_found[1 + s / 5] = bell_found[1 + s / 5] | bell_hit;
      bell_found_data[1 + s / 5] = bell_found_data[1 + s / 5]
        | ({23{bell_hit}} & {word[s+2][8:3], word[s+2][2], word[s+4][15:0]});
    end
  end

  // TLP reaching past this beat
  exit_t exit_next;

  always_comb begin
    logic [3:0]  last_position;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [4:0]  seen;
    logic [4:0]  index;
    logic [4:0]  first_entry;
    last_position = 4'd0;
    for (int p = 0; p < 16; p++) begin
      last_position = last_position | ({4{s2_exit[p]}} & 4'(p));
    end
    dw0 = word[{1'b0, last_position}];
    dw1 = word[5'(last_position) + 5'd1];
    seen = area - {1'b0, last_position};
    index = (seen > 5'd4) ? seen : 5'd4;
    first_entry = index + 5'(4'(dw1[5:2] + 4'd4 - index[3:0]));
    exit_next.tail = s2_last ? s2_fix[32*7 +: 128] : s2_fix[32*12 +: 128];
    if (|s2_exit) begin
      exit_next.valid = 1'b1;
      exit_next.seen = 3'(seen);
      exit_next.known = is_cpld(dw0) ? ({1'b0, last_position} + 5'd2 <= area)
                                      : ({1'b0, last_position} + 5'd5 <= area);
      exit_next.cpld = is_cpld(dw0);
      exit_next.bell_head = is_bell_head(dw0);
      exit_next.tag = dw0[31:18];
      exit_next.length = full_length(dw0);
      exit_next.final_part = is_final(full_length(dw0), dw1);
      exit_next.entry = first_entry - seen;
    end else begin
      exit_next.valid = cont.valid && (s2_carry_in > {6'd0, area});
      exit_next.seen = 3'd0;
      exit_next.known = 1'b1;
      exit_next.cpld = cont.cpld;
      exit_next.bell_head = cont.bell_head;
      exit_next.tag = cont.tag;
      exit_next.length = cont.length;
      exit_next.final_part = cont_final;
      exit_next.entry = (cont_entry < area) ? cont_entry + 5'd16 - area : cont_entry - area;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_exit.valid <= 1'b0;
      commit_exit.valid <= 1'b0;
    end else if (s2_valid) begin
      run_exit <= exit_next;
      if (s2_last && !s2_sof && parse_ok_q && !s2_fill) begin
        commit_exit <= exit_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gap_open) begin
      gap_exit <= commit_exit;
    end else if (s2_valid && s2_last && !s2_sof && parse_ok_q && s2_fill) begin
      gap_exit <= exit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 3: QUEUE SOURCES
  // ---------------------------------------------------------------------------

  // The decode of a continuing header takes most of the cycle, so the four
  // sources of each queue are registered before its placement logic.
  logic [3:0]       entry_push;
  logic [3:0][30:0] entry_data;
  logic [3:0]       bell_push;
  logic [3:0][22:0] bell_data;
  logic             bell_fill;
  logic [2:0]       bell_seen;

  always_comb begin
    bell_seen = 3'd0;
    for (int i = 0; i < 4; i++) begin
      bell_seen = bell_seen + {2'd0, bell_found[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_push <= '0;
      bell_push <= '0;
      count_doorbells <= 3'd0;
    end else if (s2_valid && parse_ok) begin
      entry_push <= entry_found;
      bell_push <= bell_found;
      count_doorbells <= bell_seen;
    end else begin
      entry_push <= '0;
      bell_push <= '0;
      count_doorbells <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= entry_found_data;
    bell_data <= bell_found_data;
    bell_fill <= s2_fill;
  end

  // ---------------------------------------------------------------------------
  // SQ ENTRIES TO THE COMMAND TABLE
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic [30:0] entry;
  logic [2:0]  entry_lost;
  logic        read_pending;
  logic [30:0] read_entry;
  logic        read_hit;

  ftj_write_queue #(
    .WIDTH      (31),
    .BANKS      (4),
    .BANK_DEPTH (2),
    .SOURCES    (4)
  ) u_entry_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (entry_push),
    .push_data  (entry_data),
    .pop_ready  (1'b1),
    .pop_valid  (entry_valid),
    .pop_data   (entry),
    .drops      (entry_lost)
  );

  assign tag_read_valid = entry_valid;
  assign tag_read_index = entry[6:0];

  always_ff @(posedge clk) begin
    read_entry <= entry;
  end

  // The whole tag is compared, since data reads share the low seven bits.
  assign read_hit = read_pending && tag_read_hit_valid && (tag_read_data[13:0] == read_entry[13:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      insert_valid <= 1'b0;
      tag_clear_valid <= 1'b0;
      count_insert_drops <= 3'd0;
    end else begin
      read_pending <= entry_valid;
      insert_valid <= read_hit;
      tag_clear_valid <= read_hit && read_entry[30];
      count_insert_drops <= entry_lost;
    end
  end

  always_ff @(posedge clk) begin
    insert_key <= {tag_read_data[19:14], read_entry[29:14]};
    insert_time <= now;
    tag_clear_index <= read_entry[6:0];
  end

  // ---------------------------------------------------------------------------
  // DOORBELLS TO THE QUEUE STATE
  // ---------------------------------------------------------------------------

  // A fill flit is older than the flits parsed since its gap opened, so its
  // doorbell is dropped where one of those already wrote the same queue and
  // kind. One flag per queue and kind (index {queue, head}) records that.
  logic [127:0] bell_newer;

  always_ff @(posedge clk) begin
    if (rst || gap_open) begin
      bell_newer <= '0;
    end else if (gap_valid && !bell_fill) begin
      for (int i = 0; i < 4; i++) begin
        if (bell_push[i]) begin
          bell_newer[bell_data[i][22:16]] <= 1'b1;
        end
      end
    end
  end

  // The flag is read in its own cycle, off the placement of the write queue
  // behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      doorbell_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        doorbell_valid[i] <= bell_push[i] && !(bell_fill && bell_newer[bell_data[i][22:16]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    doorbell <= bell_data;
  end

  assign busy = rx_busy || s2_valid || (|entry_push) || (|bell_push) || (|doorbell_valid)
             || entry_valid || read_pending || insert_valid;

endmodule
