// Lane crossbar from the beat lanes and queue words to the SRAM write registers.
module lane_xbar #(
  parameter int SUBTRACTORS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [7:0][31:0]                     lane_data,
  input  logic [3*SUBTRACTORS-1:0][31:0]       queue_words,
  input  logic [3:0][1:0][3:0]                 lane_select,
  input  logic [3:0][1:0][3*SUBTRACTORS-1:0]   queue_select,
  input  logic [3:0]                           lane_write,
  input  logic [3:0]                           write_enable,
  input  logic [3:0][6:0]                      write_row,
  input  logic [3:0][1:0]                      write_half,

  output logic [3:0]                           sram_write_enable,
  output logic [3:0][6:0]                      sram_write_address,
  output logic [3:0][63:0]                     sram_write_mask,
  output logic [3:0][63:0]                     sram_write_data
);

  logic [3:0][1:0]       half_enable;
  logic [3:0][1:0][31:0] half_data;

  // Helper lanes and unselected halves come out as 0 because no select is raised for them.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        logic [31:0] lane_word;
        logic [31:0] queue_word;
        lane_word = '0;
        queue_word = '0;
        for (int i = 0; i < 4; i++) begin
          lane_word = lane_word | (lane_select[b][h][i] ? lane_data[2*i+h] : 32'd0);
        end
        for (int c = 0; c < 3 * SUBTRACTORS; c++) begin
          queue_word = queue_word | (queue_select[b][h][c] ? queue_words[c] : 32'd0);
        end
        half_data[b][h] = lane_write[b] ? lane_word : queue_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write_enable <= 4'b0000;
    end else begin
      sram_write_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    sram_write_address <= write_row;
    half_enable <= write_half;
    sram_write_data <= half_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sram_write_mask[b] = {{32{half_enable[b][1]}}, {32{half_enable[b][0]}}};
    end
  end

endmodule
