// Behavioural model of the 64x64 register file macro with its LEF pin names
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [64];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The read returns the old word, but the design must never read a row in its write cycle.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      assert (!(wen_in && waddr_in == raddr_in));
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
