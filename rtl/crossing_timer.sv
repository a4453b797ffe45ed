module crossing_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc0,
  input  logic [11:0] bc0_crossing,
  input  logic [3:0]  active_lag,
  input  logic        active_changed,
  input  logic        active_loading,
  input  logic        scan_en,
  output logic [4:0]  cycle,
  output logic [11:0] crossing,
  output logic [4:0]  sequence_number,
  output logic [11:0] oldest_crossing,
  output logic        window_wraps,
  output logic [4:0]  sequence_offset,
  output logic        aligned,
  output logic        flush,
  output logic        bc0_error,
  output logic [3:0]  lag
);

  localparam logic [4:0]  LAST_CYCLE = 5'd24;
  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [4:0]  FLUSH_CYCLES = 5'd16;

  logic        bc0_pin;
  logic [11:0] copy_bc0_crossing;
  logic [4:0]  cycle_next;
  logic [11:0] crossing_next;
  logic        crossing_ends;
  logic        expected;
  logic        realign;
  logic [4:0]  flush_count;

  always_ff @(posedge clk) begin
    bc0_pin <= bc0;
  end

  // configuration copy, taken only in the cycles after a commit
  logic       copy_clk;
  logic [3:0] copy_lag;

  clock_gate u_copy_gate (
    .clk,
    .enable(active_changed && !active_loading),
    .test_enable(scan_en),
    .gated_clock(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_bc0_crossing <= bc0_crossing;
    copy_lag <= active_lag;
  end

  // free count
  assign crossing_ends = cycle == LAST_CYCLE;
  assign cycle_next = crossing_ends ? 5'd0 : cycle + 5'd1;

  always_comb begin
    crossing_next = crossing;
    if (crossing_ends) begin
      crossing_next = crossing >= LAST_CROSSING ? 12'd0 : crossing + 12'd1;
    end
  end

  // bc0 is seen a cycle after its pin cycle, which was cycle 0: the timer then shows cycle 1
  assign expected = aligned && cycle == 5'd1 && crossing == copy_bc0_crossing;
  assign realign = bc0_pin && !expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 5'd0;
      crossing <= 12'd0;
      sequence_number <= 5'd0;
      aligned <= 1'b0;
      flush_count <= 5'd0;
      bc0_error <= 1'b0;
    end else begin
      if (realign) begin
        cycle <= 5'd2;
        crossing <= copy_bc0_crossing;
      end else begin
        cycle <= cycle_next;
        crossing <= crossing_next;
      end
      if (realign || crossing_ends) begin
        sequence_number <= sequence_number + 5'd1;
      end
      if (bc0_pin) begin
        aligned <= 1'b1;
      end
      bc0_error <= realign && aligned;
      if (realign && aligned) begin
        flush_count <= FLUSH_CYCLES;
      end else if (flush_count != 5'd0) begin
        flush_count <= flush_count - 5'd1;
      end
    end
  end

  assign flush = flush_count != 5'd0;

  // bounds of the 16 crossings that a hit entering a feeder may belong to, in step with the count
  logic [11:0] crossing_loaded;
  logic [4:0]  sequence_loaded;
  logic [12:0] oldest_difference;

  assign crossing_loaded = realign ? copy_bc0_crossing : crossing_next;
  assign sequence_loaded = (realign || crossing_ends) ? sequence_number + 5'd1 : sequence_number;
  assign oldest_difference = {1'b0, crossing_loaded} - 13'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_crossing <= 12'd3564 - 12'd15;
      window_wraps <= 1'b1;
      sequence_offset <= 5'd0;
    end else begin
      oldest_crossing <= oldest_difference[12] ? 12'(oldest_difference + 13'd3564) : oldest_difference[11:0];
      window_wraps <= oldest_difference[12];
      sequence_offset <= sequence_loaded - crossing_loaded[4:0];
    end
  end

  // the lag is taken while the core is held in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= copy_lag < 4'd2 ? 4'd2 : copy_lag;
    end
  end

endmodule
