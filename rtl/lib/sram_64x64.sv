// 64x64 register file wrapper, one write and one read port on one clock
module sram_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 regfile (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wmask_in (write_mask),
    .wdata_in (write_data),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
