module axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // byte address bits 1:0 are ignored
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [3:0]   active_lag,
  output logic [15:0]  active_vdrift,
  output logic [9:0]   active_tmax,
  output logic [15:0]  active_chi2_cut,
  output logic [15:0]  active_match_window,
  output logic [7:0]   active_match_gain,
  output logic [11:0]  active_bc0_crossing,
  output logic [127:0] active_wire_offset,
  output logic [255:0] active_dt_mask,
  output logic [63:0]  active_rpc_mask,
  output logic         active_changed,
  output logic         active_loading,
  output logic         commit_toggle,
  output logic         axi_in_reset,
  input  logic         core_in_reset,
  input  logic         timer_aligned,
  input  logic         tiles_configured,
  output logic         counter_read,
  output logic [11:2]  counter_addr,
  input  logic [31:0]  counter_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5350_4231;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [1:0]  DECERR = 2'd3;

  // configuration registers: word address, width and default
  localparam int REGISTERS = 25;
  localparam logic [5:0] WORD [REGISTERS] = '{
    6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09,
    6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17,
    6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27,
    6'h28, 6'h29
  };
  localparam int WIDTH [REGISTERS] = '{
    4, 16, 10, 16, 16, 8, 12,
    16, 16, 16, 16, 16, 16, 16, 16,
    32, 32, 32, 32, 32, 32, 32, 32,
    32, 32
  };
  localparam logic [31:0] DEFAULT [REGISTERS] = '{
    32'd6, 32'd44734, 32'd492, 32'd65535, 32'd160, 32'd16, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0
  };

  function automatic logic is_counter(input logic [11:2] addr);
    logic result;
    case (addr[11:8])
      4'h1: result = !addr[7] || addr[6:5] == 2'd0;
      4'h2: result = addr[4:2] <= 3'd6;
      4'h3: result = addr[7:5] == 3'd0 && addr[4:2] <= 3'd6;
      default: result = 1'b0;
    endcase
    return result;
  endfunction

  function automatic logic is_config(input logic [11:2] addr);
    logic result;
    result = 1'b0;
    if (addr[11:8] == 4'h0) begin
      result = addr[7:2] <= 6'h09 || addr[7:5] == 3'd2 || addr[7:5] == 3'd4 || addr[7:3] == 5'h14;
    end
    return result;
  endfunction

  // write channel: address and data are taken together
  logic        write_ready;
  logic        write_busy;
  logic        write_pending;
  logic [11:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_transfer;
  logic        commit;

  assign write_transfer = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign commit = write_pending && write_addr == 10'h001 && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_busy <= 1'b0;
      write_pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_busy && s_axi_awvalid && s_axi_wvalid;
      write_pending <= write_transfer;
      if (write_transfer) begin
        write_busy <= 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_busy <= 1'b0;
      end
      if (write_pending) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_transfer) begin
      write_addr <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (write_pending) begin
      if (is_counter(write_addr)) begin
        s_axi_bresp <= core_in_reset ? SLVERR : OKAY;
      end else if (is_config(write_addr)) begin
        s_axi_bresp <= OKAY;
      end else begin
        s_axi_bresp <= DECERR;
      end
    end
  end

  // shadow set, one gated register a byte; a write takes effect the cycle after its transfer
  logic [31:0] shadow [REGISTERS];
  logic [31:0] active [REGISTERS];
  logic        active_clk;
  logic        differs;

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    logic selected;

    assign selected = write_pending && write_addr[11:8] == 4'h0 && write_addr[7:2] == WORD[r];

    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (b * 8 < WIDTH[r]) begin : g_used
        localparam int BITS = WIDTH[r] - b * 8 < 8 ? WIDTH[r] - b * 8 : 8;
        logic            byte_clk;
        logic [BITS-1:0] value;

        clock_gate u_gate (
          .clk,
          .enable((selected && write_strobe[b]) || !rst_n),
          .test_enable(scan_en),
          .gated_clock(byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          value <= rst_n ? write_data[b*8 +: BITS] : DEFAULT[r][b*8 +: BITS];
        end

        assign shadow[r][b*8 +: BITS] = value;
      end
    end

    if (WIDTH[r] < 32) begin : g_unused
      assign shadow[r][31:WIDTH[r]] = '0;
    end
  end

  // active set; the shadow holds its defaults through the reset, which lasts several cycles
  clock_gate u_active_gate (
    .clk,
    .enable(commit || !rst_n),
    .test_enable(scan_en),
    .gated_clock(active_clk)
  );

  for (genvar r = 0; r < REGISTERS; r++) begin : g_active
    logic [WIDTH[r]-1:0] value;

    always_ff @(posedge active_clk) begin
      value <= shadow[r][WIDTH[r]-1:0];
    end

    assign active[r] = 32'(value);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_changed <= 1'b1;
      commit_toggle <= 1'b0;
      axi_in_reset <= 1'b1;
    end else begin
      if (commit) begin
        commit_toggle <= !commit_toggle;
      end
      active_changed <= commit;
      axi_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    differs <= shadow != active;
  end

  // the active set takes a new value at this clock's next edge; the core side's copies are
  // never loaded at that edge, so they take each value one core cycle or more after it stands
  assign active_loading = commit || !rst_n;

  assign active_lag = active[0][3:0];
  assign active_vdrift = active[1][15:0];
  assign active_tmax = active[2][9:0];
  assign active_chi2_cut = active[3][15:0];
  assign active_match_window = active[4][15:0];
  assign active_match_gain = active[5][7:0];
  assign active_bc0_crossing = active[6][11:0];
  assign active_rpc_mask = {active[24], active[23]};

  for (genvar k = 0; k < 8; k++) begin : g_wide
    assign active_wire_offset[k*16 +: 16] = active[7+k][15:0];
    assign active_dt_mask[k*32 +: 32] = active[15+k];
  end

  // read channel
  logic        read_ready;
  logic        read_busy;
  logic        read_pending;
  logic [1:0]  read_wait;
  logic [11:2] read_addr;
  logic        read_transfer;
  logic [31:0] config_value;

  assign read_transfer = read_ready && s_axi_arvalid;
  assign s_axi_arready = read_ready;
  assign counter_read = read_pending;
  assign counter_addr = read_addr;

  always_comb begin
    config_value = 32'd0;
    if (read_addr[7:2] == 6'h00) begin
      config_value = BLOCK_ID;
    end
    if (read_addr[7:2] == 6'h02) begin
      config_value = {28'd0, differs, tiles_configured, timer_aligned, core_in_reset};
    end
    for (int r = 0; r < REGISTERS; r++) begin
      if (read_addr[7:2] == WORD[r]) begin
        config_value = shadow[r];
      end
    end
  end

  // a counter's word is collected from the units beside the tiles on the core side, which
  // takes six core cycles from the address, so it is taken three cycles later than a register's
  logic counter_waits;

  assign counter_waits = read_wait != 2'd0 && is_counter(read_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_busy <= 1'b0;
      read_pending <= 1'b0;
      read_wait <= 2'd0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && !read_busy && s_axi_arvalid;
      if (read_transfer) begin
        read_busy <= 1'b1;
        read_pending <= 1'b1;
        read_wait <= 2'd3;
      end else if (read_pending) begin
        if (counter_waits) begin
          read_wait <= read_wait - 2'd1;
        end else begin
          read_pending <= 1'b0;
          s_axi_rvalid <= 1'b1;
        end
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_transfer) begin
      read_addr <= s_axi_araddr[11:2];
    end
    if (read_pending && !counter_waits) begin
      if (is_counter(read_addr)) begin
        s_axi_rdata <= core_in_reset ? 32'd0 : counter_data;
        s_axi_rresp <= core_in_reset ? SLVERR : OKAY;
      end else if (is_config(read_addr)) begin
        s_axi_rdata <= config_value;
        s_axi_rresp <= OKAY;
      end else begin
        s_axi_rdata <= 32'd0;
        s_axi_rresp <= DECERR;
      end
    end
  end

endmodule
