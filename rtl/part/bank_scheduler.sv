// Beat register, derivative queue and the per-bank choice of staging writes.
// An operand beat stays in the beat register until its live lane pairs are written and its
// derivative groups are issued; the first group goes to the subtractors straight from the
// incoming beat. Every cycle each bank takes one row, the beat's lane pairs first and then the
// queue groups oldest first, and every pending word of that bank row is written with it. A beat
// without derivative groups lets the groups of older messages go ahead of its lanes, so that
// explicit and layer beats do not hold back the completion of the message before.
module bank_scheduler #(
  parameter int SUBTRACTORS = 4,
  parameter int SEQ_WIDTH = 10,
  parameter int TAG_WIDTH = SEQ_WIDTH + 11 * SUBTRACTORS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 plan_valid,
  output logic                                 plan_taken,
  input  logic                                 plan_first,
  input  logic                                 plan_layer,
  input  logic [7:0]                           plan_helper,
  input  logic [3:0]                           plan_pair_live,
  input  logic [3:0][1:0]                      plan_pair_bank,
  input  logic [3:0][6:0]                      plan_pair_row,
  input  logic [7:0]                           plan_word_valid,
  input  logic [7:0][7:0]                      plan_word_minuend,
  input  logic [7:0][7:0]                      plan_word_subtrahend,
  input  logic [7:0][1:0]                      plan_word_bank,
  input  logic [7:0]                           plan_word_half,
  input  logic [7:0][6:0]                      plan_word_row,
  input  logic [2:0]                           plan_groups,

  input  logic                                 opnd_valid,
  input  logic [7:0][31:0]                     opnd_data,
  input  logic [7:0][31:0]                     layer_data,
  output logic                                 opnd_ready,

  output logic                                 advance,
  output logic                                 issue_valid,
  output logic [SUBTRACTORS-1:0][31:0]         issue_minuend,
  output logic [SUBTRACTORS-1:0][31:0]         issue_subtrahend,
  output logic [TAG_WIDTH-1:0]                 issue_tag,
  input  logic                                 result_valid,
  input  logic [SUBTRACTORS-1:0][31:0]         result_difference,
  input  logic [TAG_WIDTH-1:0]                 result_tag,

  output logic [7:0][31:0]                     lane_data,
  output logic [3*SUBTRACTORS-1:0][31:0]       queue_words,
  output logic [3:0][1:0][3:0]                 lane_select,
  output logic [3:0]                           lane_write,
  output logic [3:0][1:0][3*SUBTRACTORS-1:0]   queue_select,
  output logic [3:0]                           write_enable,
  output logic [3:0][6:0]                      write_row,
  output logic [3:0][1:0]                      write_half,

  input  logic [SEQ_WIDTH-1:0]                 need_seq,
  output logic                                 need_written
);

  localparam int GROUPS = (8 + SUBTRACTORS - 1) / SUBTRACTORS;
  localparam int ENTRIES = 3;

  function automatic logic seq_after(input logic [SEQ_WIDTH-1:0] seq, input logic [SEQ_WIDTH-1:0] reference);
    logic [SEQ_WIDTH-1:0] distance;
    distance = seq - reference;
    return (distance != '0) & !distance[SEQ_WIDTH-1];
  endfunction

  // beat register
  logic                  beat_full;
  logic [3:0]            beat_pending;
  logic [2:0]            beat_left;
  logic [2:0]            beat_pointer;
  logic [SEQ_WIDTH-1:0]  beat_seq;
  logic [SEQ_WIDTH-1:0]  message_seq;
  logic                  beat_grouped;
  logic                  beat_done;
  logic                  beat_has_groups;
  logic                  beat_issue;
  logic                  incoming_issue;
  logic                  beat_load;
  logic [SEQ_WIDTH-1:0]  load_seq;
  logic [7:0][31:0]      beat_lane;
  logic [7:0]            beat_helper;
  logic [3:0][3:0]       beat_pair_bank;
  logic [3:0][6:0]       beat_pair_row;
  logic [7:0]            beat_word_valid;
  logic [7:0][7:0]       beat_word_minuend;
  logic [7:0][7:0]       beat_word_subtrahend;
  logic [7:0][1:0]       beat_word_bank;
  logic [7:0]            beat_word_half;
  logic [7:0][6:0]       beat_word_row;

  // derivative queue
  logic [ENTRIES-1:0][SUBTRACTORS-1:0]        queue_pending;
  logic [ENTRIES-1:0]                         queue_older_message;
  logic [ENTRIES-1:0][ENTRIES-1:0]            queue_older;
  logic [ENTRIES-1:0][SEQ_WIDTH-1:0]          queue_seq;
  logic [ENTRIES-1:0][SUBTRACTORS-1:0][31:0]  queue_data;
  logic [ENTRIES-1:0][SUBTRACTORS-1:0][3:0]   queue_bank;
  logic [ENTRIES-1:0][SUBTRACTORS-1:0]        queue_half;
  logic [ENTRIES-1:0][SUBTRACTORS-1:0][6:0]   queue_row;

  // queue requests
  logic [3:0][ENTRIES-1:0][SUBTRACTORS-1:0] queue_request;
  logic [3:0][ENTRIES-1:0]                  queue_entry_request;
  logic [3:0]                               lane_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SUBTRACTORS; s++) begin
          queue_request[b][e][s] = queue_pending[e][s] & queue_bank[e][s][b];
        end
        queue_entry_request[b][e] = |queue_request[b][e];
      end
      lane_blocked[b] = !beat_grouped & |(queue_entry_request[b] & queue_older_message);
    end
  end

  // lane pair grants
  logic [3:0]      pair_conflict;
  logic [3:0]      pair_grant;
  logic [3:0][3:0] lane_request;
  logic [3:0]      lane_any;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_conflict[i] = |(beat_pair_bank[i] & lane_blocked);
      for (int k = 0; k < i; k++) begin
        pair_conflict[i] = pair_conflict[i] | (beat_pending[k] & |(beat_pair_bank[k] & beat_pair_bank[i]));
      end
      pair_grant[i] = beat_pending[i] & !pair_conflict[i];
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        lane_request[b][i] = pair_grant[i] & beat_pair_bank[i][b];
      end
      lane_any[b] = |lane_request[b];
    end
  end

  // queue grants
  // Each bank takes the row of its first request, oldest entry first. Row equality between queued
  // words is registered when a group is pushed, so a word's grant is an AND-OR of registered
  // matches instead of a row mux and compare.
  localparam int WORDS = ENTRIES * SUBTRACTORS;

  logic [WORDS-1:0][WORDS-1:0]              same_row;
  logic [3:0][ENTRIES-1:0][SUBTRACTORS-1:0] queue_first;
  logic [3:0][6:0]                          queue_row_pick;
  logic [3:0][ENTRIES-1:0][SUBTRACTORS-1:0] queue_match;
  logic [3:0][ENTRIES-1:0][SUBTRACTORS-1:0] queue_grant_bank;
  logic [ENTRIES-1:0][SUBTRACTORS-1:0]      queue_grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_row_pick[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        logic blocked;
        blocked = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            blocked = blocked | (queue_older[f][e] & queue_entry_request[b][f]);
          end
        end
        for (int s = 0; s < SUBTRACTORS; s++) begin
          queue_first[b][e][s] = queue_request[b][e][s] & !blocked;
          for (int k = 0; k < s; k++) begin
            queue_first[b][e][s] = queue_first[b][e][s] & !queue_request[b][e][k];
          end
          queue_row_pick[b] = queue_row_pick[b] | (queue_first[b][e][s] ? queue_row[e][s] : 7'd0);
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SUBTRACTORS; s++) begin
          int   w;
          logic shared;
          w = e * SUBTRACTORS + s;
          shared = queue_first[b][e][s];
          for (int v = 0; v < WORDS; v++) begin
            if (v != w) begin
              shared = shared | (queue_first[b][v / SUBTRACTORS][v % SUBTRACTORS] & same_row[w][v]);
            end
          end
          queue_match[b][e][s] = queue_request[b][e][s] & shared;
        end
      end
    end

    queue_grant = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SUBTRACTORS; s++) begin
          queue_grant_bank[b][e][s] = queue_match[b][e][s] & !lane_any[b];
          queue_grant[e][s] = queue_grant[e][s] | queue_grant_bank[b][e][s];
        end
      end
    end
  end

  // bank writes and crossbar selects
  // The queue selects leave out the lane grants, which come late, and lane_write makes the final
  // choice between lane and queue words in the crossbar.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = lane_any[b] | (|queue_entry_request[b]);
      write_row[b] = queue_row_pick[b];
      if (lane_any[b]) begin
        write_row[b] = '0;
        for (int i = 0; i < 4; i++) begin
          write_row[b] = write_row[b] | (lane_request[b][i] ? beat_pair_row[i] : 7'd0);
        end
      end
      for (int h = 0; h < 2; h++) begin
        write_half[b][h] = lane_any[b];
        for (int i = 0; i < 4; i++) begin
          lane_select[b][h][i] = lane_request[b][i] & !beat_helper[2*i+h];
        end
        for (int e = 0; e < ENTRIES; e++) begin
          for (int s = 0; s < SUBTRACTORS; s++) begin
            queue_select[b][h][e*SUBTRACTORS+s] = queue_match[b][e][s] & (queue_half[e][s] == h[0]);
            write_half[b][h] = write_half[b][h] | queue_select[b][h][e*SUBTRACTORS+s];
          end
        end
      end
    end
  end

  assign lane_write = lane_any;
  assign lane_data = beat_lane;
  assign queue_words = queue_data;

  // queue room
  // The subtractors may advance into an entry that is written out in this cycle, which the rates
  // need. Whether an entry would be written out is found from registered terms beside the lane
  // grants, so only lane_any arrives late on the way to advance.
  logic [ENTRIES-1:0][SUBTRACTORS-1:0] queue_pending_next;
  logic [ENTRIES-1:0]                  entry_clear;
  logic [ENTRIES-1:0][3:0]             entry_banks;
  logic [ENTRIES-1:0]                  queue_free;
  logic [ENTRIES-1:0]                  queue_push;
  logic                                push;

  always_comb begin
    logic taken;
    queue_pending_next = queue_pending & ~queue_grant;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_clear[e] = 1'b1;
      for (int s = 0; s < SUBTRACTORS; s++) begin
        logic matched;
        matched = 1'b0;
        for (int b = 0; b < 4; b++) begin
          matched = matched | queue_match[b][e][s];
        end
        entry_clear[e] = entry_clear[e] & (!queue_pending[e][s] | matched);
      end
      for (int b = 0; b < 4; b++) begin
        entry_banks[e][b] = queue_entry_request[b][e];
      end
      queue_free[e] = entry_clear[e] & !(|(entry_banks[e] & lane_any));
    end
    advance = !result_valid | (|queue_free);
    push = result_valid & advance;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      queue_push[e] = push & queue_free[e] & !taken;
      taken = taken | queue_free[e];
    end
  end

  // An entry is marked older once a later message starts in the beat register, which keeps the
  // sequence compare off the arbitration path.
  logic message_load;

  assign message_load = beat_load & plan_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_pending <= '0;
      queue_older <= '0;
      queue_older_message <= '0;
    end else begin
      queue_pending <= queue_pending_next;
      for (int e = 0; e < ENTRIES; e++) begin
        queue_older_message[e] <= queue_older_message[e] | message_load;
        if (queue_push[e]) begin
          queue_older_message[e] <= message_load | seq_after(message_seq, result_tag[SEQ_WIDTH-1:0]);
          for (int s = 0; s < SUBTRACTORS; s++) begin
            queue_pending[e][s] <= result_tag[SEQ_WIDTH + 11*s + 10];
          end
          for (int f = 0; f < ENTRIES; f++) begin
            queue_older[e][f] <= 1'b0;
            if (f != e) begin
              queue_older[f][e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // row matches of the result group, against itself and the other entries
  // Every entry that is free after this cycle takes the matches of the result group, not only the
  // one it is pushed into, to keep the push decision off these enables. The matches of an entry
  // are only read while it is pending, and it is pending only after a push has rewritten them.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (queue_free[e]) begin
        for (int s = 0; s < SUBTRACTORS; s++) begin
          for (int v = 0; v < WORDS; v++) begin
            int         w;
            logic [6:0] row;
            logic [6:0] other_row;
            w = e * SUBTRACTORS + s;
            row = result_tag[SEQ_WIDTH + 11*s +: 7];
            other_row = queue_row[v / SUBTRACTORS][v % SUBTRACTORS];
            if (v / SUBTRACTORS == e) begin
              other_row = result_tag[SEQ_WIDTH + 11*(v % SUBTRACTORS) +: 7];
            end
            if (v != w) begin
              same_row[w][v] <= row == other_row;
              same_row[v][w] <= row == other_row;
            end
          end
        end
      end
    end
  end

  // The queue entries load by enable rather than by clock gate, because queue_push settles late
  // in the cycle and a clock gate is clocked ahead of its registers by its own delay.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [SEQ_WIDTH-1:0]           entry_seq;
    logic [SUBTRACTORS-1:0][31:0]   entry_data;
    logic [SUBTRACTORS-1:0][3:0]    entry_bank;
    logic [SUBTRACTORS-1:0]         entry_half;
    logic [SUBTRACTORS-1:0][6:0]    entry_row;

    always_ff @(posedge clk) begin
      if (queue_push[e]) begin
        entry_seq <= result_tag[SEQ_WIDTH-1:0];
        for (int s = 0; s < SUBTRACTORS; s++) begin
          entry_data[s] <= result_difference[s];
          entry_row[s] <= result_tag[SEQ_WIDTH + 11*s +: 7];
          entry_half[s] <= result_tag[SEQ_WIDTH + 11*s + 7];
          entry_bank[s] <= 4'b0001 << result_tag[SEQ_WIDTH + 11*s + 8 +: 2];
        end
      end
    end

    assign queue_seq[e] = entry_seq;
    assign queue_data[e] = entry_data;
    assign queue_bank[e] = entry_bank;
    assign queue_half[e] = entry_half;
    assign queue_row[e] = entry_row;
  end

  // beat load
  assign beat_done = beat_full & ((beat_pending & ~pair_grant) == 4'b0000) & (beat_left == 3'd0);
  assign opnd_ready = plan_valid & (!beat_full | beat_done);
  assign beat_load = opnd_ready & opnd_valid;
  assign plan_taken = beat_load;

  assign beat_issue = beat_has_groups & advance;
  assign incoming_issue = !beat_has_groups & beat_load & (plan_groups != 3'd0) & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      beat_pending <= 4'b0000;
      beat_left <= 3'd0;
      beat_pointer <= 3'd0;
      load_seq <= '0;
    end else if (beat_load) begin
      beat_full <= 1'b1;
      beat_pending <= plan_pair_live;
      beat_left <= plan_groups - {2'b00, incoming_issue};
      beat_pointer <= {2'b00, incoming_issue};
      load_seq <= load_seq + 1'b1;
    end else begin
      beat_pending <= beat_pending & ~pair_grant;
      if (beat_done) begin
        beat_full <= 1'b0;
      end
      if (beat_issue) begin
        beat_left <= beat_left - 3'd1;
        beat_pointer <= beat_pointer + 3'd1;
      end
    end
  end

  // groups left in the beat register
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_has_groups <= 1'b0;
    end else if (beat_load) begin
      beat_has_groups <= plan_groups != {2'b00, incoming_issue};
    end else if (beat_issue) begin
      beat_has_groups <= beat_left != 3'd1;
    end
  end

  // Copies of beat_has_groups, one for each operand lane and one for each subtractor's selects.
  // The single register reached the lane muxes through a buffer tree whose far wire cost 100 ps
  // at the slow corner. The keep attribute stops synthesis from merging the copies with it.
  logic [7:0]             lane_has_groups;
  logic [SUBTRACTORS-1:0] select_has_groups;

  for (genvar i = 0; i < 8 + SUBTRACTORS; i++) begin : g_has_groups
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else if (beat_load) begin
        copy <= plan_groups != {2'b00, incoming_issue};
      end else if (beat_issue) begin
        copy <= beat_left != 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (copy == beat_has_groups);
      end
    end

    if (i < 8) begin : g_lane
      assign lane_has_groups[i] = copy;
    end else begin : g_select
      assign select_has_groups[i - 8] = copy;
    end
  end

  // lane selects of the next group in the beat register
  // The selects of the group at beat_pointer are registered, so that the issue mux in front of the
  // subtractors is steered by flops.
  logic [SUBTRACTORS-1:0][7:0] group_minuend_select;
  logic [SUBTRACTORS-1:0][7:0] group_subtrahend_select;

  function automatic logic [7:0] word_select(input logic [7:0][7:0] select, input int group, input int lane);
    return group * SUBTRACTORS + lane < 8 ? select[(group * SUBTRACTORS + lane) % 8] : 8'd0;
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBTRACTORS; s++) begin
      if (beat_load) begin
        group_minuend_select[s] <= word_select(plan_word_minuend, incoming_issue ? 1 : 0, s);
        group_subtrahend_select[s] <= word_select(plan_word_subtrahend, incoming_issue ? 1 : 0, s);
      end else if (beat_issue) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (beat_pointer == 3'(g)) begin
            group_minuend_select[s] <= word_select(beat_word_minuend, g + 1, s);
            group_subtrahend_select[s] <= word_select(beat_word_subtrahend, g + 1, s);
          end
        end
      end
    end
  end

  logic beat_clk;

  qdp_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_seq <= load_seq;
    if (plan_first) begin
      message_seq <= load_seq;
    end
    beat_grouped <= plan_groups != 3'd0;
    beat_lane <= plan_layer ? layer_data : opnd_data;
    beat_helper <= plan_helper;
    for (int i = 0; i < 4; i++) begin
      beat_pair_bank[i] <= 4'b0001 << plan_pair_bank[i];
    end
    beat_pair_row <= plan_pair_row;
    beat_word_valid <= plan_word_valid;
    beat_word_minuend <= plan_word_minuend;
    beat_word_subtrahend <= plan_word_subtrahend;
    beat_word_bank <= plan_word_bank;
    beat_word_half <= plan_word_half;
    beat_word_row <= plan_word_row;
  end

  // derivative issue, from the beat register or the incoming beat
  always_comb begin
    issue_valid = beat_issue | incoming_issue;
    issue_tag = '0;
    issue_tag[SEQ_WIDTH-1:0] = beat_has_groups ? beat_seq : load_seq;
    for (int s = 0; s < SUBTRACTORS; s++) begin
      logic       word_valid;
      logic [7:0] minuend_lane;
      logic [7:0] subtrahend_lane;
      logic [1:0] word_bank;
      logic       word_half;
      logic [6:0] word_row;
      logic [7:0][31:0] lanes;

      word_valid = s < 8 ? plan_word_valid[s % 8] : 1'b0;
      minuend_lane = plan_word_minuend[s % 8];
      subtrahend_lane = plan_word_subtrahend[s % 8];
      word_bank = plan_word_bank[s % 8];
      word_half = plan_word_half[s % 8];
      word_row = plan_word_row[s % 8];
      for (int i = 0; i < 8; i++) begin
        lanes[i] = lane_has_groups[i] ? beat_lane[i] : opnd_data[i];
      end
      if (select_has_groups[s]) begin
        word_valid = 1'b0;
        word_bank = '0;
        word_half = 1'b0;
        word_row = '0;
        minuend_lane = group_minuend_select[s];
        subtrahend_lane = group_subtrahend_select[s];
        for (int g = 0; g < GROUPS; g++) begin
          if ((beat_pointer == 3'(g)) && (g * SUBTRACTORS + s < 8)) begin
            word_valid = beat_word_valid[(g * SUBTRACTORS + s) % 8];
            word_bank = beat_word_bank[(g * SUBTRACTORS + s) % 8];
            word_half = beat_word_half[(g * SUBTRACTORS + s) % 8];
            word_row = beat_word_row[(g * SUBTRACTORS + s) % 8];
          end
        end
      end

      issue_minuend[s] = '0;
      issue_subtrahend[s] = '0;
      for (int i = 0; i < 8; i++) begin
        issue_minuend[s] = issue_minuend[s] | (minuend_lane[i] ? lanes[i] : 32'd0);
        issue_subtrahend[s] = issue_subtrahend[s] | (subtrahend_lane[i] ? lanes[i] : 32'd0);
      end
      issue_tag[SEQ_WIDTH + 11*s +: 11] = {word_valid, word_bank, word_half, word_row};
    end
  end

  // subtractor stages ahead of the result
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic [SEQ_WIDTH-1:0] stage1_seq;
  logic [SEQ_WIDTH-1:0] stage2_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_seq <= issue_tag[SEQ_WIDTH-1:0];
      stage2_seq <= stage1_seq;
    end
  end

  // A port row may be read once no word of a beat up to need_seq is still on its way.
  always_comb begin
    logic beat_busy;
    beat_busy = beat_full & ((beat_pending != 4'b0000) | (beat_left != 3'd0));
    need_written = seq_after(load_seq, need_seq);
    need_written = need_written & (!beat_busy | seq_after(beat_seq, need_seq));
    need_written = need_written & (!stage1_valid | seq_after(stage1_seq, need_seq));
    need_written = need_written & (!stage2_valid | seq_after(stage2_seq, need_seq));
    need_written = need_written & (!result_valid | seq_after(result_tag[SEQ_WIDTH-1:0], need_seq));
    for (int e = 0; e < ENTRIES; e++) begin
      need_written = need_written & (!(|queue_pending[e]) | seq_after(queue_seq[e], need_seq));
    end
  end

endmodule
