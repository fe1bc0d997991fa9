// Static configuration register stages toward the partitions
module cfg_fanout #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             deriv_default_fine,
  output logic [PARTS-1:0] cfg_default_fine
);

  logic launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      cfg_default_fine <= '0;
    end else begin
      launch <= deriv_default_fine;
      cfg_default_fine <= {PARTS{launch}};
    end
  end

endmodule
