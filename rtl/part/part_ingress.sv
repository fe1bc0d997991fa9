// Descriptor and operand ingress. Each channel is a two-entry skid buffer whose first entry is
// the input register that drives the output, so ready, out_valid and out_data all come from
// flops. The second entry takes a transfer that arrives while the output is stalled, and ready
// falls only when it is full. issue_valid marks each descriptor handshake one cycle later.
module part_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  input  logic         opnd_valid,
  input  logic [255:0] opnd_data,
  output logic         opnd_ready,
  output logic         issue_valid,
  output logic         desc_out_valid,
  output logic [63:0]  desc_out_data,
  input  logic         desc_out_ready,
  output logic         opnd_out_valid,
  output logic [255:0] opnd_out_data,
  input  logic         opnd_out_ready
);

  // descriptor control
  logic desc_accept;
  logic desc_main_load;
  logic desc_skid_load;
  logic desc_skid_valid;
  logic desc_main_next;
  logic desc_skid_next;

  assign desc_accept = desc_valid & desc_ready;
  assign desc_main_load = (~desc_out_valid | desc_out_ready) & (desc_skid_valid | desc_accept);
  assign desc_skid_load = desc_accept & desc_out_valid & ~desc_out_ready;
  assign desc_main_next = desc_skid_valid | desc_accept | (desc_out_valid & ~desc_out_ready);
  assign desc_skid_next = desc_out_valid & ~desc_out_ready & (desc_skid_valid | desc_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_out_valid <= 1'b0;
      desc_skid_valid <= 1'b0;
      desc_ready <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      desc_out_valid <= desc_main_next;
      desc_skid_valid <= desc_skid_next;
      desc_ready <= ~desc_skid_next;
      issue_valid <= desc_accept;
    end
  end

  // descriptor data
  logic        desc_main_clk;
  logic        desc_skid_clk;
  logic [63:0] desc_skid_data;

  qdp_clock_gate desc_main_gate (
    .clk      (clk),
    .enable   (desc_main_load),
    .scan_en  (scan_en),
    .gated_clk(desc_main_clk)
  );

  qdp_clock_gate desc_skid_gate (
    .clk      (clk),
    .enable   (desc_skid_load),
    .scan_en  (scan_en),
    .gated_clk(desc_skid_clk)
  );

  always_ff @(posedge desc_main_clk) begin
    desc_out_data <= desc_skid_valid ? desc_skid_data : desc_data;
  end

  always_ff @(posedge desc_skid_clk) begin
    desc_skid_data <= desc_data;
  end

  // operand control
  logic opnd_accept;
  logic opnd_main_load;
  logic opnd_skid_load;
  logic opnd_skid_valid;
  logic opnd_main_next;
  logic opnd_skid_next;

  assign opnd_accept = opnd_valid & opnd_ready;
  assign opnd_main_load = (~opnd_out_valid | opnd_out_ready) & (opnd_skid_valid | opnd_accept);
  assign opnd_skid_load = opnd_accept & opnd_out_valid & ~opnd_out_ready;
  assign opnd_main_next = opnd_skid_valid | opnd_accept | (opnd_out_valid & ~opnd_out_ready);
  assign opnd_skid_next = opnd_out_valid & ~opnd_out_ready & (opnd_skid_valid | opnd_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_out_valid <= 1'b0;
      opnd_skid_valid <= 1'b0;
      opnd_ready <= 1'b0;
    end else begin
      opnd_out_valid <= opnd_main_next;
      opnd_skid_valid <= opnd_skid_next;
      opnd_ready <= ~opnd_skid_next;
    end
  end

  // operand data
  logic         opnd_main_clk;
  logic         opnd_skid_clk;
  logic [255:0] opnd_skid_data;

  qdp_clock_gate opnd_main_gate (
    .clk      (clk),
    .enable   (opnd_main_load),
    .scan_en  (scan_en),
    .gated_clk(opnd_main_clk)
  );

  qdp_clock_gate opnd_skid_gate (
    .clk      (clk),
    .enable   (opnd_skid_load),
    .scan_en  (scan_en),
    .gated_clk(opnd_skid_clk)
  );

  always_ff @(posedge opnd_main_clk) begin
    opnd_out_data <= opnd_skid_valid ? opnd_skid_data : opnd_data;
  end

  always_ff @(posedge opnd_skid_clk) begin
    opnd_skid_data <= opnd_data;
  end

endmodule
