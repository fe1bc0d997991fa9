// Derivative subtractors. SUBTRACTORS lanes of fp32_sub take one issue group a cycle, and the
// group's valid and tag travel beside them in a three-stage shift register. Every stage moves
// when advance is high. The subtractor registers load only while a valid group enters or is still
// inside, and each tag stage loads only with the valid it takes in.
module deriv_unit #(
  parameter int SUBTRACTORS = 4,
  parameter int TAG_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        issue_valid,
  input  logic [SUBTRACTORS*32-1:0]   issue_minuend,
  input  logic [SUBTRACTORS*32-1:0]   issue_subtrahend,
  input  logic [TAG_WIDTH-1:0]        issue_tag,
  output logic                        result_valid,
  output logic [SUBTRACTORS*32-1:0]   result_difference,
  output logic [TAG_WIDTH-1:0]        result_tag
);

  // valid pipeline
  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], issue_valid};
    end
  end

  assign result_valid = stage_valid[2];

  // stage enables
  // The stages take enables rather than clock gates. The enables depend on advance, which settles
  // late in the cycle, and a clock gate is clocked ahead of its registers by its own delay.
  logic [2:0] tag_load;
  logic       data_load;

  assign tag_load = {3{advance}} & {stage_valid[1:0], issue_valid};
  assign data_load = advance & (issue_valid | stage_valid[0] | stage_valid[1]);

  // tag pipeline
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [TAG_WIDTH-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (tag_load[0]) stage1_tag <= issue_tag;
    if (tag_load[1]) stage2_tag <= stage1_tag;
    if (tag_load[2]) stage3_tag <= stage2_tag;
  end

  assign result_tag = stage3_tag;

  // Subtractor stages share one enable, because fp32_sub moves all three stages together.
  // A bubble stage then takes whatever the stage before held, which is harmless as it stays
  // invalid.
  for (genvar lane = 0; lane < SUBTRACTORS; lane++) begin : lanes
    fp32_sub subtractor (
      .clk       (clk),
      .enable    (data_load),
      .minuend   (issue_minuend[32 * lane +: 32]),
      .subtrahend(issue_subtrahend[32 * lane +: 32]),
      .difference(result_difference[32 * lane +: 32])
    );
  end

endmodule
