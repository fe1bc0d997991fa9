// Four staging banks of 128 rows, one 64-bit quarter of a message beat each.
module staging_buffer (
  input  logic             clk,
  input  logic [3:0]       write_enable,
  input  logic [3:0][6:0]  write_address,
  input  logic [3:0][63:0] write_mask,
  input  logic [3:0][63:0] write_data,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [3:0][63:0] read_data
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_128x64 u_sram (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_mask(write_mask[b]),
      .write_data(write_data[b]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[b])
    );
  end

endmodule
