// Two-flop synchronizer
module qdp_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
      stable <= '0;
    end else begin
      capture <= d;
      stable <= capture;
    end
  end

  assign q = stable;

endmodule
