package ftj_model_pkg;

  // FLIT FORMAT
  typedef logic [2047:0] flit_t;
  typedef logic [511:0] beat_t;
  typedef logic [31:0] dw_t;
  typedef dw_t dw_queue_t[$];

  localparam int FLIT_BYTES = 256;
  localparam int TLP_DW = 59;
  localparam int SLOT_COUNT = 7;
  localparam int DLP_BYTE = 236;
  localparam int CRC_BYTE = 242;
  localparam int FEC_BYTE = 250;

  localparam int FLAG_PAYLOAD = 0;
  localparam int FLAG_ALIGNED = 1;
  localparam int FLAG_ACK_VALID = 2;
  localparam int FLAG_NAK = 3;

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [8:0] GF_POLY = 9'h11D;

  typedef enum int {VERDICT_CLEAN, VERDICT_CORRECTED, VERDICT_BAD} verdict_t;

  // TLP TYPES
  localparam logic [7:0] TYPE_NOP = 8'h00;
  localparam logic [7:0] TYPE_MRD = 8'h20;
  localparam logic [7:0] TYPE_MWR = 8'h40;
  localparam logic [7:0] TYPE_CPLD = 8'h4A;
  localparam logic [7:0] TYPE_CPL = 8'h0A;

  // POLICIES
  localparam int POLICY_PASS = 0;
  localparam int POLICY_DELAY = 1;
  localparam int POLICY_CORRUPT = 2;
  localparam int POLICY_REORDER = 3;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CONTROL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_HOLD_DEPTH = 16'h00C;
  localparam logic [15:0] ADDR_SQ_BASE = 16'h010;
  localparam logic [15:0] ADDR_CQ_BASE = 16'h018;
  localparam logic [15:0] ADDR_DB_BASE = 16'h020;
  localparam logic [15:0] ADDR_DELAY_CYCLES = 16'h028;
  localparam logic [15:0] ADDR_REORDER_CYCLES = 16'h02C;
  localparam logic [15:0] ADDR_STATUS_VALUE = 16'h030;
  localparam logic [15:0] ADDR_AGE_TICK = 16'h034;
  localparam logic [15:0] ADDR_OVERDUE_CYCLES = 16'h038;
  localparam logic [15:0] ADDR_POLICY = 16'h100;
  localparam logic [15:0] ADDR_QSTATE = 16'h400;
  localparam logic [31:0] ID_VALUE = 32'h4654_4A31;

  typedef enum int {
    UP_FLITS, DN_FLITS, UP_CORRECTED, UP_BAD, DN_CORRECTED, DN_BAD, CQ_WRITES, MATCHED,
    UNMATCHED, OVER_FOUR, NOT_CHANGEABLE, HELD, CORRUPTED, REINSERTED, HOLD_FULL, STRADDLED,
    REPLAYS_REPEATED, POISONED, TABLE_INSERTS, TABLE_EVICTIONS, TABLE_AGED, TABLE_MULTI_HIT,
    FETCHES, FETCH_TAG_BUSY, INSERT_DROPS, FETCH_DROPS, QSTATE_DROPS, UP_OUT_OF_SEQ,
    DN_OUT_OF_SEQ, DOORBELLS, COUNTER_COUNT
  } counter_t;

  function automatic logic [15:0] counter_address(counter_t counter);
    return 16'h800 + 16'(4 * int'(counter));
  endfunction

  // BYTE AND DW ACCESS
  function automatic logic [7:0] get_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  function automatic void put_byte(inout flit_t flit, input int index, input logic [7:0] value);
    flit[8*index +: 8] = value;
  endfunction

  function automatic dw_t get_dw(flit_t flit, int index);
    return flit[32*index +: 32];
  endfunction

  function automatic void put_dw(inout flit_t flit, input int index, input dw_t value);
    flit[32*index +: 32] = value;
  endfunction

  function automatic beat_t get_beat(flit_t flit, int beat);
    return flit[512*beat +: 512];
  endfunction

  // DLP FIELDS
  function automatic logic [7:0] flags(flit_t flit);
    return get_byte(flit, DLP_BYTE);
  endfunction

  function automatic bit is_payload(flit_t flit);
    return flit[8*DLP_BYTE + FLAG_PAYLOAD];
  endfunction

  function automatic bit is_aligned(flit_t flit);
    return flit[8*DLP_BYTE + FLAG_ALIGNED];
  endfunction

  function automatic logic [9:0] fsn_of(flit_t flit);
    return {get_byte(flit, 238) & 8'h03, get_byte(flit, 237)};
  endfunction

  function automatic logic [9:0] ackn_of(flit_t flit);
    return {get_byte(flit, 240) & 8'h03, get_byte(flit, 239)};
  endfunction

  function automatic void put_dlp(inout flit_t flit, input bit payload, input bit aligned,
                                  input bit ack_valid, input bit nak, input logic [9:0] fsn,
                                  input logic [9:0] ackn);
    /*verilator no_inline_task*/
    put_byte(flit, DLP_BYTE, {4'b0, nak, ack_valid, aligned, payload});
    put_byte(flit, 237, fsn[7:0]);
    put_byte(flit, 238, {6'b0, fsn[9:8]});
    put_byte(flit, 239, ackn[7:0]);
    put_byte(flit, 240, {6'b0, ackn[9:8]});
    put_byte(flit, 241, 8'h00);
  endfunction

  // SEQUENCE NUMBERS
  function automatic int seq_diff(int x, int y);
    return (x - y + 2048) % 1024;
  endfunction

  function automatic bit seq_newer(int x, int y);
    int diff = seq_diff(x, y);
    return diff >= 1 && diff <= 511;
  endfunction

  function automatic bit seq_older(int x, int y);
    int diff = seq_diff(x, y);
    return diff >= 512;
  endfunction

  // GF(2^8)
  function automatic logic [7:0] gf_times_alpha(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 0;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ term;
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(int n);
    logic [7:0] value = 8'h01;
    int steps = ((n % 255) + 255) % 255;
    for (int i = 0; i < steps; i++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  function automatic int gf_log(logic [7:0] a);
    logic [7:0] value = 8'h01;
    for (int n = 0; n < 255; n++) begin
      if (value == a)
        return n;
      value = gf_times_alpha(value);
    end
    return -1;
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0)
      return 0;
    return gf_alpha_pow(gf_log(a) - gf_log(b));
  endfunction

  // CRC
  function automatic logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    logic [63:0] value = crc ^ {data, 56'b0};
    for (int i = 0; i < 8; i++)
      value = value[63] ? ({value[62:0], 1'b0} ^ CRC_POLY) : {value[62:0], 1'b0};
    return value;
  endfunction

  function automatic logic [63:0] crc_of(flit_t flit);
    /*verilator no_inline_task*/
    logic [63:0] crc = '1;
    for (int i = 0; i < CRC_BYTE; i++)
      crc = crc_byte(crc, get_byte(flit, i));
    for (int i = 0; i < 14; i++)
      crc = crc_byte(crc, 8'h00);
    return crc;
  endfunction

  function automatic logic [63:0] stored_crc(flit_t flit);
    /*verilator no_inline_task*/
    logic [63:0] crc;
    for (int i = 0; i < 8; i++)
      crc[63 - 8*i -: 8] = get_byte(flit, CRC_BYTE + i);
    return crc;
  endfunction

  function automatic void put_crc(inout flit_t flit, input logic [63:0] crc);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8; i++)
      put_byte(flit, CRC_BYTE + i, crc[63 - 8*i -: 8]);
  endfunction

  // FEC
  function automatic int interleave_length(int t);
    return t == 0 ? 86 : 85;
  endfunction

  function automatic int check_position(int t);
    return t == 0 ? 84 : 83;
  endfunction

  function automatic void syndromes(flit_t flit, input int t, output logic [7:0] s0,
                                    output logic [7:0] s1);
    /*verilator no_inline_task*/
    s0 = 0;
    s1 = 0;
    for (int j = interleave_length(t) - 1; j >= 0; j--) begin
      s0 ^= get_byte(flit, 3*j + t);
      s1 = gf_times_alpha(s1) ^ get_byte(flit, 3*j + t);
    end
  endfunction

  function automatic void fec_encode(inout flit_t flit);
    /*verilator no_inline_task*/
    for (int t = 0; t < 3; t++) begin
      int p = check_position(t);
      logic [7:0] a;
      logic [7:0] b;
      logic [7:0] high;
      put_byte(flit, 3*p + t, 8'h00);
      put_byte(flit, 3*(p + 1) + t, 8'h00);
      syndromes(flit, t, a, b);
      high = gf_div(gf_mul(b, gf_alpha_pow(-p)) ^ a, 8'h03);
      put_byte(flit, 3*(p + 1) + t, high);
      put_byte(flit, 3*p + t, a ^ high);
    end
  endfunction

  function automatic bit fec_valid(flit_t flit);
    /*verilator no_inline_task*/
    logic [7:0] s0;
    logic [7:0] s1;
    for (int t = 0; t < 3; t++) begin
      syndromes(flit, t, s0, s1);
      if (s0 != 0 || s1 != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void seal(inout flit_t flit);
    /*verilator no_inline_task*/
    put_crc(flit, crc_of(flit));
    fec_encode(flit);
  endfunction

  // Poisoned copies keep their bytes and carry the inverted CRC under valid FEC.
  function automatic void seal_poisoned(inout flit_t flit);
    /*verilator no_inline_task*/
    put_crc(flit, ~crc_of(flit));
    fec_encode(flit);
  endfunction

  // RECEIVE VERDICT
  function automatic verdict_t receive(flit_t flit, output flit_t corrected,
                                       output int corrections);
    /*verilator no_inline_task*/
    bit all_zero = 1;
    bit correctable = 1;
    logic [7:0] s0;
    logic [7:0] s1;
    corrected = flit;
    corrections = 0;
    for (int t = 0; t < 3; t++) begin
      syndromes(flit, t, s0, s1);
      if (s0 == 0 && s1 == 0)
        continue;
      all_zero = 0;
      if (s0 != 0 && s1 != 0) begin
        int position = ((gf_log(s1) - gf_log(s0)) % 255 + 255) % 255;
        if (position < interleave_length(t)) begin
          put_byte(corrected, 3*position + t, get_byte(corrected, 3*position + t) ^ s0);
          corrections++;
        end else begin
          correctable = 0;
        end
      end else begin
        correctable = 0;
      end
    end
    if (crc_of(corrected) != stored_crc(corrected))
      return VERDICT_BAD;
    if (all_zero)
      return VERDICT_CLEAN;
    if (correctable && corrections > 0)
      return VERDICT_CORRECTED;
    return VERDICT_BAD;
  endfunction

  function automatic verdict_t verdict_of(flit_t flit);
    /*verilator no_inline_task*/
    flit_t corrected;
    int corrections;
    return receive(flit, corrected, corrections);
  endfunction

  // TLP SIZES
  function automatic int tlp_size(dw_t header);
    int length = header[17:8] == 0 ? 1024 : int'(header[17:8]);
    if (header[7:0] == TYPE_NOP)
      return 1;
    if (header[6])
      return 4 + length;
    return 4;
  endfunction

  // TLP BUILDERS
  function automatic dw_t header0(logic [7:0] kind, int length, logic [13:0] tag);
    return {tag, 10'(length), kind};
  endfunction

  function automatic dw_queue_t tlp_read(logic [63:0] address, int length, logic [13:0] tag,
                                         logic [15:0] requester);
    /*verilator no_inline_task*/
    dw_queue_t tlp;
    tlp.push_back(header0(TYPE_MRD, length, tag));
    tlp.push_back({requester, 16'h0000});
    tlp.push_back(address[31:0]);
    tlp.push_back(address[63:32]);
    return tlp;
  endfunction

  function automatic dw_queue_t tlp_write(logic [63:0] address, logic [13:0] tag,
                                          logic [15:0] requester, dw_queue_t data);
    /*verilator no_inline_task*/
    dw_queue_t tlp;
    tlp.push_back(header0(TYPE_MWR, data.size(), tag));
    tlp.push_back({requester, 16'h0000});
    tlp.push_back(address[31:0]);
    tlp.push_back(address[63:32]);
    foreach (data[i])
      tlp.push_back(data[i]);
    return tlp;
  endfunction

  function automatic dw_queue_t tlp_completion(logic [13:0] tag, int byte_count,
                                               logic [15:0] requester, dw_queue_t data);
    /*verilator no_inline_task*/
    dw_queue_t tlp;
    tlp.push_back(header0(TYPE_CPLD, data.size(), tag));
    tlp.push_back({requester, 3'b000, 13'(byte_count)});
    tlp.push_back(32'h0000_0000);
    tlp.push_back(32'h0000_0000);
    foreach (data[i])
      tlp.push_back(data[i]);
    return tlp;
  endfunction

  // The entry's first DW is unique per CQ write, so the bench can find it anywhere.
  function automatic dw_queue_t tlp_cq_write(logic [63:0] cq_base, int queue, int cid,
                                             int serial, logic [14:0] status);
    /*verilator no_inline_task*/
    dw_queue_t entry;
    logic [63:0] address = {cq_base[63:22], 6'(queue), 16'(serial[11:0] << 4)};
    entry.push_back(32'hC0DE_0000 | serial[15:0]);
    entry.push_back(32'h5A00_0000 | serial[23:0]);
    entry.push_back({10'b0, 6'(queue), 16'(serial)});
    entry.push_back({status, 1'b1, 16'(cid)});
    return tlp_write(address, 14'(serial), 16'h0100, entry);
  endfunction

  function automatic dw_queue_t tlp_doorbell(logic [63:0] db_base, int queue, bit cq_head,
                                             int value);
    /*verilator no_inline_task*/
    dw_queue_t data;
    logic [63:0] address = {db_base[63:12], 3'b000, 6'(queue), cq_head, 2'b00};
    data.push_back({16'h0000, 16'(value)});
    return tlp_write(address, 14'h0000, 16'h0000, data);
  endfunction

  // CQ KEYS AND COMMAND TABLE SETS
  function automatic logic [21:0] key_of(int queue, int cid);
    return {6'(queue), 16'(cid)};
  endfunction

  function automatic int set_of(logic [21:0] key);
    return int'(key[6:0] ^ key[13:7] ^ key[20:14] ^ {6'b0, key[21]});
  endfunction

  // TRACE RESET
  // trc_out_valid falls at the first trace_clk edge after trace_rst_n falls. The beats in the two
  // stages at that edge are dropped, and none taken before it leaves after the release.
  localparam int TRACE_STAGES = 2;
  localparam int TRACE_RESET_EDGES = 1;

  // SQ FETCH RECORDS
  // A read is recorded with the beat that holds the last DW of its header, which may be beat 0 of
  // the next flit. Reads are four DW long, so a beat completes at most four headers, although it
  // can carry parts of five.
  localparam int FETCH_RECORDS_PER_BEAT = 4;

  function automatic int beat_of_dw(int position);
    int in_flit = position % TLP_DW;
    return 4 * (position / TLP_DW) + (in_flit < 48 ? in_flit / 16 : 3);
  endfunction

  function automatic int fetch_record_beat(int start);
    return beat_of_dw(start + 3);
  endfunction

  // READY ORDER
  // Held entries become ready one a cycle, by release time and then by entry number, and a hold or
  // corruption takes the lowest free entry. Returns 1 when entry a is ready before entry b.
  function automatic bit ready_before(longint release_a, int entry_a, longint release_b, int entry_b);
    return release_a < release_b || (release_a == release_b && entry_a < entry_b);
  endfunction

  // CROSSING CQ WRITES
  // A CQ write that crosses into the next flit is completed by the next parsed flit. It is looked
  // up only when that flit is changeable and its beat 0 directly follows the crossing flit;
  // otherwise it counts as STRADDLED and its command entry is kept.
  function automatic bit crossing_looked_up(bit directly_follows, bit changeable);
    return directly_follows && changeable;
  endfunction

  // TIME SETTINGS
  // Every bit of DELAY_CYCLES, AGE_TICK and OVERDUE_CYCLES is stored and read back. Delay and
  // overdue times are compared modulo 2^32, so their settings must stay below 2^31.
  localparam longint TIME_SETTING_LIMIT = 64'h8000_0000;
  localparam logic [31:0] DELAY_CYCLES_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] AGE_TICK_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] OVERDUE_CYCLES_MASK = 32'hFFFF_FFFF;

  // MODEL SELF-CHECK
  function automatic int self_check(int seed);
    /*verilator no_inline_task*/
    int errors = 0;
    logic [63:0] crc = '1;
    string message = "123456789";
    flit_t flit;
    flit_t damaged;
    flit_t corrected;
    int corrections;
    int state = seed;

    // Known answers
    for (int i = 0; i < message.len(); i++)
      crc = crc_byte(crc, message[i]);
    if (crc != ~64'h62EC_59E3_F1A4_F00A) begin
      $display("MODEL crc of 123456789 is %h", crc);
      errors++;
    end
    if (gf_alpha_pow(8) != 8'h1D || gf_alpha_pow(255) != 8'h01 || gf_mul(8'h80, 8'h02) != 8'h1D) begin
      $display("MODEL field arithmetic is wrong");
      errors++;
    end
    for (int a = 1; a < 256; a++)
      if (gf_mul(8'(a), gf_div(8'h01, 8'(a))) != 8'h01) begin
        $display("MODEL inverse of %0d is wrong", a);
        errors++;
        break;
      end

    for (int trial = 0; trial < 24; trial++) begin
      int positions[3];
      for (int i = 0; i < TLP_DW; i++) begin
        state = state * 1103515245 + 12345;
        put_dw(flit, i, 32'(state) ^ 32'(i * 32'h9E37_79B9));
      end
      put_dlp(flit, 1, trial % 2, 1, 0, 10'(trial * 37), 10'(trial * 11));
      seal(flit);

      // Encode then decode
      if (!fec_valid(flit) || verdict_of(flit) != VERDICT_CLEAN) begin
        $display("MODEL trial %0d: sealed flit is not clean", trial);
        errors++;
      end

      // One error in each interleave is corrected
      damaged = flit;
      for (int t = 0; t < 3; t++) begin
        state = state * 1103515245 + 12345;
        positions[t] = 3 * (((state >>> 8) & 32'h7FFF) % interleave_length(t)) + t;
        put_byte(damaged, positions[t], get_byte(damaged, positions[t]) ^ 8'(1 | state));
      end
      if (receive(damaged, corrected, corrections) != VERDICT_CORRECTED || corrected != flit
          || corrections != 3) begin
        $display("MODEL trial %0d: errors at bytes %0d %0d %0d not corrected", trial,
                 positions[0], positions[1], positions[2]);
        errors++;
      end

      // Two errors in one interleave are not
      damaged = flit;
      put_byte(damaged, 3 * (trial + 1), get_byte(damaged, 3 * (trial + 1)) ^ 8'h41);
      put_byte(damaged, 3 * (trial + 20), get_byte(damaged, 3 * (trial + 20)) ^ 8'h07);
      if (verdict_of(damaged) != VERDICT_BAD) begin
        $display("MODEL trial %0d: double error not reported bad", trial);
        errors++;
      end

      // Good FEC over a wrong CRC
      damaged = flit;
      seal_poisoned(damaged);
      if (!fec_valid(damaged) || verdict_of(damaged) != VERDICT_BAD) begin
        $display("MODEL trial %0d: poisoned flit not bad", trial);
        errors++;
      end
    end
    return errors;
  endfunction

endpackage
