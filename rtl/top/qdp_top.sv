// Tyrone-QDP top: four partitions, the egress merge onto the sampler port, and the register port.
module qdp_top #(
  parameter int SMP_CREDITS = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          sc0_desc_valid,
  input  logic [63:0]   sc0_desc_data,
  output logic          sc0_desc_ready,
  input  logic          sc0_opnd_valid,
  input  logic [255:0]  sc0_opnd_data,
  output logic          sc0_opnd_ready,
  input  logic          sc1_desc_valid,
  input  logic [63:0]   sc1_desc_data,
  output logic          sc1_desc_ready,
  input  logic          sc1_opnd_valid,
  input  logic [255:0]  sc1_opnd_data,
  output logic          sc1_opnd_ready,
  input  logic          sc2_desc_valid,
  input  logic [63:0]   sc2_desc_data,
  output logic          sc2_desc_ready,
  input  logic          sc2_opnd_valid,
  input  logic [255:0]  sc2_opnd_data,
  output logic          sc2_opnd_ready,
  input  logic          sc3_desc_valid,
  input  logic [63:0]   sc3_desc_data,
  output logic          sc3_desc_ready,
  input  logic          sc3_opnd_valid,
  input  logic [255:0]  sc3_opnd_data,
  output logic          sc3_opnd_ready,

  output logic          smp_valid,
  output logic          smp_first,
  output logic          smp_last,
  output logic [95:0]   smp_header,
  output logic [1023:0] smp_data,
  input  logic          smp_credit,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 32 to 39 are the top's own and are stitched into the netlist after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  logic          core_rst_sync_n;
  logic          reg_rst_sync_n;
  logic          reg_rst_core_n;
  logic          deriv_default_fine;
  logic [3:0]    cfg_default_fine;
  logic [31:0]   hdr_tag;
  logic [3:0]    link_valid;
  logic [3:0]    link_first;
  logic [3:0]    link_last;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63:60 of the link header are always zero, and the port fills its own.
  logic [63:0]   link_header [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0]  link_data [4];
  logic [3:0]    issue_valid;
  logic [3:0]    link_credit;
  logic [3:0]    link_hdr_credit;
  logic [3:0]    beat_valid;
  logic [3:0]    beat_last;
  logic [1023:0] beat_data;
  logic [3:0]    issue;
  logic [239:0]  headers;
  logic [3:0]    header_pop;
  logic [3:0]    row_credit;
  logic [3:0]    header_credit;
  logic          head_valid;
  logic [1:0]    head_part;
  logic          issue_pop;
  logic [3:0]    row_ready;
  logic [3:0]    row_last;
  logic          read_enable;
  logic [1:0]    read_part;
  logic [1023:0] read_data;
  logic [1:0]    read_start;

  // reset synchronizers
  qdp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  qdp_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  qdp_reset_sync u_reg_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_core_n)
  );

  // register port and configuration
  reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .reg_rst_core_n     (reg_rst_core_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .deriv_default_fine (deriv_default_fine),
    .hdr_tag            (hdr_tag)
  );

  cfg_fanout #(
    .PARTS (4)
  ) u_cfg_fanout (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .deriv_default_fine (deriv_default_fine),
    .cfg_default_fine   (cfg_default_fine)
  );

  // partitions
  qdp_part u_part0 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .desc_valid       (sc0_desc_valid),
    .desc_data        (sc0_desc_data),
    .desc_ready       (sc0_desc_ready),
    .opnd_valid       (sc0_opnd_valid),
    .opnd_data        (sc0_opnd_data),
    .opnd_ready       (sc0_opnd_ready),
    .link_valid       (link_valid[0]),
    .link_first       (link_first[0]),
    .link_last        (link_last[0]),
    .link_header      (link_header[0]),
    .link_data        (link_data[0]),
    .issue_valid      (issue_valid[0]),
    .link_credit      (link_credit[0]),
    .link_hdr_credit  (link_hdr_credit[0]),
    .cfg_default_fine (cfg_default_fine[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  qdp_part u_part1 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .desc_valid       (sc1_desc_valid),
    .desc_data        (sc1_desc_data),
    .desc_ready       (sc1_desc_ready),
    .opnd_valid       (sc1_opnd_valid),
    .opnd_data        (sc1_opnd_data),
    .opnd_ready       (sc1_opnd_ready),
    .link_valid       (link_valid[1]),
    .link_first       (link_first[1]),
    .link_last        (link_last[1]),
    .link_header      (link_header[1]),
    .link_data        (link_data[1]),
    .issue_valid      (issue_valid[1]),
    .link_credit      (link_credit[1]),
    .link_hdr_credit  (link_hdr_credit[1]),
    .cfg_default_fine (cfg_default_fine[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  qdp_part u_part2 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .desc_valid       (sc2_desc_valid),
    .desc_data        (sc2_desc_data),
    .desc_ready       (sc2_desc_ready),
    .opnd_valid       (sc2_opnd_valid),
    .opnd_data        (sc2_opnd_data),
    .opnd_ready       (sc2_opnd_ready),
    .link_valid       (link_valid[2]),
    .link_first       (link_first[2]),
    .link_last        (link_last[2]),
    .link_header      (link_header[2]),
    .link_data        (link_data[2]),
    .issue_valid      (issue_valid[2]),
    .link_credit      (link_credit[2]),
    .link_hdr_credit  (link_hdr_credit[2]),
    .cfg_default_fine (cfg_default_fine[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  qdp_part u_part3 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .desc_valid       (sc3_desc_valid),
    .desc_data        (sc3_desc_data),
    .desc_ready       (sc3_desc_ready),
    .opnd_valid       (sc3_opnd_valid),
    .opnd_data        (sc3_opnd_data),
    .opnd_ready       (sc3_opnd_ready),
    .link_valid       (link_valid[3]),
    .link_first       (link_first[3]),
    .link_last        (link_last[3]),
    .link_header      (link_header[3]),
    .link_data        (link_data[3]),
    .issue_valid      (issue_valid[3]),
    .link_credit      (link_credit[3]),
    .link_hdr_credit  (link_hdr_credit[3]),
    .cfg_default_fine (cfg_default_fine[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // link receivers
  link_rx u_link_rx0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .link_valid      (link_valid[0]),
    .link_first      (link_first[0]),
    .link_last       (link_last[0]),
    .link_header     (link_header[0][59:0]),
    .link_data       (link_data[0]),
    .issue_valid     (issue_valid[0]),
    .link_credit     (link_credit[0]),
    .link_hdr_credit (link_hdr_credit[0]),
    .beat_valid      (beat_valid[0]),
    .beat_last       (beat_last[0]),
    .beat_data       (beat_data[255:0]),
    .issue           (issue[0]),
    .header          (headers[59:0]),
    .header_pop      (header_pop[0]),
    .row_credit      (row_credit[0]),
    .header_credit   (header_credit[0])
  );

  link_rx u_link_rx1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .link_valid      (link_valid[1]),
    .link_first      (link_first[1]),
    .link_last       (link_last[1]),
    .link_header     (link_header[1][59:0]),
    .link_data       (link_data[1]),
    .issue_valid     (issue_valid[1]),
    .link_credit     (link_credit[1]),
    .link_hdr_credit (link_hdr_credit[1]),
    .beat_valid      (beat_valid[1]),
    .beat_last       (beat_last[1]),
    .beat_data       (beat_data[511:256]),
    .issue           (issue[1]),
    .header          (headers[119:60]),
    .header_pop      (header_pop[1]),
    .row_credit      (row_credit[1]),
    .header_credit   (header_credit[1])
  );

  link_rx u_link_rx2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .link_valid      (link_valid[2]),
    .link_first      (link_first[2]),
    .link_last       (link_last[2]),
    .link_header     (link_header[2][59:0]),
    .link_data       (link_data[2]),
    .issue_valid     (issue_valid[2]),
    .link_credit     (link_credit[2]),
    .link_hdr_credit (link_hdr_credit[2]),
    .beat_valid      (beat_valid[2]),
    .beat_last       (beat_last[2]),
    .beat_data       (beat_data[767:512]),
    .issue           (issue[2]),
    .header          (headers[179:120]),
    .header_pop      (header_pop[2]),
    .row_credit      (row_credit[2]),
    .header_credit   (header_credit[2])
  );

  link_rx u_link_rx3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .link_valid      (link_valid[3]),
    .link_first      (link_first[3]),
    .link_last       (link_last[3]),
    .link_header     (link_header[3][59:0]),
    .link_data       (link_data[3]),
    .issue_valid     (issue_valid[3]),
    .link_credit     (link_credit[3]),
    .link_hdr_credit (link_hdr_credit[3]),
    .beat_valid      (beat_valid[3]),
    .beat_last       (beat_last[3]),
    .beat_data       (beat_data[1023:768]),
    .issue           (issue[3]),
    .header          (headers[239:180]),
    .header_pop      (header_pop[3]),
    .row_credit      (row_credit[3]),
    .header_credit   (header_credit[3])
  );

  // egress merge
  issue_order u_issue_order (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .issue      (issue),
    .pop        (issue_pop),
    .head_valid (head_valid),
    .head_part  (head_part)
  );

  egress_buffer u_egress_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .read_enable (read_enable),
    .read_part   (read_part),
    .row_ready   (row_ready),
    .row_last    (row_last),
    .read_data   (read_data),
    .read_start  (read_start)
  );

  port_tx #(
    .SMP_CREDITS (SMP_CREDITS)
  ) u_port_tx (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_part     (head_part),
    .issue_pop     (issue_pop),
    .row_ready     (row_ready),
    .row_last      (row_last),
    .read_enable   (read_enable),
    .read_part     (read_part),
    .read_data     (read_data),
    .read_start    (read_start),
    .headers       (headers),
    .hdr_tag       (hdr_tag),
    .header_pop    (header_pop),
    .row_credit    (row_credit),
    .header_credit (header_credit),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_header    (smp_header),
    .smp_data      (smp_data),
    .smp_credit    (smp_credit)
  );

  assign scan_out[39:32] = 8'd0;

endmodule
