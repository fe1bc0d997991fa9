// Partition link receiver: two register stages, header FIFO and credit return.
module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic         link_first,
  input  logic         link_last,
  input  logic [59:0]  link_header,
  input  logic [255:0] link_data,
  input  logic         issue_valid,
  output logic         link_credit,
  output logic         link_hdr_credit,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         issue,
  output logic [59:0]  header,
  input  logic         header_pop,
  input  logic         row_credit,
  input  logic         header_credit
);

  logic         valid_stage1;
  logic         first_stage1;
  logic         last_stage1;
  logic [255:0] data_stage1;
  logic [59:0]  header_stage1;
  logic         issue_stage1;
  logic         valid_stage2;
  logic         last_stage2;
  logic [255:0] data_stage2;
  logic         issue_stage2;
  logic         clock_data_stage1;
  logic         clock_data_stage2;
  logic         clock_header_stage1;
  logic         header_push;
  logic [3:0]   clock_header_entry;
  logic [3:0][59:0] header_entry;
  logic [1:0]   header_write;
  logic [1:0]   header_read;
  logic         row_credit_stage1;
  logic         row_credit_stage2;
  logic         header_credit_stage1;
  logic         header_credit_stage2;

  // control stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      first_stage1 <= 1'b0;
      last_stage1 <= 1'b0;
      issue_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      last_stage2 <= 1'b0;
      issue_stage2 <= 1'b0;
    end else begin
      valid_stage1 <= link_valid;
      first_stage1 <= link_valid & link_first;
      last_stage1 <= link_valid & link_last;
      issue_stage1 <= issue_valid;
      valid_stage2 <= valid_stage1;
      last_stage2 <= last_stage1;
      issue_stage2 <= issue_stage1;
    end
  end

  // data stages
  qdp_clock_gate u_gate_data_stage1 (
    .clk       (clk),
    .enable    (link_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_data_stage1)
  );

  qdp_clock_gate u_gate_data_stage2 (
    .clk       (clk),
    .enable    (valid_stage1),
    .scan_en   (scan_en),
    .gated_clk (clock_data_stage2)
  );

  always_ff @(posedge clock_data_stage1) begin
    data_stage1 <= link_data;
  end

  always_ff @(posedge clock_data_stage2) begin
    data_stage2 <= data_stage1;
  end

  // header stage
  qdp_clock_gate u_gate_header_stage1 (
    .clk       (clk),
    .enable    (link_valid & link_first),
    .scan_en   (scan_en),
    .gated_clk (clock_header_stage1)
  );

  always_ff @(posedge clock_header_stage1) begin
    header_stage1 <= link_header;
  end

  // The FIFO entry is the header's second stage, so the header is pushed from stage 1, one
  // cycle ahead of its beat. port_tx reads it only once the row is complete.
  assign header_push = first_stage1;

  for (genvar i = 0; i < 4; i++) begin : g_header_entry
    logic [59:0] entry;

    qdp_clock_gate u_gate_header_entry (
      .clk       (clk),
      .enable    (header_push & (header_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (clock_header_entry[i])
    );

    always_ff @(posedge clock_header_entry[i]) begin
      entry <= header_stage1;
    end

    assign header_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 2'd0;
      header_read <= 2'd0;
    end else begin
      header_write <= header_write + 2'(header_push);
      header_read <= header_read + 2'(header_pop);
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credit_stage1 <= 1'b0;
      row_credit_stage2 <= 1'b0;
      header_credit_stage1 <= 1'b0;
      header_credit_stage2 <= 1'b0;
    end else begin
      row_credit_stage1 <= row_credit;
      row_credit_stage2 <= row_credit_stage1;
      header_credit_stage1 <= header_credit;
      header_credit_stage2 <= header_credit_stage1;
    end
  end

  assign link_credit = row_credit_stage2;
  assign link_hdr_credit = header_credit_stage2;
  assign beat_valid = valid_stage2;
  assign beat_last = last_stage2;
  assign beat_data = data_stage2;
  assign issue = issue_stage2;
  assign header = header_entry[header_read];

endmodule
