module cycle_table_probe (
  input logic         clk,
  input logic         drx_valid,
  input logic         drx_sof,
  input logic [511:0] drx_data,
  input logic         early_valid,
  input logic         early_sof,
  input logic [1:0]   early_index,
  input logic [511:0] early_raw,
  input logic         rx_valid,
  input logic [1:0]   rx_index,
  input logic [511:0] rx_fix,
  input logic         beat_valid,
  input logic [1:0]   beat_index,
  input logic [511:0] beat_raw,
  input logic         flit_valid,
  input logic [1:0]   count_cq_writes,
  input logic         jam_valid,
  input logic [1:0]   jam_index,
  input logic [511:0] jam_data,
  input logic         htx_valid,
  input logic [511:0] htx_data
);

  // ROWS
  // Beat rows give the cycle of beat b less b. Flit rows give the cycle of
  // the event itself, counted from beat 0 on drx in cycle -1.
  typedef enum int {
    DRX_REGISTER,
    EARLY_PARSE,
    EARLY_COMMIT,
    JAM_INPUT,
    MAIN_PARSE_STAGE_1,
    MAIN_COMMIT,
    MAIN_PARSE_STAGE_2,
    FETCH_RECORD,
    CQ_COUNT_REGISTER,
    ERROR_LOCATION,
    VERDICT_REGISTER,
    DESCRIPTOR,
    GAPLESS_NEXT_EARLY_PARSE,
    MUXES,
    TRANSMIT_TERMS,
    TRANSMIT_REGISTER,
    HTX,
    ROWS
  } row_t;

  string row_names [ROWS] = '{
    "drx_register", "early_parse", "early_commit", "jam_input", "main_parse_stage_1", "main_commit",
    "main_parse_stage_2", "fetch_record", "cq_count_register", "error_location", "verdict_register",
    "descriptor", "gapless_next_early_parse", "muxes", "transmit_terms", "transmit_register", "htx"
  };

  localparam int WINDOW = 20;
  localparam int NONE = -99;

  int values [ROWS][$];
  int samples [ROWS];
  int flits_tracked;
  int flits_limit = 200;

  // TRACKED FLIT
  bit           tracking;
  bit           idle_start;         // upstream beat path empty when beat 0 arrived
  int           cycle;
  logic [511:0] beat_data [5];      // four beats, then beat 0 of a gapless next flit
  int           stage_cycle [ROWS][5];
  bit [1:0]     s2_index_before;
  bit           s2_ours_before;

  // Beats seen on drx, so that a flit is tracked only when its beats are
  // unique and the data names the stage that holds them.
  logic [511:0] history [32];
  int           history_fill;

  function automatic bit upstream_empty();
    return !u_up_rx.busy && !u_up_parse.busy && !beat_valid && !(|u_up_jam.stage_valid) && !jam_valid
        && !u_up_tx.stage_valid && !htx_valid;
  endfunction

  function automatic bit known(logic [511:0] data);
    for (int h = 0; h < history_fill; h++)
      if (history[h] == data)
        return 1;
    return 0;
  endfunction

  function automatic void mark(row_t row, int beat, bit hit);
    if (hit && stage_cycle[row][beat] == NONE)
      stage_cycle[row][beat] = cycle;
  endfunction

  function automatic void take(row_t row, int value);
    if (!(value inside {values[row]}))
      values[row].push_back(value);
    samples[row]++;
  endfunction

  // Beat of a flit row's event, or -1 for a beat row
  function automatic int event_beat(row_t row);
    case (row)
      MAIN_COMMIT, EARLY_COMMIT: return 3;
      ERROR_LOCATION, VERDICT_REGISTER, DESCRIPTOR, GAPLESS_NEXT_EARLY_PARSE: return 0;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    // Start
    if (!tracking && flits_tracked < flits_limit && drx_valid && drx_sof && !known(drx_data)) begin
      tracking = 1;
      idle_start = upstream_empty();
      cycle = -1;
      foreach (stage_cycle[r, b])
        stage_cycle[r][b] = NONE;
      beat_data[4] = 'x;
    end else if (tracking) begin
      cycle++;
    end

    if (tracking) begin
      // Beats on drx
      if (cycle >= -1 && cycle <= 2) begin
        if (!drx_valid || (cycle > -1 && known(drx_data)))
          tracking = 0;
        beat_data[cycle + 1] = drx_data;
      end
      if (cycle == 3 && drx_valid && drx_sof && !known(drx_data))
        beat_data[4] = drx_data;
    end

    if (tracking) begin
      // Beat rows
      for (int b = 0; b < 4; b++) begin
        mark(DRX_REGISTER, b, u_up_rx.rx_valid && u_up_rx.rx_index == 2'(b) && u_up_rx.rx_data == beat_data[b]);
        mark(EARLY_PARSE, b, early_valid && early_index == 2'(b) && early_raw == beat_data[b]);
        mark(JAM_INPUT, b, beat_valid && beat_index == 2'(b) && beat_raw == beat_data[b]);
        mark(MAIN_PARSE_STAGE_1, b, rx_valid && rx_index == 2'(b) && rx_fix == beat_data[b]);
        mark(MAIN_PARSE_STAGE_2, b, u_up_parse.s2_valid && u_up_parse.s2_index == 2'(b) && u_up_parse.s2_fix == beat_data[b]);
        mark(MUXES, b, u_up_jam.stage_valid[4] && u_up_jam.stage_index[4] == 2'(b) && u_up_jam.stage_data[4] == beat_data[b]);
        mark(TRANSMIT_TERMS, b, jam_valid && jam_index == 2'(b) && jam_data == beat_data[b]);
        mark(TRANSMIT_REGISTER, b, u_up_tx.stage_valid && u_up_tx.stage_index == 2'(b) && u_up_tx.stage_data == beat_data[b]);
        mark(HTX, b, htx_valid && cycle >= b && htx_data[399:0] == beat_data[b][399:0]);
      end
      mark(FETCH_RECORD, int'(u_up_parse.s2_index), (|u_up_parse.fetch_push)
           && stage_cycle[MAIN_PARSE_STAGE_2][u_up_parse.s2_index] == cycle);
      mark(CQ_COUNT_REGISTER, int'(s2_index_before), count_cq_writes != 2'd0 && s2_ours_before);

      // Commits, with beat 3 at each parse
      mark(MAIN_COMMIT, 3, u_up_parse.beat_in && u_up_parse.last_beat && !u_up_parse.rx_sof && u_up_parse.parse_ok_q
           && stage_cycle[MAIN_PARSE_STAGE_1][3] == cycle);
      mark(EARLY_COMMIT, 3, u_up_parse.early_commit && stage_cycle[EARLY_PARSE][3] == cycle);
      mark(GAPLESS_NEXT_EARLY_PARSE, 0, early_valid && early_sof && early_raw === beat_data[4]);

      // Flit rows, first events after an idle start
      if (idle_start && cycle >= 0) begin
        mark(ERROR_LOCATION, 0, u_up_rx.error_done);
        mark(VERDICT_REGISTER, 0, u_up_rx.verdict_valid);
        mark(DESCRIPTOR, 0, flit_valid);
      end

      s2_ours_before = u_up_parse.s2_valid && stage_cycle[MAIN_PARSE_STAGE_2][u_up_parse.s2_index] == cycle;
      s2_index_before = u_up_parse.s2_index;

      if (cycle == WINDOW) begin
        tracking = 0;
        flits_tracked++;
        for (int r = 0; r < ROWS; r++) begin
          if (event_beat(row_t'(r)) >= 0) begin
            if (stage_cycle[r][event_beat(row_t'(r))] != NONE)
              take(row_t'(r), stage_cycle[r][event_beat(row_t'(r))]);
          end else begin
            for (int b = 0; b < 4; b++)
              if (stage_cycle[r][b] != NONE)
                take(row_t'(r), stage_cycle[r][b] - b);
          end
        end
      end
    end

    // History
    if (drx_valid) begin
      for (int h = 31; h > 0; h--)
        history[h] = history[h - 1];
      history[0] = drx_data;
      if (history_fill < 32)
        history_fill++;
    end
  end

  // RESULT
  // One line a row with every value seen, so that a row that moved or
  // varies differs from the expected file, and a row never seen reads none.
  final begin
    string text;
    $display("CYCLE_TABLE_FLITS %0d", flits_tracked);
    for (int r = 0; r < ROWS; r++) begin
      text = "";
      values[r].sort();
      foreach (values[r][i])
        text = {text, $sformatf(" %0d", values[r][i])};
      if (text == "")
        text = " none";
      $display("CYCLE_TABLE %s%s", row_names[r], text);
      $display("CYCLE_TABLE_SAMPLES %s %0d", row_names[r], samples[r]);
    end
  end

endmodule

bind tisza_ftj cycle_table_probe probe (
  .clk             (core_clk),
  .drx_valid       (drx_valid),
  .drx_sof         (drx_sof),
  .drx_data        (drx_data),
  .early_valid     (early_valid),
  .early_sof       (early_sof),
  .early_index     (early_index),
  .early_raw       (early_raw),
  .rx_valid        (rx_valid),
  .rx_index        (rx_index),
  .rx_fix          (rx_fix),
  .beat_valid      (beat_valid),
  .beat_index      (beat_index),
  .beat_raw        (beat_raw),
  .flit_valid      (flit_valid),
  .count_cq_writes (parse_count_cq_writes),
  .jam_valid       (jam_valid),
  .jam_index       (jam_index),
  .jam_data        (jam_data),
  .htx_valid       (htx_valid),
  .htx_data        (htx_data)
);
