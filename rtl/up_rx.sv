// Receive unit: flit assembly, FEC correction and CRC check.
module up_rx
  import ftj_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [511:0] in_data,
  input  logic         front_suspect,
  output logic         front_valid,
  output logic         front_sof,
  output logic [1:0]   front_index,
  output logic         front_complete,
  output logic [511:0] front_raw,
  output logic [47:0]  front_dlp,
  output logic         front_late,
  output logic         tap_valid,
  output logic         tap_sof,
  output logic [1:0]   tap_index,
  output logic         tap_complete,
  output logic [511:0] tap_raw,
  output logic [47:0]  tap_dlp,
  output logic         tap_clean,
  output logic         out_valid,
  output logic         out_sof,
  output logic [1:0]   out_index,
  output logic         out_complete,
  output logic [511:0] out_fix,
  output logic [47:0]  out_dlp,
  output logic         out_clean,
  output logic         verdict_valid,
  output logic         verdict_good,
  output logic         verdict_corrected,
  output logic         check_good,
  output logic         busy,
  output logic         count_flits,
  output logic         count_corrected,
  output logic         count_bad
);

  // INPUT REGISTER
  logic         started;                // a flit start was seen since reset
  logic         accept;
  logic         rx_valid;
  logic         rx_sof;
  logic         rx_run;                 // beat continues the flit of the last sof
  logic [1:0]   rx_index;
  logic [511:0] rx_data;
  logic         rx_last;

  assign accept = in_valid && (in_sof || started);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (in_valid && in_sof) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx_sof <= 1'b0;
      rx_run <= 1'b0;
      rx_index <= 2'd0;
    end else begin
      rx_valid <= accept;
      rx_sof <= accept && in_sof;
      rx_run <= accept && (in_sof || (rx_valid && rx_run && rx_index != 2'd3));
      if (accept) begin
        rx_index <= in_sof ? 2'd0 : rx_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= in_data;
  end

  assign rx_last = rx_valid && rx_run && rx_index == 2'd3;

  // BEAT TERMS
  // The CRC term is summed in three parts (bytes 0 to 24, 25 to 49 and 50 to
  // 63) and finished beside the register advance in the next cycle, so that
  // neither cycle holds the whole 512-bit tree. Bytes 50 to 63 of beat 3
  // (flit bytes 242 to 255) enter the CRC as zeros.
  logic [2:0][63:0] crc_part_next;
  logic [2:0][7:0]  term_sum;
  logic [2:0][7:0]  term_weighted;

  ftj_crc_data u_crc_low (
    .data ({312'd0, rx_data[199:0]}),
    .term (crc_part_next[0])
  );

  ftj_crc_data u_crc_middle (
    .data ({112'd0, rx_data[399:200], 200'd0}),
    .term (crc_part_next[1])
  );

  ftj_crc_data u_crc_tail (
    .data ({rx_data[511:400], 400'd0}),
    .term (crc_part_next[2])
  );

  ftj_fec_terms u_syndrome_terms (
    .data     (rx_data),
    .sum      (term_sum),
    .weighted (term_weighted)
  );

  // SYNDROME ACCUMULATION
  // The running syndromes are carried by fixed weights, so the beat index
  // plays no part.
  logic [2:0][7:0] syndrome_sum;
  logic [2:0][7:0] syndrome_weighted;   // over alpha^64 once complete
  logic            syndrome_done;       // syndromes of a complete flit

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      syndrome_sum <= (rx_sof ? '0 : syndrome_carry_sum(syndrome_sum)) ^ term_sum;
      syndrome_weighted <= (rx_sof ? '0 : syndrome_carry_weighted(syndrome_weighted)) ^ term_weighted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_done <= 1'b0;
    end else begin
      syndrome_done <= rx_last;
    end
  end

  // CRC ACCUMULATION
  logic [2:0][63:0] crc_part;
  logic             crc_tail_zero;
  logic             crc_term_valid;
  logic             crc_term_first;
  logic [63:0]      crc_state;
  logic [63:0]      crc_advanced;

  always_ff @(posedge clk) begin
    crc_part <= crc_part_next;
    crc_tail_zero <= rx_index == 2'd3;
    crc_term_first <= rx_sof;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_term_valid <= 1'b0;
    end else begin
      crc_term_valid <= rx_valid;
    end
  end

  // The register starts at all ones on the first beat.
  ftj_crc_advance u_crc_advance (
    .state    (crc_state | {64{crc_term_first}}),
    .advanced (crc_advanced)
  );

  always_ff @(posedge clk) begin
    if (crc_term_valid) begin
      crc_state <= crc_advanced ^ crc_part[0] ^ crc_part[1] ^ (crc_tail_zero ? 64'd0 : crc_part[2]);
    end
  end

  // FLIT BUFFER
  // From buffer stage 1 to stage 5 the stages alternate in polarity. The
  // flops have an inverting output alone, so each stage takes the output of
  // the one before as it is, and the tap leaves its flop without an inverter.
  // out_fix is held inverted for the same reason.
  logic [5:1][511:0] buffer_stored;     // stages 2 and 4 inverted
  logic [5:1][511:0] buffer_data;
  logic [5:1]        buffer_valid;
  logic [5:1]        buffer_sof;
  logic [5:1]        buffer_run;
  logic [5:1][1:0]   buffer_index;

  always_ff @(posedge clk) begin
    buffer_stored <= {~buffer_stored[4:1], rx_data};
    buffer_sof <= {buffer_sof[4:1], rx_sof};
    buffer_run <= {buffer_run[4:1], rx_run};
    buffer_index <= {buffer_index[4:1], rx_index};
  end

  assign buffer_data = {buffer_stored[5], ~buffer_stored[4], buffer_stored[3], ~buffer_stored[2], buffer_stored[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= {buffer_valid[4:1], rx_valid};
    end
  end

  // ERROR LOCATION
  logic [2:0][6:0] locate_location;
  logic [2:0][7:0] locate_value;
  logic [2:0]      locate_correct;
  logic [2:0]      locate_fail;
  logic [2:0][6:0] error_location;
  logic [2:0][7:0] error_value;
  logic [2:0]      error_correct;
  logic [2:0]      error_fail;
  logic            error_done;          // beat 0 of that flit is in buffer stage 5

  ftj_fec_locate u_locate (
    .sum      (syndrome_sum),
    .weighted (syndrome_weighted),
    .location (locate_location),
    .value    (locate_value),
    .correct  (locate_correct),
    .fail     (locate_fail)
  );

  always_ff @(posedge clk) begin
    if (syndrome_done) begin
      error_location <= locate_location;
      error_value <= locate_value;
      error_correct <= locate_correct;
      error_fail <= locate_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_done <= 1'b0;
    end else begin
      error_done <= syndrome_done;
    end
  end

  // POSITION HITS
  // Nothing is corrected unless every interleave is correctable.
  logic [2:0][85:0] position_hit;

  always_comb begin
    for (int interleave = 0; interleave < 3; interleave++) begin
      for (int position = 0; position < 86; position++) begin
        position_hit[interleave][position] = error_correct[interleave] && !(|error_fail) && error_location[interleave] == position[6:0];
      end
    end
  end

  // CHECK OF THE CORRECTED FLIT
  // Beat 3 of the flit is in buffer stage 2 while error_done is high.
  logic [63:0] stored_crc;
  logic [63:0] stored_crc_fix;
  logic [47:0] dlp_fix;
  logic [63:0] crc_change;
  logic        clean;
  logic [63:0] check_difference;
  logic        check_correctable;
  logic        check_valid;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      stored_crc[63 - 8 * offset -: 8] = buffer_data[2][8 * (50 + offset) +: 8];
      stored_crc_fix[63 - 8 * offset -: 8] = buffer_data[2][8 * (50 + offset) +: 8]
        ^ (position_hit[(242 + offset) % 3][(242 + offset) / 3] ? error_value[(242 + offset) % 3] : 8'd0);
    end
    for (int offset = 0; offset < 6; offset++) begin
      dlp_fix[8 * offset +: 8] = buffer_data[2][8 * (44 + offset) +: 8]
        ^ (position_hit[(236 + offset) % 3][(236 + offset) / 3] ? error_value[(236 + offset) % 3] : 8'd0);
    end
  end

  ftj_crc_correction u_correction (
    .position_hit (position_hit),
    .value        (error_value),
    .change       (crc_change)
  );

  assign clean = !(|error_correct) && !(|error_fail) && crc_state == stored_crc;

  always_ff @(posedge clk) begin
    check_difference <= crc_state ^ crc_change ^ stored_crc_fix;
    check_correctable <= (|error_correct) && !(|error_fail);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= error_done;
    end
  end

  // VERDICT
  assign check_good = check_valid && (out_clean || (check_correctable && check_difference == 64'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_good <= 1'b0;
      verdict_corrected <= 1'b0;
    end else begin
      verdict_valid <= check_valid;
      verdict_good <= check_good;
      verdict_corrected <= check_valid && check_correctable && check_difference == 64'd0;
    end
  end

  assign count_flits = verdict_valid;
  assign count_corrected = verdict_corrected;
  assign count_bad = verdict_valid && !verdict_good;

  // OUTPUT STAGE
  logic             flit_complete;      // flit of the beats now leaving
  logic             complete_next;
  logic [1:0]       leaving_index;
  logic [3:0]       leaving_select;     // beat leaving, of a complete flit
  logic [63:0]      leaving_hit;
  logic [2:0][7:0]  leaving_value;      // error value per lane class
  logic [511:0]     leaving_fix;
  logic [511:0]     out_fix_inverted;
  logic [47:0]      out_dlp_inverted;

  assign complete_next = buffer_valid[5] && buffer_run[5] && (buffer_sof[5] ? error_done : flit_complete);
  assign leaving_index = buffer_index[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_index <= 2'd0;
      out_complete <= 1'b0;
      flit_complete <= 1'b0;
      out_clean <= 1'b0;
    end else begin
      out_valid <= buffer_valid[5];
      out_sof <= buffer_valid[5] && buffer_sof[5];
      out_index <= leaving_index;
      out_complete <= complete_next;
      if (buffer_valid[5] && buffer_sof[5]) begin
        flit_complete <= error_done;
        out_clean <= error_done && clean;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_valid[5] && buffer_sof[5]) begin
      out_dlp_inverted <= ~dlp_fix;
    end
  end

  assign out_dlp = ~out_dlp_inverted;

  // FLIT BUFFER TAP
  // Received bytes of the beat in stage 5, a cycle ahead of the output stage.
  // The DLP bytes are those of beat 3, in stage 2 while beat 0 is in stage 5.
  assign tap_valid = buffer_valid[5];
  assign tap_sof = buffer_valid[5] && buffer_sof[5];
  assign tap_index = leaving_index;
  assign tap_complete = complete_next;
  assign tap_raw = buffer_stored[5];
  assign tap_dlp = buffer_data[2][8 * 44 +: 48];
  assign tap_clean = error_done && clean;

  // EARLY PARSE FEED
  // The early parse takes each received beat from a register loaded from
  // buffer stage 2, so that beat b is framed in cycle 3 + b. After a flit
  // that may leave the early and main boundary states apart, followed by a
  // gap of one or two cycles, the main state is not committed by cycle 3 of
  // the next flit. The register is then loaded from stage 4 instead, and it
  // goes back to stage 2 at a gap of three cycles, or of two after a flit
  // that cannot part them. The beats of stage 4 that were already parsed
  // from stage 2 are skipped at the change.
  logic         front_late_next;
  logic         front_skip;
  logic         front_skip_next;
  logic [1:0]   front_idle;             // idle cycles at stage 2, up to 3
  logic         front_start;
  logic         front_run;
  logic         front_flit_complete;
  logic [511:0] front_stored;           // inverted, as stages 2 and 4

  always_comb begin
    front_late_next = front_late;
    if (buffer_valid[2] && buffer_sof[2]) begin
      case (front_idle)
        2'd0: front_late_next = front_late;
        2'd1: front_late_next = front_late || front_suspect;
        2'd2: front_late_next = front_suspect;
        default: front_late_next = 1'b0;
      endcase
    end
  end

  assign front_skip_next = front_late_next && (front_skip || !front_late) && !(buffer_valid[4] && buffer_sof[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_late <= 1'b0;
      front_skip <= 1'b0;
      front_idle <= 2'd0;
      front_valid <= 1'b0;
    end else begin
      front_late <= front_late_next;
      front_skip <= front_skip_next;
      if (buffer_valid[2]) begin
        front_idle <= 2'd0;
      end else if (front_idle != 2'd3) begin
        front_idle <= front_idle + 2'd1;
      end
      front_valid <= front_late_next ? (buffer_valid[4] && !front_skip_next) : buffer_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    front_start <= front_late_next ? buffer_sof[4] : buffer_sof[2];
    front_run <= front_late_next ? buffer_run[4] : buffer_run[2];
    front_index <= front_late_next ? buffer_index[4] : buffer_index[2];
    front_stored <= front_late_next ? buffer_stored[4] : buffer_stored[2];
  end

  // Beat 3 of the flit is in the input register, or with a late feed in
  // buffer stage 2, while beat 0 is at the early parse.
  logic front_done;

  assign front_done = front_late ? error_done : rx_last;

  always_ff @(posedge clk) begin
    if (front_valid && front_start) begin
      front_flit_complete <= front_done;
    end
  end

  assign front_sof = front_valid && front_start;
  assign front_complete = front_valid && front_run && (front_start ? front_done : front_flit_complete);
  assign front_raw = ~front_stored;
  assign front_dlp = front_late ? buffer_data[2][8 * 44 +: 48] : rx_data[8 * 44 +: 48];

  // CORRECTION OF THE LEAVING BEAT
  // The correction is applied before the output register, so that out_fix
  // leaves a flop and the parser's boundary carry starts there.
  // Flit byte 64b + k is in interleave (b + k) mod 3 at position (64b + k) div 3.
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      leaving_select[beat] = complete_next && leaving_index == beat[1:0];
    end
  end

  always_comb begin
    leaving_hit = '0;
    leaving_value = '0;
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane = 0; lane < 64; lane++) begin
        leaving_hit[lane] |= leaving_select[beat] && position_hit[(beat + lane) % 3][(64 * beat + lane) / 3];
      end
      for (int lane_class = 0; lane_class < 3; lane_class++) begin
        leaving_value[lane_class] |= leaving_select[beat] ? error_value[(beat + lane_class) % 3] : 8'd0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      leaving_fix[8 * lane +: 8] = buffer_data[5][8 * lane +: 8] ^ (leaving_hit[lane] ? leaving_value[lane % 3] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    out_fix_inverted <= ~leaving_fix;
  end

  assign out_fix = ~out_fix_inverted;

  assign busy = rx_valid || (|buffer_valid) || front_valid || out_valid;

endmodule
