`timescale 1ns/1ps

module rate_switch_tb;

  localparam int DOWN = 0;                // hrx to dtx
  localparam int UP = 1;                  // drx to htx
  localparam string DIRECTION_NAME[2] = '{"downstream", "upstream"};
  localparam int RUNNING_CASES = 8;
  localparam int IDLE_STARTS[3] = '{0, 3, 7};
  localparam int CASES = RUNNING_CASES + 2 * $size(IDLE_STARTS);
  localparam real MIN_PULSE = 0.5;
  localparam real PORT_DELAY = 0.1;       // beat launch after the clock that the port budgets count from
  localparam int EXTRA_CYCLES = 8;        // a PHY may start flits this long after the change
  localparam int FLITS_BEFORE = 2;
  localparam int FLITS_AFTER = 3;
  localparam real SWITCH_TIMEOUT = 2000.0;
  localparam real DRAIN_TIMEOUT = 200.0;
  localparam real RUN_LIMIT = 10000.0;    // about four times a whole run

  // CLOCKS
  // pclk32 rises with every other rising edge of pclk64. With
  // +pclk32_lead_ps=N its edges come N ps early, as a skew between the PLL
  // outputs. Zero-delay gates then turn any overlap of the two branches into
  // a low pulse of N ps at the OR.
  real  lead = 0.0;
  logic pclk64 = 0;
  logic pclk32 = 0;
  logic trace_clk = 0;
  logic ring_clk = 0;

  initial begin
    int lead_ps;
    if ($value$plusargs("pclk32_lead_ps=%d", lead_ps))
      lead = lead_ps / 1000.0;
  end

  // DELAYS
  // With +sdf=FILE the netlist takes the layout's gate and wire delays. The
  // PHYs then launch PORT_DELAY after the core clock reaches the leaf below,
  // as the port budgets count from the tree's mean arrival. At zero delay, or
  // with +launch_from_pin, they launch PORT_DELAY after their own clock pin.
  string sdf_file = "";
  bit    annotated = 0;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1;
    end
  end

  initial begin
    #0.5;
    forever begin
      pclk64 = 1;
      #0.5;
      pclk64 = 0;
      #0.5;
    end
  end

  initial begin
    #(0.5 - lead);
    forever begin
      pclk32 = 1;
      #1.0;
      pclk32 = 0;
      #1.0;
    end
  end

  initial begin
    #0.31;
    forever #0.5 trace_clk = ~trace_clk;
  end

  initial begin
    #2.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic         core_rst_n = 0;
  logic         trace_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         rate_sel = 0;
  logic [511:0] rx_data [2] = '{default: '0};
  logic         rx_valid [2] = '{default: 0};
  logic         rx_sof [2] = '{default: 0};

  logic         rate_ack;
  logic [511:0] htx_data;
  logic         htx_valid;
  logic         htx_sof;
  logic [511:0] dtx_data;
  logic         dtx_valid;
  logic         dtx_sof;
  logic [511:0] trc_out_data;
  logic         trc_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  tisza_ftj dut (
    .pclk64(pclk64), .pclk32(pclk32), .core_rst_n(core_rst_n), .rate_sel(rate_sel), .rate_ack(rate_ack),
    .hrx_data(rx_data[DOWN]), .hrx_valid(rx_valid[DOWN]), .hrx_sof(rx_sof[DOWN]),
    .htx_data(htx_data), .htx_valid(htx_valid), .htx_sof(htx_sof),
    .drx_data(rx_data[UP]), .drx_valid(rx_valid[UP]), .drx_sof(rx_sof[UP]),
    .dtx_data(dtx_data), .dtx_valid(dtx_valid), .dtx_sof(dtx_sof),
    .trace_clk(trace_clk), .trace_rst_n(trace_rst_n), .trc_in_data('0), .trc_in_valid(1'b0),
    .trc_out_data(trc_out_data), .trc_out_valid(trc_out_valid),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_data(8'h00), .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // CLOCK POINTS
  // The rate mux output ahead of the core tree, and the clock pin of the rate
  // select register at a leaf of it
  localparam int ROOT = 0;
  localparam int LEAF = 1;
  localparam string POINT_NAME[2] = '{"root", "leaf"};
  wire core_clock = dut.\u_clocking/u_core_or .Y;
  wire leaf_clock = dut.\u_clocking/u_rate_control/select32$_DFFE_PP_ .CLK;

  // BEATS
  // Every beat carries its direction, its word index and a tag that counts
  // the beats of its direction from 1. Beat 3 clears the DLP flags byte, so
  // no flit is a payload flit and the block passes each one unchanged.
  function automatic logic [511:0] beat_data(int direction, int tag);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = {16'(tag), 8'(word), 8'(8'h40 + direction)};
    if ((tag - 1) % 4 == 3)
      data[8 * 44 +: 8] = 8'h00;
    return data;
  endfunction

  // PHYS
  // A PHY that sees rate_sel change finishes its flit, holds valid low until
  // it samples rate_ack equal to rate_sel, and then launches on the new
  // clock from its next rising edge on. The PHY named in continuing may
  // still start flits for EXTRA_CYCLES cycles after the change.
  bit   traffic_on = 0;
  int   continuing = UP;
  int   idle_start [2] = '{-1, -1};   // cycle after the change at which an idle PHY starts one flit
  real  launch_delay = PORT_DELAY;
  bit   phy_rate32 [2] = '{default: 0};
  int   sent [2] = '{default: 0};
  int   flits_sent [2] = '{default: 0};
  int   launched_beat [2];
  event beat_launched [2];

  task automatic phy(int port);
    int   beat = 0;
    bit   switching = 0;
    int   since_change = 0;
    bit   rate32 = 0;
    bit   start;
    logic seen_sel;
    logic seen_ack;
    forever begin
      if (rate32)
        @(posedge pclk32);
      else
        @(posedge pclk64);
      seen_sel = rate_sel;
      seen_ack = rate_ack;
      if (!switching && seen_sel !== rate32) begin
        switching = 1;
        since_change = 0;
      end else if (switching) begin
        since_change++;
      end
      #(launch_delay);

      if (!switching)
        start = traffic_on;
      else if (traffic_on)
        start = port == continuing && since_change < EXTRA_CYCLES;
      else
        start = since_change == idle_start[port];
      if (beat == 0 && !start) begin
        rx_valid[port] = 0;
        rx_sof[port] = 0;
        if (switching && seen_ack === seen_sel) begin
          rate32 = seen_sel;
          switching = 0;
          phy_rate32[port] = rate32;
        end
        continue;
      end

      sent[port]++;
      rx_valid[port] = 1;
      rx_sof[port] = beat == 0;
      rx_data[port] = beat_data(port, sent[port]);
      launched_beat[port] = beat;
      -> beat_launched[port];
      beat = (beat + 1) % 4;
      if (beat == 0)
        flits_sent[port]++;
    end
  endtask

  initial phy(DOWN);
  initial phy(UP);

  // CASE STATE
  // Slot CASES holds the drain after the last switch.
  typedef enum int {PULSE, BEAT, HANDSHAKE} check_t;
  localparam string CHECK_NAME[3] = '{"pulse check", "beat check", "handshake"};

  int  case_index = 0;
  bit  monitoring = 0;
  int  errors [CASES + 1][3] = '{default: 0};
  int  received [2] = '{default: 0};
  int  expected_tag [2] = '{default: 1};
  int  pulses [CASES + 1] = '{default: 0};
  real min_high [2][CASES + 1] = '{default: 1.0e9};
  real min_low [2][CASES + 1] = '{default: 1.0e9};
  real max_low [CASES + 1] = '{default: 0.0};

  function automatic void case_error(check_t check, string text);
    if (errors[case_index][check] < 4)
      $display("  %0s error at %0.3f ns: %0s", CHECK_NAME[check], $realtime, text);
    errors[case_index][check]++;
  endfunction

  // CORE CLOCK PULSES
  // A wake-up that finds the level unchanged means the clock went there and
  // back within one time step, which counts as a pulse of zero width.
  // A pulse fails under 500 ps. With gate delays the rise and fall of the
  // tree differ, so the steady 64 GT/s clock already has pulses a little
  // under that bar; its shortest high and low pulse before the first switch
  // is kept and printed. +pulse_bar_ps sets another bar for the failing case.
  real     pulse_bar = MIN_PULSE;
  bit      steady = 0;
  real     steady_high [2] = '{default: 1.0e9};
  real     steady_low [2] = '{default: 1.0e9};
  realtime last_edge [2] = '{default: 0};
  logic    last_level [2] = '{default: 1'bx};

  initial begin
    int bar_ps;
    if ($value$plusargs("pulse_bar_ps=%d", bar_ps))
      pulse_bar = bar_ps / 1000.0;
  end

  function automatic void clock_edge(int point, logic level);
    realtime width = $realtime - last_edge[point];
    logic    ended = last_level[point];
    if (ended !== 1'bx && (steady || monitoring)) begin
      if ($isunknown(level)) begin
        if (monitoring)
          case_error(PULSE, $sformatf("core clock unknown at the %0s", POINT_NAME[point]));
      end else begin
        if (level === ended) begin
          width = 0.0;
          ended = !level;
        end
        if (steady && ended === 1'b1 && width < steady_high[point])
          steady_high[point] = width;
        if (steady && ended === 1'b0 && width < steady_low[point])
          steady_low[point] = width;
        if (monitoring) begin
          if (point == ROOT)
            pulses[case_index]++;
          if (ended === 1'b1 && width < min_high[point][case_index])
            min_high[point][case_index] = width;
          if (ended === 1'b0 && width < min_low[point][case_index])
            min_low[point][case_index] = width;
          if (point == ROOT && ended === 1'b0 && width > max_low[case_index])
            max_low[case_index] = width;
          if (width < pulse_bar - 0.0005)
            case_error(PULSE, $sformatf("%0s pulse of %0.0f ps at the %0s", ended ? "high" : "low", width * 1000.0,
              POINT_NAME[point]));
        end
      end
    end
    last_edge[point] = $realtime;
    last_level[point] = level;
  endfunction

  always @(core_clock)
    clock_edge(ROOT, core_clock);

  always @(leaf_clock)
    clock_edge(LEAF, leaf_clock);

  // OUTPUT BEATS
  // Outputs are sampled at the rate mux output, so each core clock edge with
  // valid high is one beat out.
  task automatic check_beat(int direction, logic valid, logic sof, logic [511:0] data);
    int tag;
    if (!monitoring)
      return;
    if ($isunknown(valid)) begin
      case_error(BEAT, $sformatf("%0s valid unknown", DIRECTION_NAME[direction]));
      return;
    end
    if (!valid)
      return;
    received[direction]++;
    tag = data[31:16];
    if (data === beat_data(direction, expected_tag[direction]) && sof === ((expected_tag[direction] - 1) % 4 == 0)) begin
      expected_tag[direction]++;
    end else if ($isunknown(data) || data !== beat_data(direction, tag)) begin
      case_error(BEAT, $sformatf("%0s beat %0d arrived changed or unknown", DIRECTION_NAME[direction], expected_tag[direction]));
      expected_tag[direction]++;
    end else if (tag > expected_tag[direction]) begin
      case_error(BEAT, $sformatf("%0s beats %0d to %0d lost", DIRECTION_NAME[direction], expected_tag[direction], tag - 1));
      expected_tag[direction] = tag + 1;
    end else if (tag < expected_tag[direction]) begin
      case_error(BEAT, $sformatf("%0s beat %0d repeated", DIRECTION_NAME[direction], tag));
    end else begin
      case_error(BEAT, $sformatf("%0s beat %0d has sof %b", DIRECTION_NAME[direction], tag, sof));
      expected_tag[direction]++;
    end
  endtask

  always @(posedge core_clock) begin
    check_beat(DOWN, dtx_valid, dtx_sof, dtx_data);
    check_beat(UP, htx_valid, htx_sof, htx_data);
    if (monitoring && $isunknown(rate_ack))
      case_error(HANDSHAKE, "rate_ack unknown");
  end

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  task automatic wait_or_time_out(ref int value, input int target, input real limit, output bit timed_out);
    realtime start = $realtime;
    timed_out = 0;
    while (value < target) begin
      @(posedge pclk64);
      if ($realtime - start > limit) begin
        timed_out = 1;
        return;
      end
    end
  endtask

  // Each check that failed gets a line of its own, and the case counts once.
  function automatic void judge(int index, string name, string summary);
    string text = $sformatf({"%0d clock edges, shortest high and low %0.0f and %0.0f ps at the root, %0.0f and %0.0f ps",
      " at the leaf, longest low %0.1f ns, %0s"}, pulses[index], min_high[ROOT][index] * 1000.0,
      min_low[ROOT][index] * 1000.0, min_high[LEAF][index] * 1000.0, min_low[LEAF][index] * 1000.0, max_low[index], summary);
    if (errors[index][PULSE] + errors[index][BEAT] + errors[index][HANDSHAKE] == 0) begin
      $display("PASS %0s: %0s", name, text);
      passed++;
      return;
    end
    foreach (CHECK_NAME[check])
      if (errors[index][check] > 0)
        $display("FAIL %0s: %0s, %0d errors, %0s", name, CHECK_NAME[check], errors[index][check], text);
    failed++;
  endfunction

  // Running cases change rate_sel 300 ps after the upstream PHY launches the
  // given beat of a flit, with one PHY still starting flits for 8 cycles.
  // Idle cases change it with both links idle, and one PHY then starts a
  // single flit the given number of its cycles after it sees the change.
  task automatic run_case(int index);
    bit      idle = index >= RUNNING_CASES;
    bit      rate32 = index % 2 == 0;
    int      phase = index / 2;
    int      idle_index = (index - RUNNING_CASES) / 2;
    int      starter = (idle_index + index) % 2 == 0 ? UP : DOWN;
    string   name;
    string   sender;
    int      start_received [2];
    int      start_flits;
    int      sent_at_end [2];
    realtime change_time;
    realtime ack_time;
    realtime moved_time;
    bit      timed_out = 0;

    case_index = index;
    start_received = received;
    if (idle) begin
      name = $sformatf("%0s idle, %0s PHY starts a flit at cycle %0d, lead %0.0f ps", rate32 ? "64->32" : "32->64",
        DIRECTION_NAME[starter], IDLE_STARTS[idle_index], lead * 1000.0);
    end else begin
      name = $sformatf("%0s at beat %0d, lead %0.0f ps", rate32 ? "64->32" : "32->64", phase, lead * 1000.0);
      continuing = phase % 2 == 0 ? UP : DOWN;
    end

    // old rate
    if (idle) begin
      bit late;
      traffic_on = 0;
      for (int direction = 0; direction < 2; direction++) begin
        wait_or_time_out(received[direction], sent[direction], DRAIN_TIMEOUT, late);
        if (late)
          case_error(BEAT, $sformatf("%0s link did not go idle", DIRECTION_NAME[direction]));
      end
      repeat (8)
        @(posedge pclk64);
      idle_start[starter] = IDLE_STARTS[idle_index];
      start_flits = flits_sent[starter];
      @(posedge pclk64);
    end else begin
      start_flits = flits_sent[UP];
      while (flits_sent[UP] < start_flits + FLITS_BEFORE)
        @(beat_launched[UP]);
      do
        @(beat_launched[UP]);
      while (launched_beat[UP] != phase);
    end
    #0.3;
    rate_sel = rate32;
    change_time = $realtime;

    // switch
    fork
      begin
        wait (rate_ack === rate32);
        ack_time = $realtime;
        wait (phy_rate32[DOWN] == rate32 && phy_rate32[UP] == rate32);
        moved_time = $realtime;
      end
      #(SWITCH_TIMEOUT) timed_out = 1;
    join_any
    disable fork;
    if (timed_out)
      case_error(HANDSHAKE, "rate_ack or the PHYs did not reach the new rate");
    if (idle) begin
      idle_start = '{default: -1};
      if (flits_sent[starter] != start_flits + 1)
        case_error(HANDSHAKE, $sformatf("%0s PHY started %0d flits, not one", DIRECTION_NAME[starter],
          flits_sent[starter] - start_flits));
      traffic_on = 1;
    end

    // new rate
    if (!timed_out) begin
      int start_down = flits_sent[DOWN];
      int start_up = flits_sent[UP];
      wait (flits_sent[DOWN] >= start_down + FLITS_AFTER && flits_sent[UP] >= start_up + FLITS_AFTER);
    end
    sent_at_end = sent;
    for (int direction = 0; direction < 2; direction++) begin
      bit late;
      wait_or_time_out(received[direction], sent_at_end[direction], DRAIN_TIMEOUT, late);
      if (late)
        case_error(BEAT, $sformatf("%0s: %0d beats sent, %0d out", DIRECTION_NAME[direction], sent_at_end[direction],
          received[direction]));
    end

    sender = idle ? "" : $sformatf(", %0s PHY kept sending", continuing == UP ? "upstream" : "downstream");
    judge(index, name, $sformatf("%0d downstream and %0d upstream beats out, rate_ack after %0.1f ns, PHYs moved after %0.1f ns%0s",
      received[DOWN] - start_received[DOWN], received[UP] - start_received[UP], ack_time - change_time,
      moved_time - change_time, sender));
  endtask

  // A PHY that never reaches a beat phase would stall a case for good.
  initial begin
    #(RUN_LIMIT);
    $display("FAIL run: not finished after %0.0f ns, in case %0d", RUN_LIMIT, case_index);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("rate switch did not finish");
    $finish;
  end

  // Launch delay of the PHYs with delays: PORT_DELAY after the leaf edge
  task automatic measure_tree();
    realtime pin_edge;
    @(posedge pclk64);
    pin_edge = $realtime;
    @(posedge leaf_clock);
    launch_delay = $realtime - pin_edge + PORT_DELAY;
  endtask

  initial begin
    real shortest [2][2];

    // resets
    // The ring reset is held until after the core reset ends, so that every
    // handshake flag is known.
    #30.0;
    core_rst_n = 1;
    #10.0;
    ring_rst_n = 1;
    trace_rst_n = 1;

    // Settling covers the reset synchronizers and the queue state clear. The
    // steady pulse widths are taken in its second half, at 64 GT/s.
    #150.0;
    steady = 1;
    if (annotated && !$test$plusargs("launch_from_pin"))
      measure_tree();
    #250.0;
    steady = 0;
    $display("SDF %0s, PHY launch %0.0f ps after the pin clock", annotated ? sdf_file : "none", launch_delay * 1000.0);
    $display("steady 64 GT/s pulses: high and low %0.0f and %0.0f ps at the root, %0.0f and %0.0f ps at the leaf",
      steady_high[ROOT] * 1000.0, steady_low[ROOT] * 1000.0, steady_high[LEAF] * 1000.0, steady_low[LEAF] * 1000.0);
    $display("pulse bar %0.0f ps", pulse_bar * 1000.0);
    $display("checks from %0d ps", longint'($realtime * 1000.0));
    monitoring = 1;
    traffic_on = 1;

    for (int index = 0; index < CASES; index++)
      run_case(index);

    // drain
    case_index = CASES;
    traffic_on = 0;
    #(DRAIN_TIMEOUT);
    for (int direction = 0; direction < 2; direction++)
      if (received[direction] != sent[direction])
        case_error(BEAT, $sformatf("%0s: %0d beats sent, %0d out", DIRECTION_NAME[direction], sent[direction],
          received[direction]));
    judge(CASES, $sformatf("drain, lead %0.0f ps", lead * 1000.0), $sformatf("%0d downstream and %0d upstream beats sent in all, %0d and %0d out",
      sent[DOWN], sent[UP], received[DOWN], received[UP]));

    shortest = '{default: 1.0e9};
    for (int index = 0; index <= CASES; index++)
      for (int point = 0; point < 2; point++) begin
        if (min_high[point][index] < shortest[point][1])
          shortest[point][1] = min_high[point][index];
        if (min_low[point][index] < shortest[point][0])
          shortest[point][0] = min_low[point][index];
      end
    $display("shortest core clock pulses: high and low %0.0f and %0.0f ps at the root, %0.0f and %0.0f ps at the leaf",
      shortest[ROOT][1] * 1000.0, shortest[ROOT][0] * 1000.0, shortest[LEAF][1] * 1000.0, shortest[LEAF][0] * 1000.0);
    $display("beats: %0d downstream and %0d upstream sent, %0d and %0d out, each once and in order unless a beat check failed",
      sent[DOWN], sent[UP], received[DOWN], received[UP]);
    $display("%0.1f ns simulated", $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("rate switch failed in %0d cases", failed);
    $finish;
  end

endmodule
