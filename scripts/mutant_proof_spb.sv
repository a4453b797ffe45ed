// the configuration registers and, beside them, a copy of the whole active set behind each form
// of copy gate that the core-side units use
module config_copies (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         core_rst_n,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         core_in_reset,
  input  logic         timer_aligned,
  input  logic         tiles_configured,
  input  logic [31:0]  counter_data,
  output logic         s_axi_awready,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  output logic         active_loading,
  output logic         commit_toggle,
  output logic         axi_in_reset,
  output logic         counter_read,
  output logic [11:2]  counter_addr,
  output logic [519:0] active_set,
  output logic [519:0] copy_plain,
  output logic [519:0] copy_in_reset
);

  logic [3:0]   active_lag;
  logic [15:0]  active_vdrift;
  logic [9:0]   active_tmax;
  logic [15:0]  active_chi2_cut;
  logic [15:0]  active_match_window;
  logic [7:0]   active_match_gain;
  logic [11:0]  active_bc0_crossing;
  logic [127:0] active_wire_offset;
  logic [255:0] active_dt_mask;
  logic [63:0]  active_rpc_mask;
  logic         active_changed;

  axi_regs u_axi_regs (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .scan_en(1'b0),
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .active_lag,
    .active_vdrift,
    .active_tmax,
    .active_chi2_cut,
    .active_match_window,
    .active_match_gain,
    .active_bc0_crossing,
    .active_wire_offset,
    .active_dt_mask,
    .active_rpc_mask,
    .active_changed,
    .active_loading,
    .commit_toggle,
    .axi_in_reset,
    .core_in_reset,
    .timer_aligned,
    .tiles_configured,
    .counter_read,
    .counter_addr,
    .counter_data
  );

  assign active_set = {active_lag, active_vdrift, active_tmax, active_chi2_cut, active_match_window,
                       active_match_gain, active_bc0_crossing, active_wire_offset, active_dt_mask,
                       active_rpc_mask};

  // the copies of the timer, the config bus and the matcher
  logic plain_clk;

  clock_gate u_plain_gate (
    .clk(core_clk),
    .enable(active_changed && !active_loading),
    .test_enable(1'b0),
    .gated_clock(plain_clk)
  );

  always_ff @(posedge plain_clk) begin
    copy_plain <= active_set;
  end

  // the copies of the feeders, also loaded in core reset
  logic in_reset_clk;

  clock_gate u_in_reset_gate (
    .clk(core_clk),
    .enable((active_changed || !core_rst_n) && !active_loading),
    .test_enable(1'b0),
    .gated_clock(in_reset_clk)
  );

  always_ff @(posedge in_reset_clk) begin
    copy_in_reset <= active_set;
  end

endmodule
