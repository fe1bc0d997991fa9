// Sends the staged messages in order, one port row of four link beats at a time.
// Each message waits in a 16-entry slot FIFO; a port row starts when its last contributing
// operand beat has been written, a row credit is held (and a header credit for the first
// row), and then goes out as four back-to-back beats. Staging rows are read one cycle ahead
// of the output register, turned back from their bank rotation and cut to the message words.
module link_tx #(
  parameter int SEQ_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  message_push,
  input  logic [63:0]           message_header,
  input  logic [4:0]            message_data_beats,
  input  logic [6:0]            message_base_row,
  input  logic [2:0]            message_last_words,
  input  logic [1:0]            message_rotation,
  input  logic [SEQ_WIDTH-1:0]  message_final_seq,
  input  logic [6:0][1:0]       message_row_beat,
  output logic                  message_slots_full,
  output logic                  rows_release,
  output logic [4:0]            rows_release_count,

  output logic [SEQ_WIDTH-1:0]  need_seq,
  input  logic                  need_written,

  output logic                  read_enable,
  output logic [6:0]            read_address,
  input  logic [3:0][63:0]      read_data,

  output logic                  link_valid,
  output logic                  link_first,
  output logic                  link_last,
  output logic [63:0]           link_header,
  output logic [255:0]          link_data,
  input  logic                  link_credit,
  input  logic                  link_hdr_credit
);

  localparam int SLOTS = 16;

  function automatic logic beat_rotated(input logic [1:0] rotation, input logic [4:0] beat);
    logic rotated;
    rotated = 1'b0;
    if (rotation == 2'd1) begin
      rotated = beat[1];
    end else if (rotation == 2'd2) begin
      for (int i = 0; i < 32; i++) begin
        if (beat == 5'(i)) begin
          rotated = ((i / 3) % 2) == 1;
        end
      end
    end
    return rotated;
  endfunction

  // message slots
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][63:0]           slot_header;
  logic [SLOTS-1:0][4:0]            slot_data_beats;
  logic [SLOTS-1:0][6:0]            slot_base_row;
  logic [SLOTS-1:0][2:0]            slot_last_words;
  logic [SLOTS-1:0][1:0]            slot_rotation;
  logic [SLOTS-1:0][SEQ_WIDTH-1:0]  slot_final_seq;
  logic [SLOTS-1:0][6:0][1:0]       slot_row_beat;
  logic [3:0]                       slot_tail;
  logic [3:0]                       slot_head;
  logic [4:0]                       slot_count;
  logic                             message_done;

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    logic                  slot_clk;
    logic [63:0]           header;
    logic [4:0]            data_beats;
    logic [6:0]            base_row;
    logic [2:0]            last_words;
    logic [1:0]            rotation;
    logic [SEQ_WIDTH-1:0]  final_seq;
    logic [6:0][1:0]       row_beat;

    qdp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(message_push & (slot_tail == 4'(m))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      header <= message_header;
      data_beats <= message_data_beats;
      base_row <= message_base_row;
      last_words <= message_last_words;
      rotation <= message_rotation;
      final_seq <= message_final_seq;
      row_beat <= message_row_beat;
    end

    assign slot_header[m] = header;
    assign slot_data_beats[m] = data_beats;
    assign slot_base_row[m] = base_row;
    assign slot_last_words[m] = last_words;
    assign slot_rotation[m] = rotation;
    assign slot_final_seq[m] = final_seq;
    assign slot_row_beat[m] = row_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_tail <= 4'd0;
      slot_head <= 4'd0;
      slot_count <= 5'd0;
    end else begin
      if (message_push) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= slot_tail + 4'd1;
      end
      if (message_done) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= slot_head + 4'd1;
      end
      slot_count <= slot_count + {4'd0, message_push} - {4'd0, message_done};
    end
  end

  assign message_slots_full = slot_count == 5'(SLOTS);
  assign rows_release = message_done;
  assign rows_release_count = (slot_data_beats[slot_head] == 5'd0) ? 5'd1 : slot_data_beats[slot_head];

  // next port row, recomputed every cycle from its pointer
  logic [3:0]       plan_message;
  logic [2:0]       plan_row;
  logic             plan_ready;
  logic             plan_first_row;
  logic             plan_last_row;
  logic [6:0]       plan_address;
  logic [3:0]       plan_data;
  logic [3:0][7:0]  plan_keep;
  logic [3:0]       plan_rotate;

  // need_seq takes two register stages, one for the slot mux and one for the add, so plan_ready
  // is delayed by the same two stages to qualify it. A row start keeps the row busy for three
  // cycles, which covers the extra stage after every pointer move.
  logic                  plan_slot_valid;
  logic [SEQ_WIDTH-1:0]  need_base;
  logic [1:0]            need_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_slot_valid <= 1'b0;
      plan_ready <= 1'b0;
    end else begin
      plan_slot_valid <= slot_valid[plan_message];
      plan_ready <= plan_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    need_base <= slot_final_seq[plan_message];
    need_offset <= slot_row_beat[plan_message][plan_row];
    need_seq <= need_base + {{(SEQ_WIDTH-2){1'b0}}, need_offset};
  end

  always_ff @(posedge clk) begin
    logic [4:0] data_beats;
    logic [4:0] first_beat;
    logic [4:0] beat;
    logic [2:0] last_words;

    data_beats = slot_data_beats[plan_message];
    last_words = slot_last_words[plan_message];
    first_beat = {plan_row, 2'b00};
    plan_first_row <= plan_row == 3'd0;
    plan_last_row <= plan_row == (slot_header[plan_message][37:35] - 3'd1);
    plan_address <= slot_base_row[plan_message] + {2'b00, first_beat};
    for (int k = 0; k < 4; k++) begin
      beat = first_beat + 5'(k);
      plan_data[k] <= beat < data_beats;
      plan_keep[k] <= 8'hff;
      if ((beat == data_beats - 5'd1) && (last_words != 3'd0)) begin
        plan_keep[k] <= ~(8'hff << last_words);
      end
      plan_rotate[k] <= beat_rotated(slot_rotation[plan_message], beat);
    end
  end

  // row start
  logic [4:0]       row_credits;
  logic [2:0]       header_credits;
  logic [1:0]       row_remaining;
  logic [1:0]       row_beat;
  logic [6:0]       row_address;
  logic [3:0]       row_data;
  logic [3:0][7:0]  row_keep;
  logic [3:0]       row_rotate;
  logic             row_last;
  logic             row_busy;
  logic             row_written;
  logic             start;

  // The completion check is registered to keep it off the read enable. A row found written in
  // one cycle had its last bank write by the end of that cycle, so the read in the next cycle
  // never meets a write. need_seq and plan_ready come from the same pointer state, so plan_ready
  // qualifies the check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_written <= 1'b0;
    end else begin
      row_written <= need_written & plan_ready;
    end
  end

  assign row_busy = row_remaining != 2'd0;
  assign start = !row_busy & plan_ready & (row_credits != 5'd0) & (!plan_first_row | (header_credits != 3'd0))
               & (!plan_data[0] | row_written);
  assign message_done = row_busy & (row_beat == 2'd3) & row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_remaining <= 2'd0;
      row_beat <= 2'd0;
      plan_message <= 4'd0;
      plan_row <= 3'd0;
      row_credits <= 5'd16;
      header_credits <= 3'd4;
    end else begin
      row_credits <= row_credits - {4'd0, start} + {4'd0, link_credit};
      header_credits <= header_credits - {2'd0, start & plan_first_row} + {2'd0, link_hdr_credit};
      if (start) begin
        row_remaining <= 2'd3;
        row_beat <= 2'd1;
        if (plan_last_row) begin
          plan_message <= plan_message + 4'd1;
          plan_row <= 3'd0;
        end else begin
          plan_row <= plan_row + 3'd1;
        end
      end else if (row_busy) begin
        row_remaining <= row_remaining - 2'd1;
        row_beat <= row_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_address <= plan_address + 7'd1;
      row_data <= plan_data;
      row_keep <= plan_keep;
      row_rotate <= plan_rotate;
      row_last <= plan_last_row;
    end else if (row_busy) begin
      row_address <= row_address + 7'd1;
    end
  end

  assign read_enable = start ? plan_data[0] : (row_busy & row_data[row_beat]);
  assign read_address = row_busy ? row_address : plan_address;

  // read stage
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic       stage_read;
  logic       stage_rotate;
  logic [7:0] stage_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start | row_busy;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= start & plan_first_row;
    stage_last <= message_done;
    stage_read <= read_enable;
    stage_rotate <= start ? plan_rotate[0] : row_rotate[row_beat];
    stage_keep <= start ? plan_keep[0] : row_keep[row_beat];
  end

  // link register
  logic [255:0] beat_words;
  logic [255:0] beat_keep;

  always_comb begin
    beat_words = stage_rotate ? {read_data[1], read_data[0], read_data[3], read_data[2]} : read_data;
    for (int w = 0; w < 8; w++) begin
      beat_keep[32*w +: 32] = {32{stage_keep[w]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_last <= 1'b0;
    end else begin
      link_valid <= stage_valid;
      link_first <= stage_valid & stage_first;
      link_last <= stage_valid & stage_last;
    end
  end

  always_ff @(posedge clk) begin
    link_header <= (stage_valid & stage_first) ? slot_header[slot_head] : 64'd0;
    link_data <= (stage_valid & stage_read) ? (beat_words & beat_keep) : 256'd0;
  end

endmodule
