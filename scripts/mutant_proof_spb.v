// the unit under the clocks of the top's pins: axi_clk rises with every other rising edge of
// core_clk. Inputs change only after an edge of their own clock, and both resets are held for
// the first 15 half cycles, after which they are free
module mutant_proof_spb (
  input          axi_rst_pin_n,
  input          core_rst_pin_n,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_awvalid,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  input          s_axi_wvalid,
  input          s_axi_bready,
  input  [11:0]  s_axi_araddr,
  input          s_axi_arvalid,
  input          s_axi_rready,
  input          core_in_reset,
  input          timer_aligned,
  input          tiles_configured,
  input  [31:0]  counter_data,
  output         s_axi_awready,
  output         s_axi_wready,
  output [1:0]   s_axi_bresp,
  output         s_axi_bvalid,
  output         s_axi_arready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  output         s_axi_rvalid,
  output         active_loading,
  output         commit_toggle,
  output         axi_in_reset,
  output         counter_read,
  output [11:2]  counter_addr,
  output [519:0] active_set,
  output [519:0] copy_plain,
  output [519:0] copy_in_reset
);

  // clocks
  reg [1:0] phase = 2'd0;
  reg [3:0] start = 4'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    if (start != 4'd15) start <= start + 4'd1;
  end

  wire core_clk = phase[0];
  wire axi_clk = phase == 2'd1 || phase == 2'd2;

  // axi_clk inputs
  reg        axi_rst_n;
  reg [11:0] awaddr;
  reg        awvalid;
  reg [31:0] wdata;
  reg [3:0]  wstrb;
  reg        wvalid;
  reg        bready;
  reg [11:0] araddr;
  reg        arvalid;
  reg        rready;

  always @(posedge axi_clk) begin
    axi_rst_n <= axi_rst_pin_n && start == 4'd15;
    awaddr <= s_axi_awaddr;
    awvalid <= s_axi_awvalid;
    wdata <= s_axi_wdata;
    wstrb <= s_axi_wstrb;
    wvalid <= s_axi_wvalid;
    bready <= s_axi_bready;
    araddr <= s_axi_araddr;
    arvalid <= s_axi_arvalid;
    rready <= s_axi_rready;
  end

  // core_clk inputs
  reg        core_rst_n;
  reg        in_reset;
  reg        aligned;
  reg        configured;
  reg [31:0] counter;

  always @(posedge core_clk) begin
    core_rst_n <= core_rst_pin_n && start == 4'd15;
    in_reset <= core_in_reset;
    aligned <= timer_aligned;
    configured <= tiles_configured;
    counter <= counter_data;
  end

  config_copies u_unit (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_rready(rready),
    .core_in_reset(in_reset),
    .timer_aligned(aligned),
    .tiles_configured(configured),
    .counter_data(counter),
    .s_axi_awready(s_axi_awready),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .active_loading(active_loading),
    .commit_toggle(commit_toggle),
    .axi_in_reset(axi_in_reset),
    .counter_read(counter_read),
    .counter_addr(counter_addr),
    .active_set(active_set),
    .copy_plain(copy_plain),
    .copy_in_reset(copy_in_reset)
  );

endmodule
