// Issue order queue: partition numbers in descriptor acceptance order, lower sub-core first
// within a cycle. Up to four pushes a cycle land in four banks by the low bits of their
// position, so each bank takes one write. The head and its successor are read from flops, so
// port_tx sees the next message in the cycle after a pop.
module issue_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] issue,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_part
);

  logic [1:0] entry [4][32];
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [2:0] push_count;
  logic [1:0] push_part [4];
  logic [3:0] push_valid;
  logic [6:0] second_pointer;
  logic [1:0] second_part;

  // pushes packed in sub-core order
  always_comb begin
    push_count = 3'd0;
    push_valid = 4'd0;
    for (int k = 0; k < 4; k++) begin
      push_part[k] = 2'd0;
    end
    for (int p = 0; p < 4; p++) begin
      if (issue[p]) begin
        push_part[push_count[1:0]] = 2'(p);
        push_valid[push_count[1:0]] = 1'b1;
        push_count = push_count + 3'd1;
      end
    end
  end

  // banked storage
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] push_index;
    logic [4:0] row;

    assign push_index = 2'(b) - write_pointer[1:0];
    assign row = 5'((write_pointer + 7'(push_index)) >> 2);

    always_ff @(posedge clk) begin
      if (push_valid[push_index]) begin
        entry[b][row] <= push_part[push_index];
      end
    end
  end

  // pointers
  assign count_next = count + 8'(push_count) - 8'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 7'(push_count);
      read_pointer <= read_pointer + 7'(pop);
      count <= count_next;
    end
  end

  // head look-ahead
  assign second_pointer = read_pointer + 7'd1;
  assign second_part = entry[second_pointer[1:0]][second_pointer[6:2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_part <= 2'd0;
    end else begin
      head_valid <= count_next != 8'd0;
      if (pop) begin
        head_part <= (count >= 8'd2) ? second_part : push_part[0];
      end else if (count == 8'd0) begin
        head_part <= push_part[0];
      end
    end
  end

endmodule
