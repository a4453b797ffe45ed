module scan_shift_top_tb;

  logic       clk;
  logic       scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_driver #(.CHAINS(9)) u_driver (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // both clocks run at the shift rate; functional inputs rest at 0
  spb_top dut (
    .core_clk      (clk),
    .axi_clk       (clk),
    .core_rst_n    (1'b0),
    .axi_rst_n     (1'b0),
    .bc0           (1'b0),
    .dt_valid      ('0),
    .dt_data       ('0),
    .dt_ready      (),
    .rpc_valid     ('0),
    .rpc_data      ('0),
    .rpc_ready     (),
    .sp_valid      (),
    .sp_data       (),
    .sp_ready      (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
