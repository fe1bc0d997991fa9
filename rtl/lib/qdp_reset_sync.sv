// Reset synchronizer, bypassed in test mode
module qdp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic capture;
  logic stable;

  // Plain flops without reset, because no ASAP7 scan flop has an asynchronous reset.
  // Assertion and release both take two clock edges.
  always_ff @(posedge clk) begin
    capture <= rst_in_n;
    stable <= capture;
  end

  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
