// Register port. A reg_clk front end takes each four-phase request, holds its command and raises
// a request level that crosses into core_clk by a synchronizer. The core side makes the access,
// raises an acknowledge level that crosses back, and drops it after the request level falls.
// The core-side handshake flops are reset only by the register reset, so a core reset alone
// never cuts a handshake short, while the register values follow the core reset.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_core_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        deriv_default_fine,
  output logic [31:0] hdr_tag
);

  localparam logic [5:0]  ADDRESS_ID = 6'h00;
  localparam logic [5:0]  ADDRESS_DERIV_CTRL = 6'h01;
  localparam logic [5:0]  ADDRESS_HDR_TAG = 6'h02;
  localparam logic [31:0] ID_VALUE = 32'h5144_5001;

  // front end handshake
  logic request_seen;
  logic request_level;
  logic acknowledge_seen;
  logic start;
  logic acknowledge_rise;
  logic acknowledge_fall;

  // A new request starts only once the previous handshake has fully closed on both sides.
  assign start = request_seen & ~request_level & ~reg_ack & ~acknowledge_seen;
  assign acknowledge_rise = request_level & acknowledge_seen & ~reg_ack;
  assign acknowledge_fall = reg_ack & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (start) begin
        request_level <= 1'b1;
      end else if (reg_ack & ~request_seen) begin
        request_level <= 1'b0;
      end
      if (acknowledge_rise) begin
        reg_ack <= 1'b1;
      end else if (acknowledge_fall) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held command
  logic        command_clk;
  logic        command_write;
  logic [5:0]  command_address;
  logic [31:0] command_data;

  qdp_clock_gate command_gate (
    .clk      (reg_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= reg_write;
    command_address <= reg_addr;
    command_data <= reg_wdata;
  end

  // read data to the port
  logic        read_return_clk;
  logic        read_return_load;
  logic [31:0] read_hold;

  assign read_return_load = acknowledge_rise | acknowledge_fall | ~reg_rst_n;

  qdp_clock_gate read_return_gate (
    .clk      (reg_clk),
    .enable   (read_return_load),
    .scan_en  (scan_en),
    .gated_clk(read_return_clk)
  );

  // The read data is zero whenever reg_ack is low, so it loads on the rising acknowledge and
  // clears on the falling one.
  always_ff @(posedge read_return_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (acknowledge_rise) begin
      reg_rdata <= read_hold;
    end else begin
      reg_rdata <= '0;
    end
  end

  // crossings
  logic core_request;
  logic core_acknowledge;

  qdp_sync2 request_sync (
    .clk  (core_clk),
    .rst_n(reg_rst_core_n),
    .d    (request_level),
    .q    (core_request)
  );

  qdp_sync2 acknowledge_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_acknowledge),
    .q    (acknowledge_seen)
  );

  // core side handshake
  logic access;

  // No new request is taken while the core domain is in reset. An acknowledge that is already
  // high stays until the request falls, so the host never sees a handshake cut short.
  assign access = core_request & ~core_acknowledge & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!reg_rst_core_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (~core_request) begin
      core_acknowledge <= 1'b0;
    end
  end

  // The command and read_hold are stable while they are sampled, because the request and
  // acknowledge levels that qualify them pass two synchronizer flops after the data settles.
  logic        read_hold_clk;
  logic [31:0] read_value;

  always_comb begin
    case (command_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_DERIV_CTRL: read_value = {31'd0, deriv_default_fine};
      ADDRESS_HDR_TAG: read_value = hdr_tag;
      default: read_value = '0;
    endcase
  end

  qdp_clock_gate read_hold_gate (
    .clk      (core_clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(read_hold_clk)
  );

  // A write returns zero.
  always_ff @(posedge read_hold_clk) begin
    read_hold <= command_write ? 32'd0 : read_value;
  end

  // register file
  logic write_deriv_ctrl;
  logic write_hdr_tag;
  logic hdr_tag_clk;

  assign write_deriv_ctrl = access & command_write & (command_address == ADDRESS_DERIV_CTRL);
  assign write_hdr_tag = access & command_write & (command_address == ADDRESS_HDR_TAG);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deriv_default_fine <= 1'b0;
    end else if (write_deriv_ctrl) begin
      deriv_default_fine <= command_data[0];
    end
  end

  qdp_clock_gate hdr_tag_gate (
    .clk      (core_clk),
    .enable   (write_hdr_tag | ~core_rst_n),
    .scan_en  (scan_en),
    .gated_clk(hdr_tag_clk)
  );

  always_ff @(posedge hdr_tag_clk) begin
    if (!core_rst_n) begin
      hdr_tag <= '0;
    end else begin
      hdr_tag <= command_data;
    end
  end

endmodule
