// Stand-in for the SM quadrant around one operand_gather, for timing its hand-off views.
module quadrant_standin (clk, axi_clk, scan_en, launch_d, req_data, req_ready_q, wb_addr, wb_data,
  tile_valid_q, tile_data, tile_last, tile_tag, tile_error, axi_awvalid, axi_awaddr, axi_wvalid,
  axi_wdata, axi_wstrb, axi_bready, axi_araddr, axi_rready, axi_awready, axi_wready, axi_bvalid,
  axi_bresp, axi_arready, axi_rvalid_q, axi_rdata, axi_rresp, scan_in, scan_out, scan_out_q);
  input clk;
  input axi_clk;
  input scan_en;
  input launch_d;
  input [63:0] req_data;
  output req_ready_q;
  input [7:0] wb_addr;
  input [1023:0] wb_data;
  output tile_valid_q;
  output [1023:0] tile_data;
  output tile_last;
  output [7:0] tile_tag;
  output tile_error;
  input axi_awvalid;
  input [11:0] axi_awaddr;
  input axi_wvalid;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input axi_bready;
  input [11:0] axi_araddr;
  input axi_rready;
  output axi_awready;
  output axi_wready;
  output axi_bvalid;
  output [1:0] axi_bresp;
  output axi_arready;
  output axi_rvalid_q;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  input [15:1] scan_in;
  output [15:1] scan_out;
  output scan_out_q;

  wire req_valid_q, req_valid, req_ready, req_ready_d;
  wire wb_valid_q, wb_valid;
  wire tile_credit_q, tile_credit, tile_valid, tile_valid_d;
  wire axi_arvalid_q, axi_arvalid, axi_rvalid, axi_rvalid_d;
  wire scan_in_q, scan_in_0, scan_out_0, scan_out_d;
  wire rst_n_q, rst_n, axi_rst_n_q, axi_rst_n;

  // LAUNCH REGISTERS
  // Each wire cell carries the port budget's remaining time as an annotated delay.
  DFFHQNx1_ASAP7_75t_R r_req_valid (.D(launch_d), .CLK(clk), .QN(req_valid_q));
  BUFx2_ASAP7_75t_R w_req_valid (.A(req_valid_q), .Y(req_valid));
  DFFHQNx1_ASAP7_75t_R r_wb_valid (.D(launch_d), .CLK(clk), .QN(wb_valid_q));
  BUFx2_ASAP7_75t_R w_wb_valid (.A(wb_valid_q), .Y(wb_valid));
  DFFHQNx1_ASAP7_75t_R r_tile_credit (.D(launch_d), .CLK(clk), .QN(tile_credit_q));
  BUFx2_ASAP7_75t_R w_tile_credit (.A(tile_credit_q), .Y(tile_credit));
  DFFHQNx1_ASAP7_75t_R r_axi_arvalid (.D(launch_d), .CLK(axi_clk), .QN(axi_arvalid_q));
  BUFx2_ASAP7_75t_R w_axi_arvalid (.A(axi_arvalid_q), .Y(axi_arvalid));
  DFFHQNx1_ASAP7_75t_R r_scan_in (.D(launch_d), .CLK(clk), .QN(scan_in_q));
  BUFx2_ASAP7_75t_R w_scan_in (.A(scan_in_q), .Y(scan_in_0));
  DFFHQNx1_ASAP7_75t_R r_rst_n (.D(launch_d), .CLK(clk), .QN(rst_n_q));
  BUFx2_ASAP7_75t_R w_rst_n (.A(rst_n_q), .Y(rst_n));
  DFFHQNx1_ASAP7_75t_R r_axi_rst_n (.D(launch_d), .CLK(axi_clk), .QN(axi_rst_n_q));
  BUFx2_ASAP7_75t_R w_axi_rst_n (.A(axi_rst_n_q), .Y(axi_rst_n));

  // CAPTURE REGISTERS
  BUFx2_ASAP7_75t_R w_req_ready (.A(req_ready), .Y(req_ready_d));
  DFFHQNx1_ASAP7_75t_R r_req_ready (.D(req_ready_d), .CLK(clk), .QN(req_ready_q));
  BUFx2_ASAP7_75t_R w_tile_valid (.A(tile_valid), .Y(tile_valid_d));
  DFFHQNx1_ASAP7_75t_R r_tile_valid (.D(tile_valid_d), .CLK(clk), .QN(tile_valid_q));
  BUFx2_ASAP7_75t_R w_axi_rvalid (.A(axi_rvalid), .Y(axi_rvalid_d));
  DFFHQNx1_ASAP7_75t_R r_axi_rvalid (.D(axi_rvalid_d), .CLK(axi_clk), .QN(axi_rvalid_q));
  BUFx2_ASAP7_75t_R w_scan_out (.A(scan_out_0), .Y(scan_out_d));
  DFFHQNx1_ASAP7_75t_R r_scan_out (.D(scan_out_d), .CLK(clk), .QN(scan_out_q));

  // BLOCK
  operand_gather u_gather (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n), .scan_en(scan_en),
    .scan_in({scan_in, scan_in_0}), .scan_out({scan_out, scan_out_0}),
    .req_valid(req_valid), .req_data(req_data), .req_ready(req_ready),
    .wb_valid(wb_valid), .wb_addr(wb_addr), .wb_data(wb_data),
    .tile_valid(tile_valid), .tile_data(tile_data), .tile_last(tile_last), .tile_tag(tile_tag),
    .tile_error(tile_error), .tile_credit(tile_credit),
    .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr), .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid), .axi_bresp(axi_bresp), .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr), .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rready(axi_rready));
endmodule
