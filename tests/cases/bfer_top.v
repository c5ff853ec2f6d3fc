// ============================================================================
// bfer_top.v : one bfer block wired to top-level ports
// ============================================================================

module bfer_top (
  input          core_clk,
  input          axi_clk,
  input          core_rst_n,
  input          axi_rst_n,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input          hdr_valid,
  output         hdr_ready,
  input  [767:0] hdr_data,
  input  [63:0]  hdr_meta,

  output         disp_valid,
  input          disp_ready,
  output [63:0]  disp_data,

  output [3:0]   rep_valid,
  input  [3:0]   rep_ready,
  output [383:0] rep_data,

  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [17:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [17:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp
);

  bfer u_bfer (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_meta      (hdr_meta),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_data      (rep_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

endmodule
