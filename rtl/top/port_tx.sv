// Sampler port transmitter. It reads the message at the head of the issue order from the egress
// buffer one port row a cycle, as each row is complete, and never starts another message before
// the last row. The row waits on the SRAM's read port until a sampler credit is held, so only the
// credit input register and the output registers lie in the credit loop. The next message comes
// from the issue order's head register, so rows of consecutive messages leave back to back.
module port_tx #(
  parameter int SMP_CREDITS = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          head_valid,
  input  logic [1:0]    head_part,
  output logic          issue_pop,

  input  logic [3:0]    row_ready,
  input  logic [3:0]    row_last,
  output logic          read_enable,
  output logic [1:0]    read_part,
  input  logic [1023:0] read_data,
  input  logic [1:0]    read_start,

  input  logic [239:0]  headers,
  input  logic [31:0]   hdr_tag,
  output logic [3:0]    header_pop,
  output logic [3:0]    row_credit,
  output logic [3:0]    header_credit,

  output logic          smp_valid,
  output logic          smp_first,
  output logic          smp_last,
  output logic [95:0]   smp_header,
  output logic [1023:0] smp_data,
  input  logic          smp_credit
);

  localparam int CREDIT_WIDTH = $clog2(SMP_CREDITS + 1);

  logic                    current_valid;
  logic [1:0]              current_part;
  logic                    candidate_valid;
  logic [1:0]              candidate_part;
  logic                    fetch;
  logic                    send;
  logic                    start;
  logic [3:0]              candidate_select;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic                    credit_available;
  logic                    credit_in;
  logic                    read_valid;
  logic                    read_first;
  logic                    read_last;
  logic                    clock_message_header;
  logic [93:0]             message_header;
  logic [1023:0]           row_data;
  logic                    clock_output;

  // row choice
  assign candidate_valid = current_valid | head_valid;
  assign candidate_part = current_valid ? current_part : head_part;
  assign send = rst_n & read_valid & (credit_available | credit_in);
  assign fetch = rst_n & candidate_valid & row_ready[candidate_part] & (~read_valid | send);
  assign start = fetch & ~current_valid;
  assign candidate_select = 4'b0001 << candidate_part;

  assign read_enable = fetch;
  assign read_part = candidate_part;
  assign issue_pop = start;
  assign header_pop = {4{start}} & candidate_select;
  assign header_credit = {4{start}} & candidate_select;
  assign row_credit = {4{fetch}} & candidate_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_part <= 2'd0;
    end else if (fetch) begin
      current_valid <= ~row_last[candidate_part];
      current_part <= candidate_part;
    end
  end

  // sampler credits
  // credit_available is the count being nonzero, registered, so a credit that has just arrived
  // is taken from credit_in in the same cycle.
  assign credits_next = credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= CREDIT_WIDTH'(SMP_CREDITS);
      credit_available <= SMP_CREDITS != 0;
    end else begin
      credit_in <= smp_credit;
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // read stage
  // The SRAMs hold their read word until the next read, so a row read ahead of its credit waits
  // there. The egress row is free once read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else if (fetch) begin
      read_valid <= 1'b1;
      read_first <= start;
      read_last <= row_last[candidate_part];
    end else if (send) begin
      read_valid <= 1'b0;
    end
  end

  qdp_clock_gate u_gate_message_header (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (clock_message_header)
  );

  always_ff @(posedge clock_message_header) begin
    message_header <= {hdr_tag, candidate_part, headers[60 * candidate_part +: 60]};
  end

  // rotate the row back by its first group
  for (genvar j = 0; j < 4; j++) begin : g_rotate
    logic [1:0] group;

    assign group = read_start + 2'(j);
    assign row_data[256 * j +: 256] = read_data[256 * group +: 256];
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_last <= 1'b0;
    end else begin
      smp_valid <= send;
      smp_first <= send & read_first;
      smp_last <= send & read_last;
    end
  end

  // The wide outputs have no reset. Their clock is enabled in reset so that they load zero
  // and stay zero while smp_valid is low.
  qdp_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (send | smp_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clock_output)
  );

  always_ff @(posedge clock_output) begin
    if (send) begin
      smp_header <= {message_header[93:62], 2'b00, message_header[61:0]};
      smp_data <= row_data;
    end else begin
      smp_header <= '0;
      smp_data <= '0;
    end
  end

endmodule
