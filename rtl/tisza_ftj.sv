// Flit-mode NVMe completion jammer for one x8 link.
module tisza_ftj #(
  parameter int HOLD_DEPTH = 32
) (
  // CLOCKING AND CORE RESET
  input  logic         pclk64,
  input  logic         pclk32,
  input  logic         core_rst_n,
  input  logic         rate_sel,          // 1 requests 32 GT/s
  output logic         rate_ack,

  // HOST SIDE (WEST)
  input  logic [511:0] hrx_data,
  input  logic         hrx_valid,
  input  logic         hrx_sof,
  output logic [511:0] htx_data,
  output logic         htx_valid,
  output logic         htx_sof,

  // DEVICE SIDE (EAST)
  input  logic [511:0] drx_data,
  input  logic         drx_valid,
  input  logic         drx_sof,
  output logic [511:0] dtx_data,
  output logic         dtx_valid,
  output logic         dtx_sof,

  // TRACE BUS
  input  logic         trace_clk,
  input  logic         trace_rst_n,
  input  logic [511:0] trc_in_data,
  input  logic         trc_in_valid,
  output logic [511:0] trc_out_data,
  output logic         trc_out_valid,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ftj_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic trace_tree_clk;
  logic ring_tree_clk;
  logic rst;
  logic trace_rst;
  logic ring_rst;
  logic core_busy;

  ftj_clocking u_clocking (
    .pclk64         (pclk64),
    .pclk32         (pclk32),
    .trace_clk      (trace_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .trace_rst_n    (trace_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack),
    .hrx_valid      (hrx_valid),
    .drx_valid      (drx_valid),
    .core_busy      (core_busy),
    .core_clk       (core_clk),
    .trace_tree_clk (trace_tree_clk),
    .ring_tree_clk  (ring_tree_clk),
    .rst            (rst),
    .trace_rst      (trace_rst),
    .ring_rst       (ring_rst)
  );

  // REGISTER RING
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        reset_notice;
  logic        notice_seen;

  ring_node u_ring_node (
    .clk             (ring_tree_clk),
    .rst             (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .reset_notice    (reset_notice),
    .notice_seen     (notice_seen)
  );

  // CONFIGURATION AND COUNTERS
  logic [COUNTERS-1:0][2:0] count_inc;
  logic        qstate_read_request;
  logic [5:0]  qstate_read_queue;
  logic        qstate_read_done;
  logic [63:0] qstate_read_data;
  logic        jam_enable;
  logic [63:22] sq_base;
  logic [63:22] cq_base;
  logic [63:12] db_base;
  logic [31:0] delay_cycles;
  logic [15:0] reorder_cycles;
  logic [14:0] status_value;
  logic [31:0] age_tick;
  logic [31:0] overdue_cycles;
  logic [63:0][1:0] policy;
  logic [31:0] now;
  logic        up_in_step;
  logic        dn_in_step;
  logic [7:0]  overdue_count;
  logic [7:0]  live_count;

  ftj_regs #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .notice_seen         (notice_seen),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .reset_notice        (reset_notice),
    .core_rate           (rate_ack),
    .up_in_step          (up_in_step),
    .dn_in_step          (dn_in_step),
    .overdue_count       (overdue_count),
    .live_count          (live_count),
    .count_inc           (count_inc),
    .qstate_read_request (qstate_read_request),
    .qstate_read_queue   (qstate_read_queue),
    .qstate_read_done    (qstate_read_done),
    .qstate_read_data    (qstate_read_data),
    .jam_enable          (jam_enable),
    .sq_base             (sq_base),
    .cq_base             (cq_base),
    .db_base             (db_base),
    .delay_cycles        (delay_cycles),
    .reorder_cycles      (reorder_cycles),
    .status_value        (status_value),
    .age_tick            (age_tick),
    .overdue_cycles      (overdue_cycles),
    .policy              (policy),
    .now                 (now)
  );

  // DOWNSTREAM
  logic         tap_valid;
  logic         tap_sof;
  logic [511:0] tap_data;
  logic         dn_pipe_busy;

  dn_pipe u_dn_pipe (
    .clk       (core_clk),
    .rst       (rst),
    .hrx_valid (hrx_valid),
    .hrx_sof   (hrx_sof),
    .hrx_data  (hrx_data),
    .dtx_valid (dtx_valid),
    .dtx_sof   (dtx_sof),
    .dtx_data  (dtx_data),
    .tap_valid (tap_valid),
    .tap_sof   (tap_sof),
    .tap_data  (tap_data),
    .busy      (dn_pipe_busy)
  );

  logic        insert_valid;
  logic [21:0] insert_key;
  logic [31:0] insert_time;
  logic        ack_valid;
  logic [9:0]  ack_fsn;
  logic [3:0]       doorbell_valid;
  logic [3:0][22:0] doorbell;
  logic        tag_read_valid;
  logic [6:0]  tag_read_index;
  logic [63:0] tag_read_data;
  logic        tag_read_hit_valid;
  logic        tag_clear_valid;
  logic [6:0]  tag_clear_index;
  logic        snoop_busy;
  logic        snoop_count_dn_flits;
  logic        snoop_count_dn_corrected;
  logic        snoop_count_dn_bad;
  logic        snoop_count_dn_out_of_seq;
  logic [2:0]  snoop_count_doorbells;
  logic [2:0]  snoop_count_insert_drops;

  dn_snoop u_dn_snoop (
    .clk                 (core_clk),
    .rst                 (rst),
    .tap_valid           (tap_valid),
    .tap_sof             (tap_sof),
    .tap_data            (tap_data),
    .db_base             (db_base),
    .now                 (now),
    .insert_valid        (insert_valid),
    .insert_key          (insert_key),
    .insert_time         (insert_time),
    .ack_valid           (ack_valid),
    .ack_fsn             (ack_fsn),
    .doorbell_valid      (doorbell_valid),
    .doorbell            (doorbell),
    .tag_read_valid      (tag_read_valid),
    .tag_read_index      (tag_read_index),
    .tag_read_data       (tag_read_data),
    .tag_read_hit_valid  (tag_read_hit_valid),
    .tag_clear_valid     (tag_clear_valid),
    .tag_clear_index     (tag_clear_index),
    .dn_in_step          (dn_in_step),
    .busy                (snoop_busy),
    .count_dn_flits      (snoop_count_dn_flits),
    .count_dn_corrected  (snoop_count_dn_corrected),
    .count_dn_bad        (snoop_count_dn_bad),
    .count_dn_out_of_seq (snoop_count_dn_out_of_seq),
    .count_doorbells     (snoop_count_doorbells),
    .count_insert_drops  (snoop_count_insert_drops)
  );

  // UPSTREAM RECEIVE
  logic         early_valid;
  logic         early_sof;
  logic [1:0]   early_index;
  logic         early_complete;
  logic [511:0] early_raw;
  logic [47:0]  early_dlp;
  logic         early_late;
  logic         early_suspect;
  logic         up_tap_valid;
  logic         up_tap_sof;
  logic [1:0]   up_tap_index;
  logic         up_tap_complete;
  logic [511:0] up_tap_raw;
  logic [47:0]  up_tap_dlp;
  logic         up_tap_clean;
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
  logic         rx_check_good;
  logic         rx_busy;
  logic         rx_count_flits;
  logic         rx_count_corrected;
  logic         rx_count_bad;

  up_rx u_up_rx (
    .clk               (core_clk),
    .rst               (rst),
    .in_valid          (drx_valid),
    .in_sof            (drx_sof),
    .in_data           (drx_data),
    .front_suspect     (early_suspect),
    .front_valid       (early_valid),
    .front_sof         (early_sof),
    .front_index       (early_index),
    .front_complete    (early_complete),
    .front_raw         (early_raw),
    .front_dlp         (early_dlp),
    .front_late        (early_late),
    .tap_valid         (up_tap_valid),
    .tap_sof           (up_tap_sof),
    .tap_index         (up_tap_index),
    .tap_complete      (up_tap_complete),
    .tap_raw           (up_tap_raw),
    .tap_dlp           (up_tap_dlp),
    .tap_clean         (up_tap_clean),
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
    .check_good        (rx_check_good),
    .busy              (rx_busy),
    .count_flits       (rx_count_flits),
    .count_corrected   (rx_count_corrected),
    .count_bad         (rx_count_bad)
  );

  // UPSTREAM PARSE
  logic         beat_valid;
  logic         beat_sof;
  logic [1:0]   beat_index;
  logic         beat_complete;
  logic [511:0] beat_raw;
  logic [1:0]   beat_slot_free;
  logic         flit_valid;
  logic         flit_changeable;
  logic         flit_fillable;
  logic         flit_replay_clean;
  logic         flit_replay_corrected;
  logic [9:0]   flit_fsn;
  logic [1:0]   flit_id;
  logic         lookup_valid;
  logic [21:0]  lookup_key;
  logic [7:0]   lookup_tag;
  logic         lookup_cancel;
  logic         parse_busy;
  logic [1:0]   parse_count_cq_writes;
  logic [2:0]   parse_count_over_four;
  logic [1:0]   parse_count_not_changeable;
  logic         parse_count_straddled;
  logic         parse_count_fetches;
  logic         parse_count_fetch_tag_busy;
  logic [2:0]   parse_count_fetch_drops;
  logic         parse_count_up_out_of_seq;

  up_parse u_up_parse (
    .clk                   (core_clk),
    .rst                   (rst),
    .early_valid           (early_valid),
    .early_sof             (early_sof),
    .early_index           (early_index),
    .early_complete        (early_complete),
    .early_raw             (early_raw),
    .early_dlp             (early_dlp),
    .early_late            (early_late),
    .early_suspect         (early_suspect),
    .tap_valid             (up_tap_valid),
    .tap_sof               (up_tap_sof),
    .tap_index             (up_tap_index),
    .tap_complete          (up_tap_complete),
    .tap_raw               (up_tap_raw),
    .tap_dlp               (up_tap_dlp),
    .tap_clean             (up_tap_clean),
    .rx_valid              (rx_valid),
    .rx_sof                (rx_sof),
    .rx_index              (rx_index),
    .rx_complete           (rx_complete),
    .rx_fix                (rx_fix),
    .rx_dlp                (rx_dlp),
    .rx_clean              (rx_clean),
    .rx_verdict_valid      (rx_verdict_valid),
    .rx_verdict_good       (rx_verdict_good),
    .rx_verdict_corrected  (rx_verdict_corrected),
    .rx_check_good         (rx_check_good),
    .sq_base               (sq_base),
    .cq_base               (cq_base),
    .beat_valid            (beat_valid),
    .beat_sof              (beat_sof),
    .beat_index            (beat_index),
    .beat_complete         (beat_complete),
    .beat_raw              (beat_raw),
    .beat_slot_free        (beat_slot_free),
    .flit_valid            (flit_valid),
    .flit_changeable       (flit_changeable),
    .flit_fillable         (flit_fillable),
    .flit_replay_clean     (flit_replay_clean),
    .flit_replay_corrected (flit_replay_corrected),
    .flit_fsn              (flit_fsn),
    .flit_id               (flit_id),
    .lookup_valid          (lookup_valid),
    .lookup_key            (lookup_key),
    .lookup_tag            (lookup_tag),
    .lookup_cancel         (lookup_cancel),
    .tag_read_valid        (tag_read_valid),
    .tag_read_index        (tag_read_index),
    .tag_read_data         (tag_read_data),
    .tag_read_hit_valid    (tag_read_hit_valid),
    .tag_clear_valid       (tag_clear_valid),
    .tag_clear_index       (tag_clear_index),
    .up_in_step            (up_in_step),
    .busy                  (parse_busy),
    .count_cq_writes       (parse_count_cq_writes),
    .count_over_four       (parse_count_over_four),
    .count_not_changeable  (parse_count_not_changeable),
    .count_straddled       (parse_count_straddled),
    .count_fetches         (parse_count_fetches),
    .count_fetch_tag_busy  (parse_count_fetch_tag_busy),
    .count_fetch_drops     (parse_count_fetch_drops),
    .count_up_out_of_seq   (parse_count_up_out_of_seq)
  );

  // COMMAND TABLE
  logic        result_valid;
  logic        result_hit;
  logic        result_multi;
  logic [31:0] result_time;
  logic [21:0] result_key;
  logic [7:0]  result_tag;
  logic        track_busy;
  logic        track_count_matched;
  logic        track_count_unmatched;
  logic        track_count_table_inserts;
  logic        track_count_table_evictions;
  logic [2:0]  track_count_table_aged;
  logic        track_count_table_multi_hit;
  logic        track_count_insert_drops;

  up_track u_up_track (
    .clk                   (core_clk),
    .rst                   (rst),
    .lookup_valid          (lookup_valid),
    .lookup_key            (lookup_key),
    .lookup_tag            (lookup_tag),
    .lookup_cancel         (lookup_cancel),
    .insert_valid          (insert_valid),
    .insert_key            (insert_key),
    .insert_time           (insert_time),
    .age_tick              (age_tick),
    .result_valid          (result_valid),
    .result_hit            (result_hit),
    .result_multi          (result_multi),
    .result_time           (result_time),
    .result_key            (result_key),
    .result_tag            (result_tag),
    .busy                  (track_busy),
    .count_matched         (track_count_matched),
    .count_unmatched       (track_count_unmatched),
    .count_table_inserts   (track_count_table_inserts),
    .count_table_evictions (track_count_table_evictions),
    .count_table_aged      (track_count_table_aged),
    .count_table_multi_hit (track_count_table_multi_hit),
    .count_insert_drops    (track_count_insert_drops)
  );

  // JAM ENGINE
  logic         jam_valid;
  logic         jam_sof;
  logic [1:0]   jam_index;
  logic [511:0] jam_data;
  logic         jam_regen;
  logic         jam_poison;
  logic         jam_busy;
  logic         jam_count_held;
  logic         jam_count_corrupted;
  logic [2:0]   jam_count_reinserted;
  logic         jam_count_hold_full;
  logic         jam_count_straddled;
  logic         jam_count_replays_repeated;
  logic         jam_count_poisoned;
  logic [2:0]   jam_count_qstate_drops;

  up_jam #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_up_jam (
    .clk                    (core_clk),
    .rst                    (rst),
    .beat_valid             (beat_valid),
    .beat_sof               (beat_sof),
    .beat_index             (beat_index),
    .beat_complete          (beat_complete),
    .beat_raw               (beat_raw),
    .beat_slot_free         (beat_slot_free),
    .next_raw               (up_tap_raw),
    .flit_valid             (flit_valid),
    .flit_changeable        (flit_changeable),
    .flit_fillable          (flit_fillable),
    .flit_replay_clean      (flit_replay_clean),
    .flit_replay_corrected  (flit_replay_corrected),
    .flit_fsn               (flit_fsn),
    .flit_id                (flit_id),
    .result_valid           (result_valid),
    .result_hit             (result_hit),
    .result_time            (result_time),
    .result_key             (result_key),
    .result_tag             (result_tag),
    .ack_valid              (ack_valid),
    .ack_fsn                (ack_fsn),
    .doorbell_valid         (doorbell_valid),
    .doorbell               (doorbell),
    .jam_enable             (jam_enable),
    .policy                 (policy),
    .delay_cycles           (delay_cycles),
    .reorder_cycles         (reorder_cycles),
    .status_value           (status_value),
    .overdue_cycles         (overdue_cycles),
    .now                    (now),
    .qstate_read_request    (qstate_read_request),
    .qstate_read_queue      (qstate_read_queue),
    .qstate_read_done       (qstate_read_done),
    .qstate_read_data       (qstate_read_data),
    .out_valid              (jam_valid),
    .out_sof                (jam_sof),
    .out_index              (jam_index),
    .out_data               (jam_data),
    .out_regen              (jam_regen),
    .out_poison             (jam_poison),
    .busy                   (jam_busy),
    .overdue_count          (overdue_count),
    .live_count             (live_count),
    .count_held             (jam_count_held),
    .count_corrupted        (jam_count_corrupted),
    .count_reinserted       (jam_count_reinserted),
    .count_hold_full        (jam_count_hold_full),
    .count_straddled        (jam_count_straddled),
    .count_replays_repeated (jam_count_replays_repeated),
    .count_poisoned         (jam_count_poisoned),
    .count_qstate_drops     (jam_count_qstate_drops)
  );

  // UPSTREAM TRANSMIT
  logic tx_busy;

  up_tx u_up_tx (
    .clk       (core_clk),
    .rst       (rst),
    .in_valid  (jam_valid),
    .in_sof    (jam_sof),
    .in_index  (jam_index),
    .in_data   (jam_data),
    .in_regen  (jam_regen),
    .in_poison (jam_poison),
    .htx_valid (htx_valid),
    .htx_sof   (htx_sof),
    .htx_data  (htx_data),
    .busy      (tx_busy)
  );

  assign core_busy = dn_pipe_busy | snoop_busy | rx_busy | parse_busy | track_busy | jam_busy | tx_busy;

  // COUNTER EVENTS
  always_comb begin
    count_inc = '0;
    count_inc[CNT_UP_FLITS] = {2'b0, rx_count_flits};
    count_inc[CNT_DN_FLITS] = {2'b0, snoop_count_dn_flits};
    count_inc[CNT_UP_CORRECTED] = {2'b0, rx_count_corrected};
    count_inc[CNT_UP_BAD] = {2'b0, rx_count_bad};
    count_inc[CNT_DN_CORRECTED] = {2'b0, snoop_count_dn_corrected};
    count_inc[CNT_DN_BAD] = {2'b0, snoop_count_dn_bad};
    count_inc[CNT_CQ_WRITES] = {1'b0, parse_count_cq_writes};
    count_inc[CNT_MATCHED] = {2'b0, track_count_matched};
    count_inc[CNT_UNMATCHED] = {2'b0, track_count_unmatched};
    count_inc[CNT_OVER_FOUR] = parse_count_over_four;
    count_inc[CNT_NOT_CHANGEABLE] = {1'b0, parse_count_not_changeable};
    count_inc[CNT_HELD] = {2'b0, jam_count_held};
    count_inc[CNT_CORRUPTED] = {2'b0, jam_count_corrupted};
    count_inc[CNT_REINSERTED] = jam_count_reinserted;
    count_inc[CNT_HOLD_FULL] = {2'b0, jam_count_hold_full};
    count_inc[CNT_STRADDLED] = {2'b0, parse_count_straddled} + {2'b0, jam_count_straddled};
    count_inc[CNT_REPLAYS_REPEATED] = {2'b0, jam_count_replays_repeated};
    count_inc[CNT_POISONED] = {2'b0, jam_count_poisoned};
    count_inc[CNT_TABLE_INSERTS] = {2'b0, track_count_table_inserts};
    count_inc[CNT_TABLE_EVICTIONS] = {2'b0, track_count_table_evictions};
    count_inc[CNT_TABLE_AGED] = track_count_table_aged;
    count_inc[CNT_TABLE_MULTI_HIT] = {2'b0, track_count_table_multi_hit};
    count_inc[CNT_FETCHES] = {2'b0, parse_count_fetches};
    count_inc[CNT_FETCH_TAG_BUSY] = {2'b0, parse_count_fetch_tag_busy};
    count_inc[CNT_INSERT_DROPS] = snoop_count_insert_drops + {2'b0, track_count_insert_drops};
    count_inc[CNT_FETCH_DROPS] = parse_count_fetch_drops;
    count_inc[CNT_QSTATE_DROPS] = jam_count_qstate_drops;
    count_inc[CNT_UP_OUT_OF_SEQ] = {2'b0, parse_count_up_out_of_seq};
    count_inc[CNT_DN_OUT_OF_SEQ] = {2'b0, snoop_count_dn_out_of_seq};
    count_inc[CNT_DOORBELLS] = snoop_count_doorbells;
  end

  // TRACE BUS
  trace_pipe u_trace_pipe (
    .clk           (trace_tree_clk),
    .rst           (trace_rst),
    .trc_in_valid  (trc_in_valid),
    .trc_in_data   (trc_in_data),
    .trc_out_valid (trc_out_valid),
    .trc_out_data  (trc_out_data)
  );

  // SCAN
  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
