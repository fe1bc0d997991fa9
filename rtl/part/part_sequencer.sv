// Descriptor decode, staging allocation and the plan of every operand beat.
// A descriptor passes two decode registers and waits in a third until link_tx has a free
// message slot and the staging ring has max(D,1) free rows; it then becomes the active
// message, whose registers and beats are walked in operand order. Each beat plan carries
// the bank, row and half of every lane pair and derivative word that the beat produces.
module part_sequencer #(
  parameter int SUBTRACTORS = 4,
  parameter int SEQ_WIDTH = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_default_fine,

  input  logic                       desc_valid,
  input  logic [63:0]                desc_data,
  output logic                       desc_ready,

  output logic                       message_push,
  output logic [63:0]                message_header,
  output logic [4:0]                 message_data_beats,
  output logic [6:0]                 message_base_row,
  output logic [2:0]                 message_last_words,
  output logic [1:0]                 message_rotation,
  output logic [SEQ_WIDTH-1:0]       message_final_seq,
  output logic [6:0][1:0]            message_row_beat,
  input  logic                       message_slots_full,
  input  logic                       rows_release,
  input  logic [4:0]                 rows_release_count,

  output logic                       beat_valid,
  input  logic                       beat_taken,
  output logic                       beat_first,
  output logic                       beat_layer,
  output logic [7:0]                 beat_helper,
  output logic [3:0]                 beat_pair_live,
  output logic [3:0][1:0]            beat_pair_bank,
  output logic [3:0][6:0]            beat_pair_row,
  output logic [7:0]                 beat_word_valid,
  output logic [7:0][7:0]            beat_word_minuend,
  output logic [7:0][7:0]            beat_word_subtrahend,
  output logic [7:0][1:0]            beat_word_bank,
  output logic [7:0]                 beat_word_half,
  output logic [7:0][6:0]            beat_word_row,
  output logic [2:0]                 beat_groups
);

  localparam logic [2:0] COARSE = 3'd0;
  localparam logic [2:0] FINE = 3'd1;
  localparam logic [2:0] COARSE_ARRAY = 3'd2;
  localparam logic [2:0] FINE_ARRAY = 3'd3;
  localparam logic [2:0] EXPLICIT = 3'd4;
  localparam logic [2:0] EXPLICIT_ARRAY = 3'd5;

  // record offset of lane pair (lanes 0,1 or 2,3 of a quad) of one operand register
  function automatic logic [4:0] pair_offset(input logic [2:0] format, input logic [2:0] register, input logic bottom);
    logic [4:0] offset;
    case (format)
      FINE: offset = {1'b0, register[0], 3'b000};
      FINE_ARRAY: begin
        case (register)
          3'd0: offset = bottom ? 5'd4 : 5'd0;
          3'd1: offset = bottom ? 5'd12 : 5'd8;
          default: offset = bottom ? 5'd18 : 5'd16;
        endcase
      end
      EXPLICIT, EXPLICIT_ARRAY: offset = {register, 2'b00};
      default: begin
        case (register)
          3'd0: offset = 5'd0;
          3'd1: offset = 5'd6;
          default: offset = 5'd12;
        endcase
      end
    endcase
    if (format != FINE_ARRAY) begin
      offset = offset + {3'b000, bottom, 1'b0};
    end
    return offset;
  endfunction

  // record offset of derivative word w of register u (0) or v (1)
  function automatic logic [4:0] derivative_offset(input logic [2:0] format, input logic register, input logic [1:0] word);
    logic [4:0] offset;
    case (format)
      FINE: offset = (register ? 5'd12 : 5'd4) + {3'b000, word};
      FINE_ARRAY: offset = (register ? 5'd10 : 5'd2) + {2'b00, word[1], 1'b0, word[0]};
      default: offset = (register ? 5'd10 : 5'd4) + {4'b0000, word[0]};
    endcase
    return offset;
  endfunction

  // lanes in the quad of derivative word w, minuend in [3:2], subtrahend in [1:0]
  function automatic logic [3:0] derivative_lanes(input logic [2:0] format, input logic [1:0] word);
    logic [3:0] lanes;
    case (format)
      FINE, FINE_ARRAY: begin
        case (word)
          2'd0: lanes = {2'd1, 2'd0};
          2'd1: lanes = {2'd3, 2'd2};
          2'd2: lanes = {2'd2, 2'd0};
          default: lanes = {2'd3, 2'd1};
        endcase
      end
      default: lanes = word[0] ? {2'd2, 2'd0} : {2'd1, 2'd0};
    endcase
    return lanes;
  endfunction

  function automatic logic [7:0] one_hot(input logic [2:0] index);
    return 8'b0000_0001 << index;
  endfunction

  // decode register
  logic        decode_valid;
  logic [31:0] decode_live;
  logic [1:0]  decode_kind;
  logic        decode_array;
  logic [21:0] decode_binding;
  logic        decode_advance;

  // count register
  logic        count_valid;
  logic [31:0] count_live;
  logic [1:0]  count_kind;
  logic        count_array;
  logic [21:0] count_binding;
  logic [2:0]  count_format;
  logic [7:0]  count_quad_live;
  logic [7:0][2:0] count_record;
  logic [3:0]  count_live_quads;
  logic        count_advance;

  // ready register
  logic        ready_valid;
  logic [63:0] ready_header;
  logic [2:0]  ready_format;
  logic [2:0]  ready_registers;
  logic [7:0]  ready_quad_live;
  logic [7:0][4:0] ready_record_row;
  logic [7:0]  ready_record_half;
  logic [7:0]  ready_record_rotated;
  logic [4:0]  ready_data_beats;
  logic [4:0]  ready_rows;
  logic [2:0]  ready_last_words;
  logic [1:0]  ready_rotation;
  logic [6:0][1:0] ready_row_beat;
  logic [31:0] ready_helper;

  // active message
  logic        active_valid;
  logic [2:0]  active_format;
  logic [2:0]  active_last_register;
  logic        active_array;
  logic [31:0] active_helper;
  logic [7:0]  active_quad_live;
  logic [7:0][6:0] active_record_row;
  logic [7:0]  active_record_half;
  logic [7:0]  active_record_rotated;
  logic [2:0]  active_register;
  logic [1:0]  active_beat;

  logic [7:0]  rows_used;
  logic [6:0]  allocate_row;
  logic [SEQ_WIDTH-1:0] plan_seq;
  logic        start;
  logic        plan_load;
  logic        active_finishing;

  // decode stage
  assign decode_advance = decode_valid & (!count_valid | count_advance);
  assign desc_ready = !decode_valid | decode_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (desc_ready) begin
      decode_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid & desc_ready) begin
      decode_live <= ~desc_data[31:0];
      decode_kind <= (desc_data[33:32] == 2'd3) ? {1'b0, cfg_default_fine} : desc_data[33:32];
      decode_array <= desc_data[34];
      decode_binding <= desc_data[57:36];
    end
  end

  // quad liveness and record numbers
  logic [7:0]      decode_quad_live;
  logic [7:0][2:0] decode_record;
  logic [3:0]      decode_live_quads;
  logic [2:0]      decode_format;

  always_comb begin
    logic [3:0] records;
    records = 4'd0;
    for (int q = 0; q < 8; q++) begin
      decode_quad_live[q] = |decode_live[4*q +: 4];
      decode_record[q] = records[2:0];
      records = records + {3'b000, decode_quad_live[q]};
    end
    decode_live_quads = records;
  end

  always_comb begin
    case (decode_kind)
      2'd0: decode_format = decode_array ? COARSE_ARRAY : COARSE;
      2'd1: decode_format = decode_array ? FINE_ARRAY : FINE;
      default: decode_format = decode_array ? EXPLICIT_ARRAY : EXPLICIT;
    endcase
  end

  assign count_advance = count_valid & (!ready_valid | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (!count_valid | count_advance) begin
      count_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_advance) begin
      count_live <= decode_live;
      count_kind <= decode_kind;
      count_array <= decode_array;
      count_binding <= decode_binding;
      count_format <= decode_format;
      count_quad_live <= decode_quad_live;
      count_record <= decode_record;
      count_live_quads <= decode_live_quads;
    end
  end

  // message sizes
  logic [2:0]      count_record_quarter;
  logic [7:0][7:0] count_record_word;
  logic [7:0]      count_words;
  logic [4:0]      count_data_beats;
  logic [2:0]      count_port_rows;
  logic [6:0][1:0] count_row_beat;

  always_comb begin
    case (count_format)
      COARSE: count_record_quarter = 3'd3;
      FINE, COARSE_ARRAY: count_record_quarter = 3'd4;
      FINE_ARRAY: count_record_quarter = 3'd5;
      EXPLICIT: count_record_quarter = 3'd6;
      default: count_record_quarter = 3'd7;
    endcase
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      count_record_word[q] = 8'({3'b000, count_record[q]} * {3'b000, count_record_quarter}) << 2;
    end
    count_words = 8'({4'b0000, count_live_quads} * {5'b00000, count_record_quarter}) << 2;
    count_data_beats = 5'((count_words + 8'd7) >> 3);
    count_port_rows = (count_data_beats == 5'd0) ? 3'd1 : 3'((count_data_beats + 5'd3) >> 2);
  end

  // Port row p is complete once the last register's beat j_max is written, where j_max
  // counts the beats whose first record starts inside the row.
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      logic [8:0] row_end;
      row_end = 9'((p + 1) * 32);
      if ({1'b0, count_words} < row_end) begin
        row_end = {1'b0, count_words};
      end
      count_row_beat[p] = 2'd0;
      for (int j = 0; j < 3; j++) begin
        if ({1'b0, count_record_word[2*j+2]} < row_end) begin
          count_row_beat[p] = count_row_beat[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (!ready_valid | start) begin
      ready_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count_advance) begin
      ready_header <= {4'b0000, count_binding, count_port_rows, count_array, count_kind, count_live};
      ready_format <= count_format;
      case (count_format)
        COARSE, FINE: ready_registers <= 3'd1;
        COARSE_ARRAY, FINE_ARRAY: ready_registers <= 3'd2;
        EXPLICIT: ready_registers <= 3'd5;
        default: ready_registers <= 3'd6;
      endcase
      ready_quad_live <= count_quad_live;
      for (int q = 0; q < 8; q++) begin
        ready_record_row[q] <= count_record_word[q][7:3];
        ready_record_half[q] <= count_record_word[q][2];
        ready_record_rotated[q] <= count_record[q][0] & (count_format inside {FINE, COARSE_ARRAY, EXPLICIT});
      end
      ready_data_beats <= count_data_beats;
      ready_rows <= (count_data_beats == 5'd0) ? 5'd1 : count_data_beats;
      ready_last_words <= count_words[2:0];
      case (count_format)
        FINE, COARSE_ARRAY: ready_rotation <= 2'd1;
        EXPLICIT: ready_rotation <= 2'd2;
        default: ready_rotation <= 2'd0;
      endcase
      ready_row_beat <= count_row_beat;
      ready_helper <= ~count_live;
    end
  end

  // message start
  logic [8:0] rows_after_start;

  assign rows_after_start = {1'b0, rows_used} + {4'b0000, ready_rows};
  assign active_finishing = active_valid & plan_load & (active_register == active_last_register) & (active_beat == 2'd3);
  assign start = ready_valid & !message_slots_full & (rows_after_start <= 9'd128) & (!active_valid | active_finishing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_used <= 8'd0;
      allocate_row <= 7'd0;
    end else begin
      rows_used <= rows_used + (start ? {3'b000, ready_rows} : 8'd0) - (rows_release ? {3'b000, rows_release_count} : 8'd0);
      if (start) begin
        allocate_row <= allocate_row + {2'b00, ready_rows};
      end
    end
  end

  logic [SEQ_WIDTH-1:0] first_seq;

  assign first_seq = plan_seq + {{(SEQ_WIDTH-1){1'b0}}, plan_load};

  assign message_push = start;
  assign message_header = ready_header;
  assign message_data_beats = ready_data_beats;
  assign message_base_row = allocate_row;
  assign message_last_words = ready_last_words;
  assign message_rotation = ready_rotation;
  assign message_final_seq = first_seq + {{(SEQ_WIDTH-5){1'b0}}, ready_registers, 2'b00};
  assign message_row_beat = ready_row_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (start) begin
      active_valid <= 1'b1;
    end else if (active_finishing) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_format <= ready_format;
      active_last_register <= ready_registers;
      active_array <= ready_format inside {COARSE_ARRAY, FINE_ARRAY, EXPLICIT_ARRAY};
      active_helper <= ready_helper;
      active_quad_live <= ready_quad_live;
      for (int q = 0; q < 8; q++) begin
        active_record_row[q] <= allocate_row + {2'b00, ready_record_row[q]};
      end
      active_record_half <= ready_record_half;
      active_record_rotated <= ready_record_rotated;
    end
  end

  // beat walk
  assign plan_load = active_valid & (!beat_valid | beat_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_register <= 3'd0;
      active_beat <= 2'd0;
      plan_seq <= '0;
    end else if (plan_load) begin
      active_beat <= active_beat + 2'd1;
      plan_seq <= plan_seq + 1'b1;
      if (active_beat == 2'd3) begin
        active_register <= (active_register == active_last_register) ? 3'd0 : active_register + 3'd1;
      end
    end
  end

  // word positions of the planned beat
  logic [3:0]      plan_pair_live;
  logic [3:0][1:0] plan_pair_bank;
  logic [3:0][6:0] plan_pair_row;
  logic [7:0]      plan_word_valid;
  logic [7:0][7:0] plan_word_minuend;
  logic [7:0][7:0] plan_word_subtrahend;
  logic [7:0][1:0] plan_word_bank;
  logic [7:0]      plan_word_half;
  logic [7:0][6:0] plan_word_row;
  logic [3:0]      plan_word_count;
  logic [2:0]      plan_groups;

  always_comb begin
    logic [2:0] quad;
    logic [4:0] place;
    logic [2:0] words_per_quad;
    logic [3:0] slot;
    logic [3:0] lanes;
    logic [7:0] word_minuend [2][4];
    logic [7:0] word_subtrahend [2][4];
    logic [1:0] word_bank [2][4];
    logic       word_half [2][4];
    logic [6:0] word_row [2][4];

    for (int i = 0; i < 4; i++) begin
      quad = {active_beat, i[1]};
      place = {2'b00, active_record_half[quad], 2'b00} + pair_offset(active_format, active_register, i[0]);
      plan_pair_live[i] = active_quad_live[quad];
      plan_pair_row[i] = active_record_row[quad] + {5'b00000, place[4:3]};
      plan_pair_bank[i] = place[2:1] + {active_record_rotated[quad], 1'b0};
    end

    case (active_format)
      COARSE, COARSE_ARRAY: words_per_quad = 3'd2;
      FINE, FINE_ARRAY: words_per_quad = 3'd4;
      default: words_per_quad = 3'd0;
    endcase
    if (active_register > 3'd1) begin
      words_per_quad = 3'd0;
    end

    for (int h = 0; h < 2; h++) begin
      quad = {active_beat, h[0]};
      for (int w = 0; w < 4; w++) begin
        place = {2'b00, active_record_half[quad], 2'b00} + derivative_offset(active_format, active_register[0], w[1:0]);
        lanes = derivative_lanes(active_format, w[1:0]);
        word_minuend[h][w] = one_hot({h[0], lanes[3:2]});
        word_subtrahend[h][w] = one_hot({h[0], lanes[1:0]});
        word_row[h][w] = active_record_row[quad] + {5'b00000, place[4:3]};
        word_bank[h][w] = place[2:1] + {active_record_rotated[quad], 1'b0};
        word_half[h][w] = place[0];
      end
    end

    // dead quads leave no gap in the word list
    plan_word_valid = '0;
    plan_word_minuend = '0;
    plan_word_subtrahend = '0;
    plan_word_bank = '0;
    plan_word_half = '0;
    plan_word_row = '0;
    slot = 4'd0;
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 4; w++) begin
        if (active_quad_live[{active_beat, h[0]}] && (w < words_per_quad)) begin
          plan_word_valid[slot[2:0]] = 1'b1;
          plan_word_minuend[slot[2:0]] = word_minuend[h][w];
          plan_word_subtrahend[slot[2:0]] = word_subtrahend[h][w];
          plan_word_bank[slot[2:0]] = word_bank[h][w];
          plan_word_half[slot[2:0]] = word_half[h][w];
          plan_word_row[slot[2:0]] = word_row[h][w];
          slot = slot + 4'd1;
        end
      end
    end
    plan_word_count = slot;
    plan_groups = 3'((plan_word_count + 4'(SUBTRACTORS - 1)) / 4'(SUBTRACTORS));
  end

  // beat plan register
  logic plan_clk;

  qdp_clock_gate u_plan_gate (
    .clk(clk),
    .enable(plan_load),
    .scan_en(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (plan_load) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge plan_clk) begin
    beat_first <= (active_register == 3'd0) & (active_beat == 2'd0);
    beat_layer <= active_array & (active_register == active_last_register);
    beat_helper <= active_helper[8*active_beat +: 8];
    beat_pair_live <= plan_pair_live;
    beat_pair_bank <= plan_pair_bank;
    beat_pair_row <= plan_pair_row;
    beat_word_valid <= plan_word_valid;
    beat_word_minuend <= plan_word_minuend;
    beat_word_subtrahend <= plan_word_subtrahend;
    beat_word_bank <= plan_word_bank;
    beat_word_half <= plan_word_half;
    beat_word_row <= plan_word_row;
    beat_groups <= plan_groups;
  end

endmodule
