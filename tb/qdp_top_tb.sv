// Self-checking testbench of qdp_top with its own scoreboard and sampler
module qdp_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SUBCORES = 4;
  localparam int SAMPLER_CREDITS = 16;
  localparam int DESC_DEPTH = 512;
  localparam int BEAT_DEPTH = 4096;
  localparam int SEEN_DEPTH = 4096;
  localparam int MESSAGE_DEPTH = 1024;
  localparam int HIST_DEPTH = 256;
  localparam int LOG_DEPTH = 128;
  localparam int PORT_LOG_DEPTH = 512;
  localparam int RESET_SETTLE = 10;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int ACK_WINDOW_STEPS = 26;
  localparam int REG_PHASE_STEPS = 8;
  localparam int REG_RESET_SETTLE = 4;
  localparam int MAX_ERRORS = 12;
  localparam int LATENCY_LIMIT = 18;
  localparam int HEADER_ONLY_RUN = 136;
  localparam int ARRAY_STREAM = 100;
  localparam int RATE_SKIP = 4;
  localparam int RATE_CREDIT_DELAY = 14;

  localparam int COARSE = 0;
  localparam int FINE = 1;
  localparam int EXPLICIT = 2;
  localparam int DEFAULT_KIND = 3;

  localparam logic [31:0] ID_VALUE = 32'h5144_5001;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_DERIV_CTRL = 6'h01;
  localparam logic [5:0] ADDR_HDR_TAG = 6'h02;

  // ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [3:0] desc_valid = 4'b0;
  logic [63:0] desc_data [SUBCORES];
  wire [3:0] desc_ready;
  logic [3:0] opnd_valid = 4'b0;
  logic [255:0] opnd_data [SUBCORES];
  wire [3:0] opnd_ready;

  wire smp_valid;
  wire smp_first;
  wire smp_last;
  wire [95:0] smp_header;
  wire [1023:0] smp_data;
  logic smp_credit = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [39:0] scan_out;

  qdp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .sc0_desc_valid (desc_valid[0]),
    .sc0_desc_data  (desc_data[0]),
    .sc0_desc_ready (desc_ready[0]),
    .sc0_opnd_valid (opnd_valid[0]),
    .sc0_opnd_data  (opnd_data[0]),
    .sc0_opnd_ready (opnd_ready[0]),
    .sc1_desc_valid (desc_valid[1]),
    .sc1_desc_data  (desc_data[1]),
    .sc1_desc_ready (desc_ready[1]),
    .sc1_opnd_valid (opnd_valid[1]),
    .sc1_opnd_data  (opnd_data[1]),
    .sc1_opnd_ready (opnd_ready[1]),
    .sc2_desc_valid (desc_valid[2]),
    .sc2_desc_data  (desc_data[2]),
    .sc2_desc_ready (desc_ready[2]),
    .sc2_opnd_valid (opnd_valid[2]),
    .sc2_opnd_data  (opnd_data[2]),
    .sc2_opnd_ready (opnd_ready[2]),
    .sc3_desc_valid (desc_valid[3]),
    .sc3_desc_data  (desc_data[3]),
    .sc3_desc_ready (desc_ready[3]),
    .sc3_opnd_valid (opnd_valid[3]),
    .sc3_opnd_data  (opnd_data[3]),
    .sc3_opnd_ready (opnd_ready[3]),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_header     (smp_header),
    .smp_data       (smp_data),
    .smp_credit     (smp_credit),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  // run options
  string test_name;
  int seed;
  real period_ns;
  int reg_phase_steps;
  real reg_phase_ns;
  bit reg_phase_request;
  int core_high_ps;
  int core_low_ps;

  // random sources
  logic [31:0] stimulus_state;
  logic [31:0] drive_state;

  // stimulus rings, filled by the tests and emptied by the drivers
  logic [63:0] desc_ring [SUBCORES][DESC_DEPTH];
  logic [255:0] beat_ring [SUBCORES][BEAT_DEPTH];
  int desc_first_beat [SUBCORES][DESC_DEPTH];
  int desc_head [SUBCORES];
  int desc_tail [SUBCORES];
  int beat_head [SUBCORES];
  int beat_tail [SUBCORES];
  int desc_gap_percent [SUBCORES];
  int opnd_gap_percent [SUBCORES];
  bit opnd_hold [SUBCORES];
  bit desc_taken [SUBCORES];
  bit opnd_taken [SUBCORES];
  bit traffic_go;
  bit traffic_done;
  int layer_sweep_beat [SUBCORES];

  // scoreboard
  int cycle;
  int accepted_count;
  logic [63:0] message_desc [MESSAGE_DEPTH];
  int message_subcore [MESSAGE_DEPTH];
  int message_base [MESSAGE_DEPTH];
  int message_beats [MESSAGE_DEPTH];
  int message_sent_beat [MESSAGE_DEPTH];
  int message_tag_from [MESSAGE_DEPTH];
  int message_deriv_from [MESSAGE_DEPTH];
  int message_row_cycle [MESSAGE_DEPTH][7];
  int order_ring [MESSAGE_DEPTH];
  int order_head;
  int order_tail;
  logic [255:0] seen_ring [SUBCORES][SEEN_DEPTH];
  int seen_cycle [SUBCORES][SEEN_DEPTH];
  int seen_sent_beat [SUBCORES][SEEN_DEPTH];
  int seen_count [SUBCORES];
  int claimed_count [SUBCORES];
  int released_count [SUBCORES];
  int claimed_at_reset [SUBCORES];
  int aligned_count;

  // expected message
  logic [31:0] expected_words [224];
  int expected_word_count;
  logic [1023:0] expected_rows [7];
  logic [95:0] expected_header;
  int expected_row_count;

  // port checker
  bit in_message;
  int current_id;
  int current_beat;
  int current_rows;
  int current_kind;
  logic [31:0] current_tag;
  logic [95:0] current_header;
  int delivered_count;
  int header_only_count;
  int strict_default_count;
  int beat_count;
  int start_log [SUBCORES][LOG_DEPTH];
  int start_count [SUBCORES];
  int port_start_cycle [PORT_LOG_DEPTH];
  int port_start_beat [PORT_LOG_DEPTH];
  int port_start_count;
  int last_latency;
  int kind_count [8];

  // sampler
  // The credit delay counts from the edge at which a beat is sampled to the edge at which the
  // block samples its credit, so a delay of 1 returns each credit at once.
  int credits;
  int credit_delay;
  int credit_due [$];
  bit credit_hold;
  int credit_gap_percent;
  bit credit_pulse_in_reset;

  // core reset control
  int core_reset_request;
  int core_reset_left;
  int core_reset_age;
  int core_reset_count;
  real core_reset_ns;
  bit core_reset_timed;
  bit sender_keeps_warp;
  int reset_trigger_subcore;
  int reset_trigger_seen;
  int release_age;
  logic [7:0] ready_seen;
  logic [1:0] reset_phase_seen;
  bit armed;

  // register model
  logic [31:0] tag_history [HIST_DEPTH];
  int tag_count;
  logic [31:0] deriv_history [HIST_DEPTH];
  int deriv_count;
  bit write_pending;
  logic [5:0] pending_addr;
  logic [31:0] pending_value;
  bit reg_ack_before;
  bit ack_rose_in_core_reset;
  realtime ack_rise_time;
  realtime core_reset_rise_time;
  int reg_reset_age;
  int reg_release_age;
  bit reg_armed;
  bit reg_ack_sampled;
  bit reg_req_sampled;
  int register_access_count;
  bit request_write;
  logic [5:0] request_addr;
  logic [31:0] request_read_before;
  int request_resets;
  logic [31:0] read_value;
  bit request_in_reset;

  int error_count;

  // reporting
  task automatic finish_run();
    $display("bench: %0d messages checked (%0d header-only), %0d port beats, %0d register accesses",
             delivered_count, header_only_count, beat_count, register_access_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(input string text);
    error_count = error_count + 1;
    $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, text);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  // random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int stimulus_random(input int range);
    stimulus_state = xorshift(stimulus_state);
    return int'(stimulus_state[30:0] % range);
  endfunction

  function automatic logic [31:0] stimulus_bits();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int drive_random(input int range);
    drive_state = xorshift(drive_state);
    return int'(drive_state[30:0] % range);
  endfunction

  // FP32 subtraction, round to nearest even, denormals flushed
  function automatic logic [31:0] fp32_sub(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic sign_a;
    logic sign_b;
    logic sign_result;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [7:0] exp_out;
    logic [23:0] sig_big;
    logic [23:0] sig_small;
    logic [63:0] wide_big;
    logic [63:0] wide_small;
    logic [63:0] sum;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int exp_big;
    int shift;
    int top;
    int exp_result;

    // b is added with its sign inverted
    sign_a = minuend[31];
    sign_b = ~subtrahend[31];
    exp_a = minuend[30:23];
    exp_b = subtrahend[30:23];

    // NaN and infinity
    if ((exp_a == 8'hFF && minuend[22:0] != 0) || (exp_b == 8'hFF && subtrahend[22:0] != 0))
      return CANONICAL_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? {sign_a, 8'hFF, 23'd0} : CANONICAL_NAN;
    if (exp_a == 8'hFF)
      return {sign_a, 8'hFF, 23'd0};
    if (exp_b == 8'hFF)
      return {sign_b, 8'hFF, 23'd0};

    // zeros, denormal inputs count as zero
    if (exp_a == 0 && exp_b == 0)
      return {sign_a & sign_b, 31'd0};
    if (exp_a == 0)
      return {sign_b, subtrahend[30:0]};
    if (exp_b == 0)
      return minuend;

    // align the smaller magnitude, keeping a sticky bit
    if (minuend[30:0] >= subtrahend[30:0]) begin
      sign_result = sign_a;
      exp_big = exp_a;
      sig_big = {1'b1, minuend[22:0]};
      sig_small = {1'b1, subtrahend[22:0]};
      shift = exp_a - exp_b;
    end else begin
      sign_result = sign_b;
      exp_big = exp_b;
      sig_big = {1'b1, subtrahend[22:0]};
      sig_small = {1'b1, minuend[22:0]};
      shift = exp_b - exp_a;
    end
    wide_big = {13'd0, sig_big, 27'd0};
    wide_small = {13'd0, sig_small, 27'd0};
    if (shift > 50) begin
      wide_small = 64'd1;
    end else if (shift > 0) begin
      rest = wide_small & ((64'd1 << shift) - 64'd1);
      wide_small = wide_small >> shift;
      if (rest != 0)
        wide_small[0] = 1'b1;
    end

    // add or subtract
    if (sign_a == sign_b)
      sum = wide_big + wide_small;
    else
      sum = wide_big - wide_small;
    if (sum == 0)
      return 32'd0;

    // normalize and round
    top = 63;
    while (!sum[top])
      top = top - 1;
    exp_result = exp_big + top - 50;
    if (top > 23) begin
      shift = top - 23;
      kept = sum >> shift;
      rest = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 64'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exp_result = exp_result + 1;
      end
    end else begin
      kept = sum << (23 - top);
    end

    // overflow and flushed underflow
    if (exp_result >= 255)
      return {sign_result, 8'hFF, 23'd0};
    if (exp_result <= 0)
      return {sign_result, 31'd0};
    exp_out = exp_result[7:0];
    return {sign_result, exp_out, kept[22:0]};
  endfunction

  // array layer to integer
  function automatic logic [31:0] layer_to_integer(input logic [31:0] value);
    logic [7:0] exponent;
    logic [31:0] significand;
    logic [31:0] kept;
    logic [31:0] rest;
    logic [31:0] half;
    int shift;

    exponent = value[30:23];
    if (exponent == 8'hFF && value[22:0] != 0)
      return 32'd0;
    if (value[31])
      return 32'd0;
    if (exponent == 8'hFF || exponent >= 8'd143)
      return 32'd65535;
    if (exponent < 8'd126)
      return 32'd0;
    significand = {8'd0, 1'b1, value[22:0]};
    shift = 150 - exponent;
    kept = significand >> shift;
    rest = significand & ((32'd1 << shift) - 32'd1);
    half = 32'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 32'd1;
    return (kept > 32'd65535) ? 32'd65535 : kept;
  endfunction

  // descriptor fields
  function automatic int operand_beats(input logic [63:0] desc);
    int registers;
    registers = (desc[33:32] == 2'd2) ? 6 : 2;
    if (desc[34])
      registers = registers + 1;
    return registers * 4;
  endfunction

  function automatic string kind_name(input int kind, input bit array);
    string name;
    case (kind)
      COARSE: name = "coarse";
      FINE: name = "fine";
      EXPLICIT: name = "explicit";
      default: name = "default";
    endcase
    return array ? {name, "_array"} : name;
  endfunction

  function automatic logic [63:0] make_desc(input int kind, input bit array, input logic [31:0] helper);
    logic [31:0] fields;
    logic [1:0] kind_bits;
    fields = stimulus_bits();
    kind_bits = kind[1:0];
    return {fields[31:26], fields[5:0], fields[9:6], fields[21:10], fields[22], array, kind_bits, helper};
  endfunction

  // operand values
  function automatic logic [31:0] random_float();
    logic [31:0] bits;
    logic [7:0] exponent;
    bits = stimulus_bits();
    exponent = 8'd112 + {3'd0, bits[27:23]};
    return {bits[31], exponent, bits[22:0]};
  endfunction

  function automatic logic [31:0] fixed_to_float(input bit negative, input logic [31:0] quarters);
    int top;
    logic [7:0] exponent;
    logic [31:0] aligned;
    if (quarters == 0)
      return {negative, 31'd0};
    top = 31;
    while (!quarters[top])
      top = top - 1;
    exponent = 8'(125 + top);
    aligned = quarters << (31 - top);
    return {negative, exponent, aligned[30:8]};
  endfunction

  function automatic logic [31:0] random_layer();
    case (stimulus_random(8))
      0: return fixed_to_float(1'b0, 32'(stimulus_random(8) * 2 + 1));
      1: return fixed_to_float(1'b0, 32'(262136 + stimulus_random(16)));
      2: return fixed_to_float(1'b1, 32'(stimulus_random(40)));
      3: return corner_value();
      default: return fixed_to_float(1'b0, 32'(stimulus_random(1 << 18)));
    endcase
  endfunction

  // Each of the 17 exponents from 0.5 to 65,535 with every combination of integer lsb and round
  // bit, and four sticky parts: none, the lowest fraction bit alone, the bit below the round bit
  // alone, and random. A tie broken only by a lone sticky bit at either end is the hardest case.
  localparam int LAYER_SWEEP_VALUES = 17 * 16;

  function automatic logic [31:0] sweep_layer(input int index);
    int shift;
    bit lsb;
    bit round;
    logic [1:0] sticky;
    logic [22:0] fraction;
    logic [22:0] sticky_mask;
    shift = (index / 16) % 17;
    lsb = index[3];
    round = index[2];
    sticky = index[1:0];
    fraction = stimulus_bits();
    sticky_mask = 23'h7F_FFFF >> shift;
    fraction = fraction & ~sticky_mask;
    case (sticky)
      2'd1: fraction = fraction | 23'd1;
      2'd2: fraction = fraction | (23'd1 << (22 - shift));
      2'd3: fraction = fraction | (stimulus_bits() & sticky_mask) | (23'd1 << stimulus_random(23 - shift));
      default: ;
    endcase
    if (shift >= 1)
      fraction[23 - shift] = round;
    if (shift >= 2)
      fraction[24 - shift] = lsb;
    return {1'b0, 8'(126 + shift), fraction};
  endfunction

  function automatic logic [31:0] corner_value();
    case (stimulus_random(40))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h0000_0001;
      3: return 32'h807F_FFFF;
      4: return 32'h0040_0000;
      5: return 32'h0080_0000;
      6: return 32'h8080_0000;
      7: return 32'h0080_0001;
      8: return 32'h00C0_0000;
      9: return 32'h7F7F_FFFF;
      10: return 32'hFF7F_FFFF;
      11: return 32'h7F80_0000;
      12: return 32'hFF80_0000;
      13: return 32'h7FC0_0000;
      14: return 32'h7F80_0001;
      15: return 32'hFFC0_0001;
      16: return 32'h3F80_0000;
      17: return 32'h3F80_0001;
      18: return 32'hB380_0000;
      19: return 32'h3380_0000;
      20: return 32'h33C0_0000;
      21: return 32'h3F00_0000;
      22: return 32'h3FC0_0000;
      23: return 32'h4020_0000;
      24: return 32'h4060_0000;
      25: return 32'h477F_FF80;
      26: return 32'h477F_FF00;
      27: return 32'h477F_FE80;
      28: return 32'h4780_0000;
      29: return 32'hBF80_0000;
      30: return 32'h3EFF_FFFF;
      31: return 32'h3F00_0001;
      32: return 32'h4F00_0000;
      33: return 32'h4B00_0000;
      34: return 32'h4B00_0001;
      35: return 32'hCB00_0001;
      36: return 32'h7F00_0000;
      37: return 32'h0100_0000;
      default: return random_float();
    endcase
  endfunction

  function automatic logic [31:0] random_helper_mask();
    logic [31:0] mask;
    int choice;
    case (stimulus_random(10))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return ~(32'd1 << stimulus_random(32));
      default: begin
        mask = 32'd0;
        for (int q = 0; q < 8; q++) begin
          choice = stimulus_random(5);
          case (choice)
            0: mask[4*q +: 4] = 4'b0000;
            1: mask[4*q +: 4] = 4'b1111;
            2: mask[4*q +: 4] = ~(4'b0001 << stimulus_random(4));
            default: mask[4*q +: 4] = 4'(stimulus_random(16));
          endcase
        end
        return mask;
      end
    endcase
  endfunction

  // stimulus
  task automatic queue_message(input int sub, input logic [63:0] desc, input bit corners);
    int beats;
    int layer_beat;
    logic [255:0] beat;

    beats = operand_beats(desc);
    layer_beat = desc[34] ? beats - 4 : beats;
    while (desc_tail[sub] - desc_head[sub] >= DESC_DEPTH || beat_tail[sub] - beat_head[sub] > BEAT_DEPTH - beats)
      @(posedge core_clk);
    desc_first_beat[sub][desc_tail[sub] % DESC_DEPTH] = beat_tail[sub];
    for (int b = 0; b < beats; b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (b >= layer_beat && layer_sweep_beat[sub] >= 0)
          beat[32*lane +: 32] = sweep_layer((layer_sweep_beat[sub] + lane) % LAYER_SWEEP_VALUES);
        else if (b >= layer_beat)
          beat[32*lane +: 32] = random_layer();
        else if (corners)
          beat[32*lane +: 32] = corner_value();
        else
          beat[32*lane +: 32] = random_float();
      end
      if (b >= layer_beat && layer_sweep_beat[sub] >= 0)
        layer_sweep_beat[sub] = layer_sweep_beat[sub] + 1;
      beat_ring[sub][beat_tail[sub] % BEAT_DEPTH] = beat;
      beat_tail[sub] = beat_tail[sub] + 1;
    end
    desc_ring[sub][desc_tail[sub] % DESC_DEPTH] = desc;
    desc_tail[sub] = desc_tail[sub] + 1;
  endtask

  task automatic queue_random_message(input int sub);
    int kind;
    bit array;
    kind = stimulus_random(4);
    array = stimulus_random(2) == 1;
    queue_message(sub, make_desc(kind, array, random_helper_mask()), stimulus_random(8) == 0);
  endtask

  task automatic queue_random_traffic(input int count);
    for (int i = 0; i < count; i++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_random_message(sub);
  endtask

  task automatic set_gaps(input int desc_percent, input int opnd_percent);
    for (int sub = 0; sub < SUBCORES; sub++) begin
      desc_gap_percent[sub] = desc_percent;
      opnd_gap_percent[sub] = opnd_percent;
    end
  endtask

  // register model
  // The order is free until the acknowledge, so a message may carry any value from the one
  // acknowledged when its descriptor was accepted up to the newest, or the pending write.
  function automatic bit tag_allowed(input int from, input logic [31:0] value);
    for (int i = from; i < tag_count; i++)
      if (tag_history[i % HIST_DEPTH] == value)
        return 1'b1;
    return write_pending && pending_addr == ADDR_HDR_TAG && pending_value == value;
  endfunction

  function automatic bit deriv_allowed(input int from, input logic value);
    for (int i = from; i < deriv_count; i++)
      if (deriv_history[i % HIST_DEPTH][0] == value)
        return 1'b1;
    return write_pending && pending_addr == ADDR_DERIV_CTRL && pending_value[0] == value;
  endfunction

  function automatic logic [31:0] register_value(input logic [5:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_DERIV_CTRL: return {31'd0, deriv_history[(deriv_count - 1) % HIST_DEPTH][0]};
      ADDR_HDR_TAG: return tag_history[(tag_count - 1) % HIST_DEPTH];
      default: return 32'd0;
    endcase
  endfunction

  task automatic push_tag(input logic [31:0] value);
    tag_history[tag_count % HIST_DEPTH] = value;
    tag_count = tag_count + 1;
  endtask

  task automatic push_deriv(input logic [31:0] value);
    deriv_history[deriv_count % HIST_DEPTH] = {31'd0, value[0]};
    deriv_count = deriv_count + 1;
  endtask

  // expected message
  function automatic logic [31:0] operand_word(input int sub, input int base, input int register, input int lane);
    logic [255:0] beat;
    beat = seen_ring[sub][(base + register * 4 + lane / 8) % SEEN_DEPTH];
    return beat[32 * (lane % 8) +: 32];
  endfunction

  task automatic append_word(input logic [31:0] word);
    expected_words[expected_word_count] = word;
    expected_word_count = expected_word_count + 1;
  endtask

  task automatic build_expected(input int slot, input int kind, input logic [31:0] tag);
    logic [63:0] desc;
    logic [31:0] live;
    logic [31:0] u [4];
    logic [31:0] v [4];
    logic [31:0] raw_u [4];
    logic [31:0] raw_v [4];
    logic [31:0] layer [4];
    logic [31:0] gradient [4][4];
    logic [2:0] rows_field;
    logic [1:0] sub_field;
    logic [1:0] kind_field;
    bit array;
    int sub;
    int base;
    int lane;
    int layer_register;
    int data_beats;

    desc = message_desc[slot];
    sub = message_subcore[slot];
    base = message_base[slot];
    live = ~desc[31:0];
    array = desc[34];
    layer_register = (kind == EXPLICIT) ? 6 : 2;
    expected_word_count = 0;

    for (int q = 0; q < 8; q++) begin
      if (live[4*q +: 4] != 4'd0) begin

        // lane words, helpers zeroed
        for (int i = 0; i < 4; i++) begin
          lane = 4 * q + i;
          raw_u[i] = operand_word(sub, base, 0, lane);
          raw_v[i] = operand_word(sub, base, 1, lane);
          u[i] = live[lane] ? raw_u[i] : 32'd0;
          v[i] = live[lane] ? raw_v[i] : 32'd0;
          for (int g = 0; g < 4; g++)
            gradient[g][i] = (live[lane] && kind == EXPLICIT) ? operand_word(sub, base, 2 + g, lane) : 32'd0;
          layer[i] = (live[lane] && array) ? layer_to_integer(operand_word(sub, base, layer_register, lane)) : 32'd0;
        end

        // record in the kind's word order
        if (kind == COARSE) begin
          for (int i = 0; i < 4; i++)
            append_word(u[i]);
          append_word(fp32_sub(raw_u[1], raw_u[0]));
          append_word(fp32_sub(raw_u[2], raw_u[0]));
          for (int i = 0; i < 4; i++)
            append_word(v[i]);
          append_word(fp32_sub(raw_v[1], raw_v[0]));
          append_word(fp32_sub(raw_v[2], raw_v[0]));
          if (array)
            for (int i = 0; i < 4; i++)
              append_word(layer[i]);
        end else if (kind == FINE && !array) begin
          for (int i = 0; i < 4; i++)
            append_word(u[i]);
          append_word(fp32_sub(raw_u[1], raw_u[0]));
          append_word(fp32_sub(raw_u[3], raw_u[2]));
          append_word(fp32_sub(raw_u[2], raw_u[0]));
          append_word(fp32_sub(raw_u[3], raw_u[1]));
          for (int i = 0; i < 4; i++)
            append_word(v[i]);
          append_word(fp32_sub(raw_v[1], raw_v[0]));
          append_word(fp32_sub(raw_v[3], raw_v[2]));
          append_word(fp32_sub(raw_v[2], raw_v[0]));
          append_word(fp32_sub(raw_v[3], raw_v[1]));
        end else if (kind == FINE) begin
          append_word(u[0]);
          append_word(u[1]);
          append_word(fp32_sub(raw_u[1], raw_u[0]));
          append_word(fp32_sub(raw_u[3], raw_u[2]));
          append_word(u[2]);
          append_word(u[3]);
          append_word(fp32_sub(raw_u[2], raw_u[0]));
          append_word(fp32_sub(raw_u[3], raw_u[1]));
          append_word(v[0]);
          append_word(v[1]);
          append_word(fp32_sub(raw_v[1], raw_v[0]));
          append_word(fp32_sub(raw_v[3], raw_v[2]));
          append_word(v[2]);
          append_word(v[3]);
          append_word(fp32_sub(raw_v[2], raw_v[0]));
          append_word(fp32_sub(raw_v[3], raw_v[1]));
          for (int i = 0; i < 4; i++)
            append_word(layer[i]);
        end else begin
          for (int i = 0; i < 4; i++)
            append_word(u[i]);
          for (int i = 0; i < 4; i++)
            append_word(v[i]);
          for (int g = 0; g < 4; g++)
            for (int i = 0; i < 4; i++)
              append_word(gradient[g][i]);
          if (array)
            for (int i = 0; i < 4; i++)
              append_word(layer[i]);
        end
      end
    end

    // port rows
    data_beats = (expected_word_count + 7) / 8;
    expected_row_count = (data_beats == 0) ? 1 : (data_beats + 3) / 4;
    for (int r = 0; r < 7; r++)
      expected_rows[r] = 1024'd0;
    for (int w = 0; w < expected_word_count; w++)
      expected_rows[w / 32][32 * (w % 32) +: 32] = expected_words[w];
    rows_field = 3'(expected_row_count);
    sub_field = 2'(sub);
    kind_field = 2'(kind);
    expected_header = {tag, 2'b00, sub_field, desc[57:52], desc[51:48], desc[47:36], rows_field, array, kind_field, live};
  endtask

  // last operand beat, counted in the message, that a port row depends on
  function automatic int row_needs_beat(input int slot, input int kind, input int row);
    logic [63:0] desc;
    logic [31:0] live;
    int record_words;
    int registers;
    int record;
    int needed;
    desc = message_desc[slot];
    live = ~desc[31:0];
    registers = ((kind == EXPLICIT) ? 6 : 2) + (desc[34] ? 1 : 0);
    case (kind)
      COARSE: record_words = desc[34] ? 16 : 12;
      FINE: record_words = desc[34] ? 20 : 16;
      default: record_words = desc[34] ? 28 : 24;
    endcase
    record = 0;
    needed = -1;
    for (int q = 0; q < 8; q++) begin
      if (live[4*q +: 4] != 4'd0) begin
        if ((record + 1) * record_words > 32 * row && record * record_words < 32 * (row + 1))
          needed = (registers - 1) * 4 + q / 2;
        record = record + 1;
      end
    end
    return needed;
  endfunction

  function automatic string describe_message(input int id);
    logic [63:0] desc;
    desc = message_desc[id % MESSAGE_DEPTH];
    return $sformatf("message %0d of sub-core %0d (%s, helpers %08h)", id, message_subcore[id % MESSAGE_DEPTH],
                     kind_name(int'(desc[33:32]), desc[34]), desc[31:0]);
  endfunction

  task automatic report_row_mismatch(input int row, input logic [1023:0] got);
    int shown;
    shown = 0;
    for (int w = 0; w < 32; w++) begin
      if (got[32*w +: 32] !== expected_rows[row][32*w +: 32] && shown < 4) begin
        $display("  row %0d word %0d (link beat %0d position %0d): expected %08h got %08h", row, w, 4 * row + w / 8, w % 8,
                 expected_rows[row][32*w +: 32], got[32*w +: 32]);
        shown = shown + 1;
      end
    end
  endtask

  // message start at the port
  task automatic check_message_start();
    logic [63:0] desc;
    logic [31:0] tag;
    int slot;
    int sub;
    int kind;
    int last_beat;

    if (order_head == order_tail) begin
      fail($sformatf("message with header %024h at the port, none expected", smp_header));
      in_message = 1'b0;
      return;
    end
    current_id = order_ring[order_head % MESSAGE_DEPTH];
    order_head = order_head + 1;
    slot = current_id % MESSAGE_DEPTH;
    desc = message_desc[slot];
    sub = message_subcore[slot];

    last_beat = message_base[slot] + message_beats[slot] - 1;

    // resolved kind and tag may be either side of a register write
    kind = int'(desc[33:32]);
    if (kind == DEFAULT_KIND) begin
      kind = int'(smp_header[33:32]);
      if (kind > FINE || !deriv_allowed(message_deriv_from[slot], smp_header[32])) begin
        fail($sformatf("%s resolved to kind %0d, DERIV_CTRL allows %0d", describe_message(current_id), kind,
                       deriv_history[message_deriv_from[slot] % HIST_DEPTH][0]));
        kind = int'(deriv_history[message_deriv_from[slot] % HIST_DEPTH][0]);
      end
      if (message_deriv_from[slot] == deriv_count - 1 && !(write_pending && pending_addr == ADDR_DERIV_CTRL))
        strict_default_count = strict_default_count + 1;
    end
    tag = smp_header[95:64];
    if (!tag_allowed(message_tag_from[slot], tag)) begin
      fail($sformatf("%s carries HDR_TAG %08h, expected %08h", describe_message(current_id), tag,
                     tag_history[message_tag_from[slot] % HIST_DEPTH]));
      tag = tag_history[message_tag_from[slot] % HIST_DEPTH];
    end

    build_expected(slot, kind, tag);
    if (smp_header !== expected_header)
      fail($sformatf("%s header expected %024h got %024h", describe_message(current_id), expected_header, smp_header));

    // bookkeeping
    in_message = 1'b1;
    current_beat = 0;
    current_rows = expected_row_count;
    current_kind = kind;
    current_tag = tag;
    current_header = smp_header;
    released_count[sub] = last_beat + 1;
    if (seen_count[sub] > last_beat)
      last_latency = cycle - seen_cycle[sub][last_beat % SEEN_DEPTH];
    else
      last_latency = 0;
    if (start_count[sub] < LOG_DEPTH)
      start_log[sub][start_count[sub]] = cycle;
    start_count[sub] = start_count[sub] + 1;
    if (port_start_count < PORT_LOG_DEPTH) begin
      port_start_cycle[port_start_count] = cycle;
      port_start_beat[port_start_count] = beat_count - 1;
    end
    port_start_count = port_start_count + 1;
    kind_count[int'(desc[33:32]) * 2 + int'(desc[34])] = kind_count[int'(desc[33:32]) * 2 + int'(desc[34])] + 1;
    if (expected_word_count == 0)
      header_only_count = header_only_count + 1;
  endtask

  // one port beat
  task automatic check_port_beat();
    int slot;
    int sub;
    int needed;
    beat_count = beat_count + 1;
    if (credits == 0)
      fail("smp_valid without a sampler credit");
    else
      credits = credits - 1;
    credit_due.push_back(cycle + credit_delay - 1);

    if (smp_first) begin
      if (in_message)
        fail($sformatf("new message starts after beat %0d of %0d of the previous one", current_beat, current_rows));
      check_message_start();
    end else if (!in_message) begin
      fail("smp_valid outside a message");
    end
    if (!in_message)
      return;

    if (smp_header !== current_header)
      fail($sformatf("smp_header changed inside a message: %024h then %024h", current_header, smp_header));

    // rows leave as soon as they are complete, so each is checked against the beats seen by now
    slot = current_id % MESSAGE_DEPTH;
    sub = message_subcore[slot];
    needed = row_needs_beat(slot, current_kind, current_beat);
    if (needed >= 0 && seen_count[sub] <= message_base[slot] + needed)
      fail($sformatf("%s row %0d sent before its operand beat %0d", describe_message(current_id), current_beat, needed));
    message_row_cycle[slot][current_beat] = cycle - seen_cycle[sub][message_base[slot] % SEEN_DEPTH];
    build_expected(slot, current_kind, current_tag);
    if (smp_data !== expected_rows[current_beat]) begin
      fail($sformatf("%s row %0d data mismatch", describe_message(current_id), current_beat));
      report_row_mismatch(current_beat, smp_data);
    end
    if (smp_last !== (current_beat == current_rows - 1))
      fail($sformatf("smp_last is %0d on row %0d of %0d", smp_last, current_beat, current_rows));
    current_beat = current_beat + 1;
    if (current_beat == current_rows || smp_last) begin
      in_message = 1'b0;
      delivered_count = delivered_count + 1;
      check_beat_alignment(current_id);
    end
  endtask

  // The scoreboard gives operand beats to descriptors in acceptance order, as the block does, so
  // a sender that resumes a cut warp after a core reset would still match it. Each message is
  // therefore also checked against the beats its sender queued for that descriptor.
  task automatic check_beat_alignment(input int id);
    int slot;
    int sub;
    int base;
    slot = id % MESSAGE_DEPTH;
    sub = message_subcore[slot];
    base = message_base[slot];
    for (int i = 0; i < message_beats[slot] && base + i < seen_count[sub]; i++) begin
      if (seen_sent_beat[sub][(base + i) % SEEN_DEPTH] != message_sent_beat[slot] + i) begin
        fail($sformatf("%s was built from operand beat %0d of its sender as its beat %0d, the sender queued beat %0d for it",
                       describe_message(id), seen_sent_beat[sub][(base + i) % SEEN_DEPTH], i,
                       message_sent_beat[slot] + i));
        return;
      end
    end
    aligned_count = aligned_count + 1;
  endtask

  // everything the sampler and drivers knew is lost with a core reset
  task automatic clear_core_side();
    for (int sub = 0; sub < SUBCORES; sub++) begin
      if (!sender_keeps_warp) begin
        desc_head[sub] = desc_tail[sub];
        beat_head[sub] = beat_tail[sub];
      end
      claimed_at_reset[sub] = claimed_count[sub];
      claimed_count[sub] = seen_count[sub];
      released_count[sub] = seen_count[sub];
    end
    order_head = order_tail;
    in_message = 1'b0;
    credits = SAMPLER_CREDITS;
    credit_due.delete();
    push_tag(32'd0);
    push_deriv(32'd0);
    core_reset_count = core_reset_count + 1;
  endtask

  // core clock side: handshakes, port checks, sampler credits and drivers
  always @(posedge core_clk) begin : core_side
    int slot;
    cycle = cycle + 1;
    for (int sub = 0; sub < SUBCORES; sub++) begin
      desc_taken[sub] = 1'b0;
      opnd_taken[sub] = 1'b0;
    end

    if (!core_rst_n)
      core_reset_age = core_reset_age + 1;
    else
      core_reset_age = 0;
    if (core_reset_age >= RESET_SETTLE) begin
      if (!armed)
        $asserton;
      armed = 1'b1;
    end
    if (core_rst_n)
      release_age = release_age + 1;
    else
      release_age = 0;

    // outputs at rest
    if (armed && !smp_valid && (smp_first !== 1'b0 || smp_last !== 1'b0 || smp_header !== 96'd0 || smp_data !== 1024'd0))
      fail("smp_first, smp_last, smp_header or smp_data not zero while smp_valid is low");
    if (armed && !core_rst_n && core_reset_age >= RESET_SETTLE) begin
      if (desc_ready !== 4'd0 || opnd_ready !== 4'd0)
        fail($sformatf("ready high in core reset (desc %b, opnd %b)", desc_ready, opnd_ready));
      if (smp_valid !== 1'b0)
        fail("smp_valid high in core reset");
    end

    // ready within eight cycles of the reset release
    if (release_age == 1)
      ready_seen = 8'd0;
    // Each partition registers the same synchronized reset, so all eight ready outputs rise together.
    if (armed && release_age >= 1 && release_age <= 8 && ready_seen == 8'd0 && {opnd_ready, desc_ready} != 8'd0
        && {opnd_ready, desc_ready} != 8'hFF)
      fail($sformatf("ready outputs rise in different cycles after the core reset (opnd %b, desc %b)", opnd_ready,
                     desc_ready));
    if (release_age >= 1 && release_age <= 8)
      ready_seen = ready_seen | {opnd_ready, desc_ready};
    if (armed && release_age == 8 && ready_seen !== 8'hFF)
      fail($sformatf("ready not high within 8 cycles of the core reset release (opnd %b, desc %b)", ready_seen[7:4],
                     ready_seen[3:0]));

    // register acknowledge as seen from the core clock
    if (reg_ack && !reg_ack_before && reg_rst_n) begin
      if (!core_rst_n && core_reset_age > 40)
        fail("reg_ack rose late in a core reset");
      if (write_pending) begin
        if (!ack_rose_in_core_reset) begin
          if (pending_addr == ADDR_HDR_TAG)
            push_tag(pending_value);
          else
            push_deriv(pending_value);
        end
        write_pending = 1'b0;
      end
    end
    reg_ack_before = reg_ack;

    if (core_rst_n && armed) begin

      // descriptor handshakes, lower sub-core first
      for (int sub = 0; sub < SUBCORES; sub++) begin
        if (desc_valid[sub] && desc_ready[sub]) begin
          desc_taken[sub] = 1'b1;
          if (order_tail - order_head >= MESSAGE_DEPTH)
            fail("scoreboard order queue overflow");
          slot = accepted_count % MESSAGE_DEPTH;
          message_sent_beat[slot] = desc_first_beat[sub][desc_head[sub] % DESC_DEPTH];
          desc_head[sub] = desc_head[sub] + 1;
          message_desc[slot] = desc_data[sub];
          message_subcore[slot] = sub;
          message_base[slot] = claimed_count[sub];
          message_beats[slot] = operand_beats(desc_data[sub]);
          message_tag_from[slot] = tag_count - 1;
          message_deriv_from[slot] = deriv_count - 1;
          claimed_count[sub] = claimed_count[sub] + message_beats[slot];
          order_ring[order_tail % MESSAGE_DEPTH] = accepted_count;
          order_tail = order_tail + 1;
          accepted_count = accepted_count + 1;
        end
      end

      // operand handshakes
      for (int sub = 0; sub < SUBCORES; sub++) begin
        if (opnd_valid[sub] && opnd_ready[sub]) begin
          opnd_taken[sub] = 1'b1;
          beat_head[sub] = beat_head[sub] + 1;
          if (seen_count[sub] - released_count[sub] >= SEEN_DEPTH)
            fail("scoreboard operand store overflow");
          seen_ring[sub][seen_count[sub] % SEEN_DEPTH] = opnd_data[sub];
          seen_cycle[sub][seen_count[sub] % SEEN_DEPTH] = cycle;
          seen_sent_beat[sub][seen_count[sub] % SEEN_DEPTH] = beat_head[sub] - 1;
          seen_count[sub] = seen_count[sub] + 1;
          if (sub == reset_trigger_subcore && seen_count[sub] == reset_trigger_seen) begin
            core_reset_request = CORE_RESET_CYCLES;
            reset_trigger_subcore = -1;
          end
        end
      end

      // sampler port
      if (smp_valid)
        check_port_beat();
    end

    // core reset sequence, counted in cycles or timed from the falling edge
    if (core_reset_timed && core_rst_n) begin
      core_reset_timed = 1'b0;
      core_reset_left = 0;
    end
    if (core_reset_left == 0 && core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      reset_phase_seen = {reg_req, reg_ack};
      core_rst_n <= 1'b0;
      if (core_reset_ns > 0.0) begin
        core_reset_timed = 1'b1;
        core_rst_n <= #(core_reset_ns) 1'b1;
      end
      clear_core_side();
    end else if (core_reset_left > 0 && !core_reset_timed) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0)
        core_rst_n <= 1'b1;
    end

    // sampler credit return
    // Each entry of credit_due is the cycle in which that credit is driven, one before the edge at
    // which the block samples it. A late credit holds back the ones behind it, to keep beat order.
    smp_credit <= 1'b0;
    if (core_reset_left > 0) begin
      if (credit_pulse_in_reset && core_reset_age > 4)
        smp_credit <= drive_random(2) == 1;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle && !credit_hold
                 && drive_random(100) >= credit_gap_percent) begin
      smp_credit <= 1'b1;
      void'(credit_due.pop_front());
      credits = credits + 1;
      if (credits > SAMPLER_CREDITS)
        fail("sampler credit count above its reset value");
    end

    // drivers, valid held until the handshake
    for (int sub = 0; sub < SUBCORES; sub++) begin
      if (core_reset_left > 0) begin
        desc_valid[sub] <= 1'b0;
      end else if (desc_valid[sub] && !desc_taken[sub] && desc_head[sub] != desc_tail[sub]) begin
        desc_valid[sub] <= 1'b1;
      end else if (traffic_go && desc_head[sub] != desc_tail[sub] && drive_random(100) >= desc_gap_percent[sub]) begin
        desc_valid[sub] <= 1'b1;
        desc_data[sub] <= desc_ring[sub][desc_head[sub] % DESC_DEPTH];
      end else begin
        desc_valid[sub] <= 1'b0;
        desc_data[sub] <= {drive_state, ~drive_state};
      end

      if (core_reset_left > 0) begin
        opnd_valid[sub] <= 1'b0;
      end else if (opnd_valid[sub] && !opnd_taken[sub] && beat_head[sub] != beat_tail[sub]) begin
        opnd_valid[sub] <= 1'b1;
      end else if (traffic_go && !opnd_hold[sub] && beat_head[sub] != beat_tail[sub]
                   && drive_random(100) >= opnd_gap_percent[sub]) begin
        opnd_valid[sub] <= 1'b1;
        opnd_data[sub] <= beat_ring[sub][beat_head[sub] % BEAT_DEPTH];
      end else begin
        opnd_valid[sub] <= 1'b0;
        opnd_data[sub] <= {8{drive_state}};
      end
    end
  end

  // register port rules seen from the register clock
  always @(posedge reg_clk) begin : register_side
    if (!reg_rst_n)
      reg_reset_age = reg_reset_age + 1;
    else
      reg_reset_age = 0;
    if (reg_reset_age >= REG_RESET_SETTLE)
      reg_armed = 1'b1;
    if (reg_rst_n)
      reg_release_age = reg_release_age + 1;
    else
      reg_release_age = 0;

    if (reg_armed) begin
      if (!reg_ack && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      // The reset synchronizer lets the front end run for two more edges after reg_rst_n falls.
      if (reg_release_age > REG_RESET_SETTLE) begin
        if (reg_ack && !reg_ack_sampled && !reg_req_sampled)
          fail("reg_ack rose without a request");
        if (!reg_ack && reg_ack_sampled && reg_req_sampled)
          fail("reg_ack fell while reg_req is high");
      end
      if (!reg_rst_n && reg_reset_age >= REG_RESET_SETTLE && reg_ack !== 1'b0)
        fail("reg_ack high in register reset");
    end
    reg_ack_sampled = reg_ack;
    reg_req_sampled = reg_req;
  end

  always @(posedge reg_ack) begin
    ack_rose_in_core_reset = !core_rst_n;
    ack_rise_time = $realtime;
  end

  always @(posedge core_rst_n)
    core_reset_rise_time = $realtime;

  // register host
  task automatic reg_raise(input bit write, input logic [5:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    request_write = write;
    request_addr = addr;
    request_read_before = register_value(addr);
    request_resets = core_reset_count;
    request_in_reset = core_reset_left > 0;
    if (write && (addr == ADDR_HDR_TAG || addr == ADDR_DERIV_CTRL)) begin
      pending_addr = addr;
      pending_value = (addr == ADDR_DERIV_CTRL) ? {31'd0, data[0]} : data;
      write_pending = 1'b1;
    end
    register_access_count = register_access_count + 1;
  endtask

  function automatic bit register_handshake_met_reset();
    return request_in_reset || core_reset_left > 0 || core_reset_count != request_resets || !reg_rst_n;
  endfunction

  task automatic reg_await_ack();
    int waited;
    logic [31:0] expected;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the request to address %02h", request_addr));
      return;
    end
    read_value = reg_rdata;
    if (waited > 8 && !register_handshake_met_reset())
      fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req", waited));
    if (!request_write) begin
      expected = register_value(request_addr);
      if (read_value !== expected && !(core_reset_count != request_resets && read_value === request_read_before))
        fail($sformatf("register %02h read %08h, expected %08h", request_addr, read_value, expected));
    end
  endtask

  task automatic reg_lower();
    int waited;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
    end while (reg_ack && waited < 400);
    if (reg_ack)
      fail("reg_ack stays high after reg_req fell");
    else if (waited > 8 && !register_handshake_met_reset())
      fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req", waited));
    reg_write <= 1'b0;
    reg_addr <= 6'd0;
    reg_wdata <= 32'd0;
  endtask

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data);
    reg_raise(write, addr, data);
    reg_await_ack();
    reg_lower();
  endtask

  task automatic reg_read_expect(input logic [5:0] addr, input logic [31:0] expected);
    reg_access(1'b0, addr, 32'd0);
    if (read_value !== expected)
      fail($sformatf("register %02h read %08h, the test expects %08h", addr, read_value, expected));
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit bench_idle();
    for (int sub = 0; sub < SUBCORES; sub++)
      if (desc_head[sub] != desc_tail[sub] || beat_head[sub] != beat_tail[sub] || desc_valid[sub] || opnd_valid[sub])
        return 1'b0;
    return order_head == order_tail && !in_message && credit_due.size() == 0 && core_reset_left == 0;
  endfunction

  task automatic drain(input int limit, input string where);
    int waited;
    int head;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!bench_idle()) begin
      head = order_ring[order_head % MESSAGE_DEPTH] % MESSAGE_DEPTH;
      fail($sformatf("%s: not drained after %0d cycles, %0d messages waiting, head from sub-core %0d has %0d of %0d operand beats, credits %0d",
                     where, limit, order_tail - order_head, message_subcore[head],
                     seen_count[message_subcore[head]] - message_base[head], message_beats[head], credits));
      for (int sub = 0; sub < SUBCORES; sub++)
        $display("  sub-core %0d: %0d descriptors and %0d operand beats not yet accepted", sub,
                 desc_tail[sub] - desc_head[sub], beat_tail[sub] - beat_head[sub]);
    end
    wait_cycles(30);
  endtask

  task automatic clear_start_log();
    for (int sub = 0; sub < SUBCORES; sub++)
      start_count[sub] = 0;
    port_start_count = 0;
  endtask

  function automatic real mean_interval(input int sub, input int skip);
    int count;
    count = (start_count[sub] < LOG_DEPTH) ? start_count[sub] : LOG_DEPTH;
    if (count < skip + 2)
      return 0.0;
    return $itor(start_log[sub][count - 1] - start_log[sub][skip]) / $itor(count - 1 - skip);
  endfunction

  function automatic int stated_cycles(input int kind, input bit array);
    case (kind)
      COARSE: return array ? 16 : 12;
      FINE: return array ? 20 : 16;
      default: return array ? 28 : 24;
    endcase
  endfunction

  // all four sub-cores start in one cycle and are never starved
  task automatic measure_rate(input int kind, input bit array, input int count, input int delay, output real worst);
    real interval;
    set_gaps(0, 0);
    credit_gap_percent = 0;
    credit_hold = 1'b0;
    drain(20000, "before the rate run");
    credit_delay = delay;
    traffic_go = 1'b0;
    for (int i = 0; i < count; i++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_message(sub, make_desc(kind, array, 32'd0), 1'b0);
    clear_start_log();
    @(posedge core_clk);
    traffic_go = 1'b1;
    drain(count * 40 + 500, kind_name(kind, array));
    worst = 0.0;
    for (int sub = 0; sub < SUBCORES; sub++) begin
      interval = mean_interval(sub, RATE_SKIP);
      $display("rate %s: sub-core %0d %0.2f cycles per message over %0d messages", kind_name(kind, array), sub,
               interval, start_count[sub] - RATE_SKIP);
      if (interval > worst)
        worst = interval;
    end
    if (worst > $itor(stated_cycles(kind, array)))
      fail($sformatf("%s takes %0.2f cycles per message at credit delay %0d, stated %0d", kind_name(kind, array),
                     worst, delay, stated_cycles(kind, array)));
  endtask

  // Port rows a cycle of the last rate run, from the first message start after the skipped ones
  // to the last message start. A full port may lose one cycle to where the window ends.
  task automatic check_port_load(input bit full, output real rows_per_cycle);
    int count;
    int first;
    int rows;
    int cycles;
    count = (port_start_count < PORT_LOG_DEPTH) ? port_start_count : PORT_LOG_DEPTH;
    first = RATE_SKIP * SUBCORES;
    rows_per_cycle = 0.0;
    if (count < first + 2) begin
      fail($sformatf("port load not measured, %0d messages started", port_start_count));
      return;
    end
    rows = port_start_beat[count - 1] - port_start_beat[first];
    cycles = port_start_cycle[count - 1] - port_start_cycle[first];
    rows_per_cycle = $itor(rows) / $itor(cycles);
    $display("port: %0.3f rows a cycle (%0d rows in %0d cycles) at credit delay %0d", rows_per_cycle, rows, cycles,
             credit_delay);
    if (full && rows + 1 < cycles)
      fail($sformatf("the sampler port carries %0.3f rows a cycle at credit delay %0d, expected 1", rows_per_cycle,
                     credit_delay));
  endtask

  // tests
  task automatic test_workload(input int kind, input string figure);
    real worst;
    real rows_per_cycle;
    measure_rate(kind, 1'b0, 48, RATE_CREDIT_DELAY, worst);
    check_port_load(kind == COARSE, rows_per_cycle);
    $display("FIGURE %s %0.2f", figure, worst);
  endtask

  // coarse workload at the shorter credit delays, after the figure at 14 cycles
  task automatic test_credit_return();
    int delays [4];
    real worst;
    real rows_per_cycle;
    delays = '{1, 2, 8, 13};
    foreach (delays[i]) begin
      measure_rate(COARSE, 1'b0, 24, delays[i], worst);
      check_port_load(1'b1, rows_per_cycle);
      $display("credit delay %0d: %0.3f rows a cycle, %0.2f cycles per message", delays[i], rows_per_cycle, worst);
    end
  endtask

  task automatic latency_case(input int sub, input int kind, input bit array, input logic [31:0] helper, inout int worst);
    traffic_go = 1'b1;
    set_gaps(0, 0);
    credit_hold = 1'b0;
    wait_cycles(40);
    queue_message(sub, make_desc(kind, array, helper), 1'b0);
    drain(400, "latency");
    $display("latency sub-core %0d %s helpers %08h: %0d cycles", sub, kind_name(kind, array), helper, last_latency);
    if (last_latency > LATENCY_LIMIT)
      fail($sformatf("latency of %0d cycles with no other traffic, limit %0d", last_latency, LATENCY_LIMIT));
    if (last_latency > worst)
      worst = last_latency;
  endtask

  // Beats without derivative groups (explicit registers, array layers) let the queued groups of
  // the message before go first, so that message must leave exactly as it does alone. Each of its
  // rows is timed from its first operand beat, alone and then with the next message right behind.
  task automatic following_case(input int sub, input int kind, input bit array, input int next_kind, input bit next_array);
    int alone [7];
    int id;
    int late;
    string name;
    name = $sformatf("sub-core %0d %s then %s", sub, kind_name(kind, array), kind_name(next_kind, next_array));
    traffic_go = 1'b1;
    set_gaps(0, 0);
    credit_hold = 1'b0;
    wait_cycles(40);
    id = accepted_count;
    queue_message(sub, make_desc(kind, array, 32'd0), 1'b0);
    drain(400, name);
    alone = message_row_cycle[id % MESSAGE_DEPTH];
    id = accepted_count;
    queue_message(sub, make_desc(kind, array, 32'd0), 1'b0);
    queue_message(sub, make_desc(next_kind, next_array, 32'd0), 1'b0);
    drain(600, name);
    build_expected(id % MESSAGE_DEPTH, kind, 32'd0);
    late = 0;
    for (int row = 0; row < expected_row_count; row++) begin
      if (message_row_cycle[id % MESSAGE_DEPTH][row] != alone[row]) begin
        fail($sformatf("%s: row %0d of the first message leaves %0d cycles after its first operand beat, %0d when it is alone",
                       name, row, message_row_cycle[id % MESSAGE_DEPTH][row], alone[row]));
        late = late + 1;
      end
    end
    if (late == 0)
      $display("following %s: every row as alone, the last %0d cycles after the first operand beat", name,
               alone[expected_row_count - 1]);
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    latency_case(0, FINE, 1'b0, 32'h00FF_FFFF, worst);
    latency_case(3, FINE, 1'b0, 32'h00FF_FFFF, worst);
    latency_case(1, FINE, 1'b0, 32'h7FFF_FFFF, worst);
    latency_case(0, COARSE, 1'b0, 32'h0000_0000, worst);
    latency_case(3, COARSE, 1'b0, 32'h0000_0000, worst);
    latency_case(2, FINE, 1'b0, 32'h0000_0000, worst);
    latency_case(0, COARSE, 1'b1, 32'h0FFF_FFFF, worst);
    latency_case(1, FINE, 1'b1, 32'h00FF_FFFF, worst);
    latency_case(2, EXPLICIT, 1'b0, 32'h0000_0000, worst);
    latency_case(3, EXPLICIT, 1'b1, 32'h00FF_FFFF, worst);
    latency_case(0, COARSE, 1'b0, 32'hFFFF_FFFF, worst);
    latency_case(2, DEFAULT_KIND, 1'b0, 32'h00FF_FFFF, worst);
    $display("FIGURE latency_cycles %0d", worst);
    for (int sub = 0; sub < SUBCORES; sub++) begin
      following_case(sub, COARSE, 1'b0, EXPLICIT, 1'b0);
      following_case(sub, FINE, 1'b0, EXPLICIT, 1'b1);
      following_case(sub, COARSE, 1'b1, EXPLICIT, 1'b0);
      following_case(sub, FINE, 1'b1, EXPLICIT, 1'b1);
    end
  endtask

  task automatic credit_starver();
    while (!traffic_done) begin
      wait_cycles(100 + stimulus_random(300));
      credit_hold = 1'b1;
      wait_cycles(20 + stimulus_random(280));
      credit_hold = 1'b0;
    end
  endtask

  task automatic register_chatter();
    while (!traffic_done) begin
      wait_cycles(150 + stimulus_random(400));
      if (stimulus_random(2) == 0)
        reg_access(1'b1, ADDR_DERIV_CTRL, stimulus_bits());
      else
        reg_access(1'b1, ADDR_HDR_TAG, stimulus_bits());
      reg_access(1'b0, 6'(stimulus_random(3)), 32'd0);
    end
  endtask

  task automatic test_random();
    real worst;

    // One rate per kind. The layer beats of an array message carry no derivative groups and share
    // the banks with the groups still queued, so coarse and fine with array run much longer
    // streams to meet every overlap.
    for (int kind = 0; kind < 3; kind++) begin
      for (int array = 0; array < 2; array++) begin
        measure_rate(kind, array == 1, (array == 1 && kind != EXPLICIT) ? ARRAY_STREAM : 12, 1, worst);
        $display("FIGURE kind_%s_cycles %0.2f", kind_name(kind, array == 1), worst);
      end
    end

    // mixed traffic with gaps and credit starvation
    reg_access(1'b1, ADDR_DERIV_CTRL, {31'd0, seed[0]});
    reg_access(1'b1, ADDR_HDR_TAG, stimulus_bits());
    for (int sub = 0; sub < SUBCORES; sub++) begin
      desc_gap_percent[sub] = stimulus_random(60);
      opnd_gap_percent[sub] = stimulus_random(60);
    end
    credit_gap_percent = stimulus_random(50);
    traffic_go = 1'b1;
    traffic_done = 1'b0;
    fork
      begin
        queue_random_traffic(40);
        drain(40000, "random traffic");
        traffic_done = 1'b1;
      end
      credit_starver();
      register_chatter();
    join
    credit_hold = 1'b0;
    drain(2000, "random end");
    for (int kind = 0; kind < 4; kind++)
      $display("random: %0d %s and %0d %s messages", kind_count[2 * kind], kind_name(kind, 1'b0),
               kind_count[2 * kind + 1], kind_name(kind, 1'b1));
    $display("random: %0d default-kind messages checked against one DERIV_CTRL value", strict_default_count);
  endtask

  task automatic test_backpressure();
    int header_only_before;

    // a held sub-core blocks the younger messages of the others
    traffic_go = 1'b0;
    set_gaps(0, 0);
    opnd_hold[1] = 1'b1;
    for (int i = 0; i < 6; i++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_message(sub, make_desc(COARSE, 1'b0, 32'd0), 1'b0);
    @(posedge core_clk);
    traffic_go = 1'b1;
    wait_cycles(400);
    if (delivered_count != 1)
      fail($sformatf("%0d messages delivered while sub-core 1 holds its operands, expected 1", delivered_count));
    opnd_hold[1] = 1'b0;
    drain(3000, "held sub-core 1");

    // a descriptor waiting inside sub-core 3 is older than later ones elsewhere
    opnd_hold[3] = 1'b1;
    for (int i = 0; i < 5; i++)
      queue_message(3, make_desc(FINE, 1'b0, random_helper_mask()), 1'b0);
    wait_cycles(60);
    for (int i = 0; i < 4; i++)
      for (int sub = 0; sub < 3; sub++)
        queue_random_message(sub);
    wait_cycles(300);
    opnd_hold[3] = 1'b0;
    drain(4000, "held sub-core 3");

    // random holds on every sub-core
    set_gaps(10, 10);
    fork
      queue_random_traffic(25);
      begin
        for (int step = 0; step < 24; step++) begin
          opnd_hold[stimulus_random(4)] = 1'b1;
          wait_cycles(20 + stimulus_random(200));
          for (int sub = 0; sub < SUBCORES; sub++)
            opnd_hold[sub] = 1'b0;
          wait_cycles(stimulus_random(100));
        end
      end
    join
    drain(20000, "random holds");

    // Every header-only message reserves one staging row and one message slot. More of them than
    // the ring has rows, then the longest messages, stall a sub-core for good if a row is kept.
    set_gaps(0, 0);
    header_only_before = header_only_count;
    for (int i = 0; i < HEADER_ONLY_RUN; i++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_message(sub, make_desc(stimulus_random(4), stimulus_random(2) == 1, 32'hFFFF_FFFF), 1'b0);
    drain(20000, "header-only run");
    if (header_only_count - header_only_before != HEADER_ONLY_RUN * SUBCORES)
      fail($sformatf("%0d header-only messages delivered, expected %0d", header_only_count - header_only_before,
                     HEADER_ONLY_RUN * SUBCORES));
    for (int i = 0; i < 6; i++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_message(sub, make_desc(EXPLICIT, 1'b1, 32'd0), 1'b0);
    drain(4000, "explicit with array after the header-only run");
  endtask

  task automatic test_registers();
    // reset values and address decode
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_read_expect(ADDR_DERIV_CTRL, 32'd0);
    reg_read_expect(ADDR_HDR_TAG, 32'd0);
    reg_read_expect(6'h03, 32'd0);
    reg_read_expect(6'h3F, 32'd0);
    reg_access(1'b1, ADDR_ID, 32'h0000_0000);
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_access(1'b1, 6'h05, 32'hFFFF_FFFF);
    reg_read_expect(6'h05, 32'd0);
    reg_access(1'b1, ADDR_DERIV_CTRL, 32'hFFFF_FFFE);
    reg_read_expect(ADDR_DERIV_CTRL, 32'd0);

    // writes and reads while messages flow
    set_gaps(20, 20);
    traffic_go = 1'b1;
    fork
      queue_random_traffic(30);
      begin
        wait_cycles(100);
        reg_access(1'b1, ADDR_HDR_TAG, 32'h1234_5678);
        reg_read_expect(ADDR_HDR_TAG, 32'h1234_5678);
        reg_access(1'b1, ADDR_DERIV_CTRL, 32'h0000_0001);
        reg_read_expect(ADDR_DERIV_CTRL, 32'h0000_0001);
        wait_cycles(200);
        for (int i = 0; i < 6; i++) begin
          reg_access(1'b1, ADDR_HDR_TAG, stimulus_bits());
          reg_read_expect(ADDR_HDR_TAG, register_value(ADDR_HDR_TAG));
          reg_read_expect(ADDR_ID, ID_VALUE);
        end
        reg_access(1'b1, ADDR_DERIV_CTRL, 32'hFFFF_FFF0);
        reg_read_expect(ADDR_DERIV_CTRL, 32'd0);
      end
    join
    drain(20000, "register traffic");

    // default kind after each acknowledged DERIV_CTRL write
    set_gaps(0, 0);
    for (int value = 1; value >= 0; value--) begin
      reg_access(1'b1, ADDR_DERIV_CTRL, value);
      reg_access(1'b1, ADDR_HDR_TAG, 32'hD0D0_0000 + value);
      for (int sub = 0; sub < SUBCORES; sub++) begin
        queue_message(sub, make_desc(DEFAULT_KIND, 1'b0, random_helper_mask()), 1'b0);
        queue_message(sub, make_desc(DEFAULT_KIND, 1'b1, 32'd0), 1'b0);
      end
      drain(2000, "default kind");
    end
    $display("registers: %0d default-kind messages checked against one DERIV_CTRL value", strict_default_count);
    if (strict_default_count < 16)
      fail("too few default-kind messages with a settled DERIV_CTRL");
  endtask

  // a core reset in one phase of the register handshake
  task automatic reset_in_phase(input int phase);
    logic [31:0] tag;
    logic [1:0] wanted;
    int resets_before;
    tag = 32'hBEEF_0000 + phase;
    wanted = (phase == 0) ? 2'b10 : (phase == 1) ? 2'b11 : (phase == 2) ? 2'b01 : 2'b00;
    reg_access(1'b1, ADDR_HDR_TAG, 32'hC0DE_0000 + phase);
    reg_access(1'b1, ADDR_DERIV_CTRL, 32'd1);
    set_gaps(10, 10);
    traffic_go = 1'b1;
    queue_random_traffic(10);
    wait_cycles(120 + 20 * phase);
    resets_before = core_reset_count;

    fork
      case (phase)
        0: begin
          reg_raise(1'b1, ADDR_HDR_TAG, tag);
          core_reset_request = 70;
          reg_await_ack();
          reg_lower();
        end
        1: begin
          reg_raise(1'b1, ADDR_HDR_TAG, tag);
          reg_await_ack();
          core_reset_request = 70;
          wait_cycles(30);
          reg_lower();
        end
        2: begin
          reg_raise(1'b1, ADDR_HDR_TAG, tag);
          reg_await_ack();
          reg_req <= 1'b0;
          core_reset_request = 70;
          reg_lower();
        end
        default: begin
          reg_access(1'b1, ADDR_HDR_TAG, tag);
          core_reset_request = 70;
        end
      endcase

      // new traffic from the first cycle after the reset
      begin
        wait (core_reset_count != resets_before);
        queue_random_traffic(8);
      end
    join
    if (reset_phase_seen !== wanted)
      fail($sformatf("core reset met req/ack %b, the test wanted %b", reset_phase_seen, wanted));

    // a request raised inside the reset waits for its end
    if (phase == 3) begin
      reg_raise(1'b0, ADDR_HDR_TAG, 32'd0);
      if (core_reset_left == 0)
        fail("core reset ended before the test could raise a request inside it");
      reg_await_ack();
      if (core_reset_left > 0)
        fail("reg_ack given inside a core reset");
      reg_lower();
    end
    wait (core_reset_left == 0);
    reg_read_expect(ADDR_DERIV_CTRL, 32'd0);
    reg_access(1'b0, ADDR_HDR_TAG, 32'd0);
    $display("core reset with req/ack %b: HDR_TAG reads %08h afterwards", reset_phase_seen, read_value);
    if (phase != 0 && read_value !== 32'd0)
      fail("a write acknowledged before the core reset survived it");
    reg_access(1'b1, ADDR_HDR_TAG, 32'h5A5A_0000 + phase);
    reg_read_expect(ADDR_HDR_TAG, 32'h5A5A_0000 + phase);
    queue_random_traffic(4);
    drain(10000, "after core reset");
  endtask

  task automatic test_core_reset_phases();
    for (int phase = 0; phase < 4; phase++)
      reset_in_phase(phase);
    test_reset_ack_window();
  endtask

  // A write raised just before a core reset crosses while the reset starts. Stepping the reset
  // start one cycle at a time puts the core-side access on either side of it, and the write must
  // be lost exactly when reg_ack rises before core_rst_n does. The steps are repeated with the
  // rising edges of reg_clk placed at each eighth of the core period, half a step past it. With
  // 5.5 core cycles to a reg_clk period the reset then meets reg_clk in sixteen phases.
  task automatic test_reset_ack_window();
    logic [31:0] tag;
    realtime write_ack_time;
    realtime margin;
    realtime least_margin [REG_PHASE_STEPS + 1];
    int steps;
    int lost;
    int kept;
    lost = 0;
    kept = 0;
    steps = (reg_phase_steps > 0) ? reg_phase_steps : 1;
    set_gaps(10, 10);
    traffic_go = 1'b1;
    for (int step = 0; step < steps * ACK_WINDOW_STEPS; step++) begin
      int delay;
      int phase;
      delay = step % ACK_WINDOW_STEPS;
      phase = step / ACK_WINDOW_STEPS;
      if (delay == 0)
        least_margin[phase] = 1000.0;
      reg_access(1'b1, ADDR_DERIV_CTRL, 32'd1);
      queue_random_traffic(1);
      wait_cycles(30);

      // Placed just before the write, since the two clocks drift apart by 1 ps every 10 ns.
      if (reg_phase_steps > 0) begin
        reg_phase_ns = (phase + 0.5) * period_ns / reg_phase_steps;
        reg_phase_request = 1'b1;
        wait (!reg_phase_request);
      end
      tag = 32'h600D_0000 + step;
      reg_raise(1'b1, ADDR_HDR_TAG, tag);
      wait_cycles(delay);
      core_reset_request = CORE_RESET_CYCLES;
      reg_await_ack();
      write_ack_time = ack_rise_time;
      reg_lower();
      wait (core_reset_left == 0);
      wait_cycles(4);
      reg_access(1'b0, ADDR_HDR_TAG, 32'd0);
      if (write_ack_time < core_reset_rise_time) begin
        lost = lost + 1;
        margin = core_reset_rise_time - write_ack_time;
        if (margin < least_margin[phase])
          least_margin[phase] = margin;
        if (read_value !== 32'd0)
          fail($sformatf("HDR_TAG write acknowledged before the core reset ended survived it (reset %0d cycles after the request, reg_clk phase %0d)",
                         delay, phase));
      end else begin
        kept = kept + 1;
        if (read_value !== tag)
          fail($sformatf("HDR_TAG write acknowledged after the core reset was lost (reset %0d cycles after the request, reg_clk phase %0d)",
                         delay, phase));
      end
      drain(4000, "acknowledge window");
      if (delay == ACK_WINDOW_STEPS - 1 && reg_phase_steps > 0)
        $display("acknowledge window, reg_clk %0.3f ns after core_clk: reg_ack of a lost write at least %0.3f ns before core_rst_n rises",
                 reg_phase_ns, least_margin[phase]);
    end
    $display("acknowledge window: %0d writes acknowledged before the end of the reset, %0d after it", lost, kept);
    if (lost == 0 || kept == 0)
      fail("the reset steps did not reach both sides of the core-side access");
  endtask

  // A core reset while sub-core 0 is partway through a coarse warp. Either the running partition
  // has taken the descriptor and three operand beats, or it waits for a message slot and its
  // ingress holds the descriptor and two beats. The senders share core_rst_n and drop the rest of
  // the warp, so every warp sent after the reset must come out whole and from its own beats.
  task automatic reset_inside_warp(input bit stalled);
    int base;
    int waited;
    int accepted_before;
    int aligned_before;

    drain(20000, "before the mid-warp reset");
    set_gaps(0, 0);
    traffic_go = 1'b1;
    base = seen_count[0];
    if (stalled) begin
      // With the sampler holding its credits the partition runs out of message slots, and the
      // next warp waits in the ingress while its third beat is held at a low ready.
      credit_hold = 1'b1;
      for (int i = 0; i < 40; i++)
        queue_message(0, make_desc(COARSE, 1'b0, 32'd0), 1'b0);
      waited = 0;
      while (waited < 30) begin
        @(posedge core_clk);
        waited = (opnd_valid[0] && !opnd_ready[0]) ? waited + 1 : 0;
      end
      $display("mid-warp reset: sub-core 0 stalled with %0d beats of the waiting warp accepted", (seen_count[0] - base) % 8);
      core_reset_request = CORE_RESET_CYCLES;
    end else begin
      queue_message(0, make_desc(COARSE, 1'b0, 32'd0), 1'b0);
      queue_message(0, make_desc(COARSE, 1'b0, random_helper_mask()), 1'b0);
      reset_trigger_seen = base + 8 + 3;
      reset_trigger_subcore = 0;
    end
    for (int sub = 1; sub < SUBCORES; sub++)
      queue_message(sub, make_desc(FINE, 1'b1, 32'd0), 1'b0);

    wait (core_reset_left > 0);
    accepted_before = accepted_count;
    if ((seen_count[0] - base) % 8 != (stalled ? 2 : 3) || claimed_at_reset[0] - seen_count[0] < 5)
      fail($sformatf("core reset with %0d operand beats and %0d beats of accepted descriptors on sub-core 0, the test wants the descriptor and %0d beats of a warp",
                     seen_count[0] - base, claimed_at_reset[0] - base, stalled ? 2 : 3));
    credit_hold = 1'b0;
    wait (core_reset_left == 0);

    // new warps from the first cycle after the reset
    aligned_before = aligned_count;
    for (int kind = 0; kind < 4; kind++)
      for (int sub = 0; sub < SUBCORES; sub++)
        queue_message(sub, make_desc(kind, kind == 2, (kind == 3) ? random_helper_mask() : 32'd0), 1'b0);
    drain(4000, "after the mid-warp reset");
    $display("mid-warp reset: %0d warps accepted after the reset, %0d checked against their senders",
             accepted_count - accepted_before, aligned_count - aligned_before);
    if (aligned_count - aligned_before != 4 * SUBCORES)
      fail($sformatf("%0d warps delivered after the mid-warp reset, expected %0d", aligned_count - aligned_before,
                     4 * SUBCORES));
  endtask

  task automatic test_reset_mid_warp();
    reset_inside_warp(1'b0);
    reset_inside_warp(1'b1);
  endtask

  task automatic test_resets();
    int count_before;

    // core reset in the middle of a message, credits pulsed while in reset
    reg_access(1'b1, ADDR_HDR_TAG, 32'h0A0A_0A0A);
    reg_access(1'b1, ADDR_DERIV_CTRL, 32'd1);
    set_gaps(5, 5);
    traffic_go = 1'b1;
    queue_random_traffic(16);
    wait_cycles(100);
    wait (smp_valid && !smp_last);
    credit_pulse_in_reset = 1'b1;
    core_reset_request = 50;
    wait (core_reset_left > 0);
    credit_hold = 1'b1;
    queue_random_traffic(10);
    wait (core_reset_left == 0);
    count_before = beat_count;
    credit_pulse_in_reset = 1'b0;
    reg_read_expect(ADDR_HDR_TAG, 32'd0);
    reg_read_expect(ADDR_DERIV_CTRL, 32'd0);

    // exactly the reset count of credits is used
    wait_cycles(400);
    if (beat_count - count_before != SAMPLER_CREDITS)
      fail($sformatf("%0d beats sent on the credits of a reset, expected %0d", beat_count - count_before, SAMPLER_CREDITS));
    credit_hold = 1'b0;
    drain(10000, "after core reset");

    // register reset alone, messages keep flowing
    reg_access(1'b1, ADDR_HDR_TAG, 32'h5555_AAAA);
    reg_access(1'b1, ADDR_DERIV_CTRL, 32'd1);
    queue_random_traffic(12);
    wait_cycles(200);
    count_before = delivered_count;
    reg_raise(1'b0, ADDR_ID, 32'd0);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= ADDR_HDR_TAG;
    request_write = 1'b0;
    request_addr = ADDR_HDR_TAG;
    request_read_before = register_value(ADDR_HDR_TAG);
    request_resets = core_reset_count;
    request_in_reset = 1'b1;
    reg_await_ack();
    reg_lower();
    if (read_value !== 32'h5555_AAAA)
      fail($sformatf("HDR_TAG reads %08h after a register reset, expected it kept", read_value));
    if (delivered_count == count_before)
      fail("no message delivered across the register reset");
    reg_read_expect(ADDR_DERIV_CTRL, 32'd1);
    drain(10000, "after register reset");

    // core reset while the sampler holds every credit
    credit_hold = 1'b1;
    queue_random_traffic(8);
    wait (credits == 0);
    wait_cycles(50);
    core_reset_request = 40;
    wait (core_reset_left > 0);
    credit_hold = 1'b0;
    queue_random_traffic(8);
    drain(10000, "core reset in credit starvation");
  endtask

  task automatic self_check_reference();
    logic [31:0] sub_cases [18][3];
    logic [31:0] layer_cases [16][2];
    sub_cases = '{
      '{32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h0000_0000, 32'h8000_0000},
      '{32'h0000_0000, 32'h8000_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h8000_0000, 32'h0000_0000},
      '{32'h7F80_0000, 32'h7F80_0000, 32'h7FC0_0000},
      '{32'hFF80_0000, 32'h7F80_0000, 32'hFF80_0000},
      '{32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000},
      '{32'h0040_0000, 32'h0000_0000, 32'h0000_0000},
      '{32'h8040_0000, 32'h0000_0000, 32'h8000_0000},
      '{32'h00C0_0000, 32'h0080_0000, 32'h0000_0000},
      '{32'h0080_0000, 32'h00C0_0000, 32'h8000_0000},
      '{32'h3F80_0000, 32'hB380_0000, 32'h3F80_0000},
      '{32'h3F80_0001, 32'hB380_0000, 32'h3F80_0002},
      '{32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000},
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F7F_FFFF},
      '{32'h4040_0000, 32'h3F80_0000, 32'h4000_0000},
      '{32'h3F80_0000, 32'h3F80_0001, 32'hB400_0000},
      '{32'h0080_0000, 32'h8080_0000, 32'h0100_0000}
    };
    layer_cases = '{
      '{32'h477F_FF80, 32'd65535},
      '{32'h477F_FE80, 32'd65534},
      '{32'h4020_0000, 32'd2},
      '{32'h4060_0000, 32'd4},
      '{32'h3F00_0000, 32'd0},
      '{32'h3F00_0001, 32'd1},
      '{32'h3FC0_0000, 32'd2},
      '{32'hBF80_0000, 32'd0},
      '{32'h8000_0000, 32'd0},
      '{32'h7FC0_0000, 32'd0},
      '{32'h7F80_0000, 32'd65535},
      '{32'hFF80_0000, 32'd0},
      '{32'h0040_0000, 32'd0},
      '{32'h4780_0000, 32'd65535},
      '{32'h3EFF_FFFF, 32'd0},
      '{32'h42F7_0000, 32'd124}
    };
    for (int i = 0; i < 18; i++)
      if (fp32_sub(sub_cases[i][0], sub_cases[i][1]) !== sub_cases[i][2])
        fail($sformatf("bench reference: %08h - %08h gives %08h, expected %08h", sub_cases[i][0], sub_cases[i][1],
                       fp32_sub(sub_cases[i][0], sub_cases[i][1]), sub_cases[i][2]));
    for (int i = 0; i < 16; i++)
      if (layer_to_integer(layer_cases[i][0]) !== layer_cases[i][1])
        fail($sformatf("bench reference: layer %08h gives %0d, expected %0d", layer_cases[i][0],
                       layer_to_integer(layer_cases[i][0]), layer_cases[i][1]));
  endtask

  task automatic test_fp_corners();
    self_check_reference();
    reg_access(1'b1, ADDR_DERIV_CTRL, 32'd1);
    set_gaps(0, 0);
    traffic_go = 1'b1;
    for (int i = 0; i < 6; i++) begin
      for (int sub = 0; sub < SUBCORES; sub++) begin
        queue_message(sub, make_desc((i + sub) % 4, (i / 2 + sub) % 2 == 1, 32'd0), 1'b1);
        queue_message(sub, make_desc(stimulus_random(4), stimulus_random(2) == 1, random_helper_mask()), 1'b1);
      end
    end
    drain(20000, "corner values");

    // every layer rounding case in every lane
    for (int sub = 0; sub < SUBCORES; sub++) begin
      layer_sweep_beat[sub] = 0;
      for (int i = 0; i < LAYER_SWEEP_VALUES / 4; i++)
        queue_message(sub, make_desc(COARSE, 1'b1, 32'd0), 1'b0);
      layer_sweep_beat[sub] = -1;
    end
    drain(20000, "layer rounding sweep");
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // A phase request puts the next rising edge of reg_clk reg_phase_ns after a core_clk rising
  // edge. The low half only grows, so the register front end never sees a short cycle.
  initial begin
    #3.8;
    forever begin
      reg_clk = 1'b1;
      #2.5 reg_clk = 1'b0;
      #2.5;
      if (reg_phase_request) begin
        @(posedge core_clk);
        #(reg_phase_ns);
        reg_phase_request = 1'b0;
      end
    end
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    // The design's assertions wait for the first core reset, since the reset synchronizers' flops
    // and the SRAM ports power up unknown.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns))
      core_reset_ns = 0.0;
    if (!$value$plusargs("reg_phase_steps=%d", reg_phase_steps))
      reg_phase_steps = REG_PHASE_STEPS;
    reg_phase_request = 1'b0;
    sender_keeps_warp = $test$plusargs("sender=keep");
    stimulus_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    drive_state = 32'h6A09_E667 + seed;

    // bench state
    cycle = 0;
    traffic_go = 1'b0;
    traffic_done = 1'b0;
    for (int sub = 0; sub < SUBCORES; sub++) begin
      desc_head[sub] = 0;
      desc_tail[sub] = 0;
      beat_head[sub] = 0;
      beat_tail[sub] = 0;
      desc_gap_percent[sub] = 0;
      opnd_gap_percent[sub] = 0;
      opnd_hold[sub] = 1'b0;
      layer_sweep_beat[sub] = -1;
      seen_count[sub] = 0;
      claimed_count[sub] = 0;
      released_count[sub] = 0;
      claimed_at_reset[sub] = 0;
      start_count[sub] = 0;
      desc_data[sub] = 64'd0;
      opnd_data[sub] = 256'd0;
    end
    for (int i = 0; i < 8; i++)
      kind_count[i] = 0;
    accepted_count = 0;
    order_head = 0;
    order_tail = 0;
    in_message = 1'b0;
    current_id = 0;
    current_beat = 0;
    current_rows = 0;
    current_header = 96'd0;
    delivered_count = 0;
    header_only_count = 0;
    strict_default_count = 0;
    beat_count = 0;
    port_start_count = 0;
    last_latency = 0;
    credits = SAMPLER_CREDITS;
    credit_delay = 1;
    credit_due.delete();
    credit_hold = 1'b0;
    credit_gap_percent = 0;
    credit_pulse_in_reset = 1'b0;
    core_reset_request = 0;
    core_reset_left = 28;
    core_reset_timed = 1'b0;
    reset_trigger_subcore = -1;
    reset_trigger_seen = 0;
    aligned_count = 0;
    ack_rose_in_core_reset = 1'b0;
    ack_rise_time = 0.0;
    core_reset_rise_time = 0.0;
    core_reset_age = 0;
    core_reset_count = 0;
    release_age = 0;
    ready_seen = 8'd0;
    reset_phase_seen = 2'b00;
    armed = 1'b0;
    tag_count = 0;
    deriv_count = 0;
    push_tag(32'd0);
    push_deriv(32'd0);
    write_pending = 1'b0;
    pending_addr = 6'd0;
    pending_value = 32'd0;
    reg_ack_before = 1'b0;
    reg_reset_age = 0;
    reg_release_age = 0;
    reg_armed = 1'b0;
    reg_ack_sampled = 1'b0;
    reg_req_sampled = 1'b0;
    register_access_count = 0;
    request_write = 1'b0;
    request_addr = 6'd0;
    request_read_before = 32'd0;
    request_resets = 0;
    read_value = 32'd0;
    error_count = 0;

    // reset release, register domain first
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    wait (core_reset_left == 0);
    wait_cycles(20);

    case (test_name)
      "workload": begin
        test_workload(COARSE, "coarse_sample_cycles");
        test_credit_return();
      end
      "fine": test_workload(FINE, "fine_sample_cycles");
      "latency": test_latency();
      "random": test_random();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset_phases": test_core_reset_phases();
      "reset_ack_window": test_reset_ack_window();
      "reset_mid_warp": test_reset_mid_warp();
      "resets": test_resets();
      "fp_corners": test_fp_corners();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
