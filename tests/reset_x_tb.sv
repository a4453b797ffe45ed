`timescale 1ns/1ps
module reset_x_tb;

  localparam int CORE_RESET = 16;
  localparam int AXI_RESET = 8;
  localparam int CORE_SETTLE = 3;
  localparam int AXI_SETTLE = 5;
  localparam int RUN = 600;

  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         bc0;
  logic [7:0]   dt_valid;
  logic [255:0] dt_data;
  logic [7:0]   dt_ready;
  logic [1:0]   rpc_valid;
  logic [63:0]  rpc_data;
  logic [1:0]   rpc_ready;
  logic         sp_valid;
  logic [63:0]  sp_data;
  logic         sp_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [8:0]   scan_out;

  spb_top dut (
    .core_clk,
    .axi_clk,
    .core_rst_n,
    .axi_rst_n,
    .bc0,
    .dt_valid,
    .dt_data,
    .dt_ready,
    .rpc_valid,
    .rpc_data,
    .rpc_ready,
    .sp_valid,
    .sp_data,
    .sp_ready,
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
    .scan_en   (1'b0),
    .scan_in   (9'b0),
    .scan_out
  );

  // axi_clk rises with every other rising edge of core_clk
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    axi_clk = 1'b0;
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1.0;
    end
  end

  int  core_cycle;
  int  axi_cycle;
  int  core_fall;
  int  axi_fall;
  int  faults;
  int  checked;
  int  bc0_cycle;
  int  responses;
  int  ready_cycle;
  int  superprimitives;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  task automatic fault(string what);
    if (faults < 8) $display("RESETX core cycle %0d: %s", core_cycle, what);
    faults++;
  endtask

  // every control output is 0 or 1 once its reset has acted
  always @(negedge core_clk) begin
    if (core_fall >= 0 && core_cycle >= core_fall + CORE_SETTLE) begin
      checked++;
      if ($isunknown(dt_ready)) fault($sformatf("dt_ready %b", dt_ready));
      if ($isunknown(rpc_ready)) fault($sformatf("rpc_ready %b", rpc_ready));
      if ($isunknown(sp_valid)) fault($sformatf("sp_valid %b", sp_valid));
      if (dt_ready[0] === 1'b1 && ready_cycle < 0) ready_cycle = core_cycle;
      if (sp_valid === 1'b1) superprimitives++;
    end
    if (axi_fall >= 0 && axi_cycle >= axi_fall + AXI_SETTLE) begin
      if ($isunknown(s_axi_awready)) fault($sformatf("s_axi_awready %b", s_axi_awready));
      if ($isunknown(s_axi_wready)) fault($sformatf("s_axi_wready %b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) fault($sformatf("s_axi_bvalid %b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) fault($sformatf("s_axi_arready %b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) fault($sformatf("s_axi_rvalid %b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fault($sformatf("s_axi_bresp %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) fault($sformatf("s_axi_rresp %b", s_axi_rresp));
    end
  end

  always @(posedge axi_clk) begin
    if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready)) responses++;
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 50 && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1); i++) @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int i = 0; i < 50 && s_axi_bvalid !== 1'b1; i++) @(negedge axi_clk);
    @(negedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < 50 && s_axi_arready !== 1'b1; i++) @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    for (int i = 0; i < 50 && s_axi_rvalid !== 1'b1; i++) @(negedge axi_clk);
    @(negedge axi_clk);
  endtask

  // a hit word: cell, layer, crossing and phase
  function automatic logic [31:0] hit(int layer, int wire_number, int crossing, int phase);
    return {6'b0, 7'(wire_number), 2'(layer), 12'(crossing), 5'(phase)};
  endfunction

  initial begin
    core_fall = -1;
    axi_fall = -1;
    ready_cycle = -1;
    core_rst_n = 1'bx;
    axi_rst_n = 1'bx;
    bc0 = 1'b0;
    dt_valid = '0;
    dt_data = '0;
    rpc_valid = '0;
    rpc_data = '0;
    sp_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // both resets at their minimum length, from an unknown pin level
    repeat (2) @(negedge axi_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall = core_cycle;
    axi_fall = axi_cycle;
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clk);
        #0.25 core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET) @(posedge axi_clk);
        #0.25 axi_rst_n = 1'b1;
      end
    join

    // a counter read while the core leaves reset, a write, then reads of the identifier and of an empty address
    fork
      begin
        axi_read(12'h304);
        axi_write(12'h00c, 32'd6);
        axi_read(12'h000);
        axi_read(12'h7fc);
      end
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk) bc0 = 1'b1;
        bc0_cycle = core_cycle;
        @(negedge core_clk) bc0 = 1'b0;
      end
    join

    // four hits of one track once stream 0 takes hits
    for (int i = 0; i < RUN && dt_ready[0] !== 1'b1; i++) @(negedge core_clk);
    for (int layer = 0; layer < 4; layer++) begin
      @(negedge core_clk);
      dt_valid[0] = 1'b1;
      dt_data[31:0] = hit(layer, 20, (core_cycle - bc0_cycle) / 25, 8 + 3 * layer);
      for (int i = 0; i < 20 && dt_ready[0] !== 1'b1; i++) @(negedge core_clk);
    end
    @(negedge core_clk);
    dt_valid = '0;
    repeat (RUN) @(negedge core_clk);

    $display("RESETX %0d cycles checked, %0d outputs unknown, %0d of 4 AXI responses, dt_ready from cycle %0d, %0d cycles with sp_valid",
             checked, faults, responses, ready_cycle, superprimitives);
    if (checked > 0 && faults == 0 && responses == 4) $display("RESETX PASS");
    else $error("RESETX FAIL");
    $finish;
  end

endmodule
