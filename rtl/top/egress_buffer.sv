// Egress buffer: sixteen 64x64 SRAMs in four groups, one 256-bit quarter row per group.
// Link p writes only group (slot + p) mod 4 in a cycle, so the four links never meet on a
// write port, and each port row keeps the group of its first beat. Partition p owns rows
// 16p to 16p+15 as a ring, and a row can be read from the cycle after its fourth beat.
module egress_buffer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    beat_valid,
  input  logic [3:0]    beat_last,
  input  logic [1023:0] beat_data,

  input  logic          read_enable,
  input  logic [1:0]    read_part,
  output logic [3:0]    row_ready,
  output logic [3:0]    row_last,
  output logic [1023:0] read_data,
  output logic [1:0]    read_start
);

  logic [1:0]  slot;
  logic [3:0]  write_row [4];
  logic [1:0]  write_beat [4];
  logic [3:0]  read_row [4];
  logic [4:0]  ready_count [4];
  logic [3:0]  row_done;
  logic [3:0]  row_read;
  logic [1:0]  start_group [64];
  logic        last_flag [64];
  logic [1:0]  group_link [4];
  logic [3:0]  group_write_enable;
  logic [5:0]  group_write_address [4];
  logic [255:0] group_write_data [4];
  logic [5:0]  read_address;

  // write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // ring pointers
  for (genvar p = 0; p < 4; p++) begin : g_ring
    assign row_done[p] = beat_valid[p] & (write_beat[p] == 2'd3);
    assign row_read[p] = read_enable & (read_part == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_row[p] <= 4'd0;
        write_beat[p] <= 2'd0;
        read_row[p] <= 4'd0;
        ready_count[p] <= 5'd0;
        row_ready[p] <= 1'b0;
      end else begin
        write_beat[p] <= write_beat[p] + 2'(beat_valid[p]);
        write_row[p] <= write_row[p] + 4'(row_done[p]);
        read_row[p] <= read_row[p] + 4'(row_read[p]);
        ready_count[p] <= ready_count[p] + 5'(row_done[p]) - 5'(row_read[p]);
        row_ready[p] <= (ready_count[p] + 5'(row_done[p]) - 5'(row_read[p])) != 5'd0;
      end
    end

    // The slot rule only holds when the four beats of a port row arrive back to back.
    always_ff @(posedge clk) begin
      if (rst_n && write_beat[p] != 2'd0) begin
        assert (beat_valid[p]);
      end
    end

    assign row_last[p] = last_flag[{2'(p), read_row[p]}];
  end

  // row start group and last flag
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (beat_valid[p] & (write_beat[p] == 2'd0)) begin
        start_group[{2'(p), write_row[p]}] <= slot + 2'(p);
      end
      if (row_done[p]) begin
        last_flag[{2'(p), write_row[p]}] <= beat_last[p];
      end
    end
  end

  // group write crossbar
  for (genvar g = 0; g < 4; g++) begin : g_write
    assign group_link[g] = 2'(g) - slot;
    assign group_write_enable[g] = beat_valid[group_link[g]];
    assign group_write_address[g] = {group_link[g], write_row[group_link[g]]};
    assign group_write_data[g] = beat_data[256 * group_link[g] +: 256];
  end

  // read
  assign read_address = {read_part, read_row[read_part]};

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_start <= start_group[read_address];
    end
  end

  // SRAM array
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar i = 0; i < 4; i++) begin : g_slice
      sram_64x64 u_sram (
        .clk           (clk),
        .write_enable  (group_write_enable[g]),
        .write_address (group_write_address[g]),
        .write_mask    ({64{1'b1}}),
        .write_data    (group_write_data[g][64 * i +: 64]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[256 * g + 64 * i +: 64])
      );
    end
  end

endmodule
