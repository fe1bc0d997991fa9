// One partition of Tyrone-QDP: operand beats of one sub-core in, staged sampler messages out on its link.
module qdp_part #(
  parameter int SUBTRACTORS = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  input  logic         opnd_valid,
  input  logic [255:0] opnd_data,
  output logic         opnd_ready,

  output logic         link_valid,
  output logic         link_first,
  output logic         link_last,
  output logic [63:0]  link_header,
  output logic [255:0] link_data,
  output logic         issue_valid,
  input  logic         link_credit,
  input  logic         link_hdr_credit,

  input  logic         cfg_default_fine,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SEQ_WIDTH = 10;
  localparam int TAG_WIDTH = SEQ_WIDTH + 11 * SUBTRACTORS;

  // partition reset
  logic rst_q_n;
  logic part_rst_n;

  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
  end

  assign part_rst_n = test_mode ? rst_n : rst_q_n;

  // Scan chains are stitched in the netlist after placement.
  assign scan_out = 8'h00;

  // ingress
  logic         desc_out_valid;
  logic [63:0]  desc_out_data;
  logic         desc_out_ready;
  logic         opnd_out_valid;
  logic [255:0] opnd_out_data;
  logic         opnd_out_ready;

  part_ingress u_ingress (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .opnd_valid(opnd_valid),
    .opnd_data(opnd_data),
    .opnd_ready(opnd_ready),
    .issue_valid(issue_valid),
    .desc_out_valid(desc_out_valid),
    .desc_out_data(desc_out_data),
    .desc_out_ready(desc_out_ready),
    .opnd_out_valid(opnd_out_valid),
    .opnd_out_data(opnd_out_data),
    .opnd_out_ready(opnd_out_ready)
  );

  // sequencer
  logic                  message_push;
  logic [63:0]           message_header;
  logic [4:0]            message_data_beats;
  logic [6:0]            message_base_row;
  logic [2:0]            message_last_words;
  logic [1:0]            message_rotation;
  logic [SEQ_WIDTH-1:0]  message_final_seq;
  logic [6:0][1:0]       message_row_beat;
  logic                  message_slots_full;
  logic                  rows_release;
  logic [4:0]            rows_release_count;

  logic                  plan_valid;
  logic                  plan_taken;
  logic                  plan_first;
  logic                  plan_layer;
  logic [7:0]            plan_helper;
  logic [3:0]            plan_pair_live;
  logic [3:0][1:0]       plan_pair_bank;
  logic [3:0][6:0]       plan_pair_row;
  logic [7:0]            plan_word_valid;
  logic [7:0][7:0]       plan_word_minuend;
  logic [7:0][7:0]       plan_word_subtrahend;
  logic [7:0][1:0]       plan_word_bank;
  logic [7:0]            plan_word_half;
  logic [7:0][6:0]       plan_word_row;
  logic [2:0]            plan_groups;

  part_sequencer #(
    .SUBTRACTORS(SUBTRACTORS),
    .SEQ_WIDTH(SEQ_WIDTH)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .cfg_default_fine(cfg_default_fine),
    .desc_valid(desc_out_valid),
    .desc_data(desc_out_data),
    .desc_ready(desc_out_ready),
    .message_push(message_push),
    .message_header(message_header),
    .message_data_beats(message_data_beats),
    .message_base_row(message_base_row),
    .message_last_words(message_last_words),
    .message_rotation(message_rotation),
    .message_final_seq(message_final_seq),
    .message_row_beat(message_row_beat),
    .message_slots_full(message_slots_full),
    .rows_release(rows_release),
    .rows_release_count(rows_release_count),
    .beat_valid(plan_valid),
    .beat_taken(plan_taken),
    .beat_first(plan_first),
    .beat_layer(plan_layer),
    .beat_helper(plan_helper),
    .beat_pair_live(plan_pair_live),
    .beat_pair_bank(plan_pair_bank),
    .beat_pair_row(plan_pair_row),
    .beat_word_valid(plan_word_valid),
    .beat_word_minuend(plan_word_minuend),
    .beat_word_subtrahend(plan_word_subtrahend),
    .beat_word_bank(plan_word_bank),
    .beat_word_half(plan_word_half),
    .beat_word_row(plan_word_row),
    .beat_groups(plan_groups)
  );

  // layer conversion
  logic [255:0] layer_data;

  layer_convert u_layer (
    .operand(opnd_out_data),
    .layer(layer_data)
  );

  // beat register, derivative queue and bank arbitration
  logic                               advance;
  logic                               deriv_issue_valid;
  logic [SUBTRACTORS*32-1:0]          issue_minuend;
  logic [SUBTRACTORS*32-1:0]          issue_subtrahend;
  logic [TAG_WIDTH-1:0]               issue_tag;
  logic                               result_valid;
  logic [SUBTRACTORS*32-1:0]          result_difference;
  logic [TAG_WIDTH-1:0]               result_tag;

  logic [7:0][31:0]                   lane_data;
  logic [3*SUBTRACTORS-1:0][31:0]     queue_words;
  logic [3:0][1:0][3:0]               lane_select;
  logic [3:0][1:0][3*SUBTRACTORS-1:0] queue_select;
  logic [3:0]                         lane_write;
  logic [3:0]                         write_enable;
  logic [3:0][6:0]                    write_row;
  logic [3:0][1:0]                    write_half;
  logic [SEQ_WIDTH-1:0]               need_seq;
  logic                               need_written;

  bank_scheduler #(
    .SUBTRACTORS(SUBTRACTORS),
    .SEQ_WIDTH(SEQ_WIDTH),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_scheduler (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .plan_valid(plan_valid),
    .plan_taken(plan_taken),
    .plan_first(plan_first),
    .plan_layer(plan_layer),
    .plan_helper(plan_helper),
    .plan_pair_live(plan_pair_live),
    .plan_pair_bank(plan_pair_bank),
    .plan_pair_row(plan_pair_row),
    .plan_word_valid(plan_word_valid),
    .plan_word_minuend(plan_word_minuend),
    .plan_word_subtrahend(plan_word_subtrahend),
    .plan_word_bank(plan_word_bank),
    .plan_word_half(plan_word_half),
    .plan_word_row(plan_word_row),
    .plan_groups(plan_groups),
    .opnd_valid(opnd_out_valid),
    .opnd_data(opnd_out_data),
    .layer_data(layer_data),
    .opnd_ready(opnd_out_ready),
    .advance(advance),
    .issue_valid(deriv_issue_valid),
    .issue_minuend(issue_minuend),
    .issue_subtrahend(issue_subtrahend),
    .issue_tag(issue_tag),
    .result_valid(result_valid),
    .result_difference(result_difference),
    .result_tag(result_tag),
    .lane_data(lane_data),
    .queue_words(queue_words),
    .lane_select(lane_select),
    .queue_select(queue_select),
    .lane_write(lane_write),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_half(write_half),
    .need_seq(need_seq),
    .need_written(need_written)
  );

  deriv_unit #(
    .SUBTRACTORS(SUBTRACTORS),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_deriv (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .advance(advance),
    .issue_valid(deriv_issue_valid),
    .issue_minuend(issue_minuend),
    .issue_subtrahend(issue_subtrahend),
    .issue_tag(issue_tag),
    .result_valid(result_valid),
    .result_difference(result_difference),
    .result_tag(result_tag)
  );

  // crossbar and staging banks
  logic [3:0]       sram_write_enable;
  logic [3:0][6:0]  sram_write_address;
  logic [3:0][63:0] sram_write_mask;
  logic [3:0][63:0] sram_write_data;
  logic             read_enable;
  logic [6:0]       read_address;
  logic [3:0][63:0] read_data;

  lane_xbar #(
    .SUBTRACTORS(SUBTRACTORS)
  ) u_xbar (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .lane_data(lane_data),
    .queue_words(queue_words),
    .lane_select(lane_select),
    .queue_select(queue_select),
    .lane_write(lane_write),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_half(write_half),
    .sram_write_enable(sram_write_enable),
    .sram_write_address(sram_write_address),
    .sram_write_mask(sram_write_mask),
    .sram_write_data(sram_write_data)
  );

  staging_buffer u_staging (
    .clk(core_clk),
    .write_enable(sram_write_enable),
    .write_address(sram_write_address),
    .write_mask(sram_write_mask),
    .write_data(sram_write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // link
  link_tx #(
    .SEQ_WIDTH(SEQ_WIDTH)
  ) u_link (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .message_push(message_push),
    .message_header(message_header),
    .message_data_beats(message_data_beats),
    .message_base_row(message_base_row),
    .message_last_words(message_last_words),
    .message_rotation(message_rotation),
    .message_final_seq(message_final_seq),
    .message_row_beat(message_row_beat),
    .message_slots_full(message_slots_full),
    .rows_release(rows_release),
    .rows_release_count(rows_release_count),
    .need_seq(need_seq),
    .need_written(need_written),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .link_valid(link_valid),
    .link_first(link_first),
    .link_last(link_last),
    .link_header(link_header),
    .link_data(link_data),
    .link_credit(link_credit),
    .link_hdr_credit(link_hdr_credit)
  );

endmodule
