`timescale 1ns/1ps
module reset_x_tile_tb;

  // the tile sees the top's reset after its synchronizer and distribution, four cycles short
  localparam int RESET = 12;
  localparam int SETTLE = 3;
  localparam int CROSSINGS = 24;

  logic        core_clk;
  logic        core_rst_n;
  logic        hit_valid;
  logic        hit_end;
  logic [25:0] hit_data;
  logic        seg_valid;
  logic        seg_ready;
  logic [61:0] seg_data;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [16:0] cfg_data;
  logic        xing_strobe;
  logic        stat_valid;
  logic [7:0]  stat_hypotheses;
  logic [15:0] stat_drop4;
  logic [15:0] stat_drop3;
  logic [4:0]  stat_overflow;
  logic [3:0]  stat_queue_drop;
  logic [3:0]  stat_segment;
  logic [1:0]  scan_out;

  fit_tile dut (
    .core_clk,
    .core_rst_n,
    .hit_valid,
    .hit_end,
    .hit_data,
    .seg_valid,
    .seg_ready,
    .seg_data,
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .xing_strobe,
    .stat_valid,
    .stat_hypotheses,
    .stat_drop4,
    .stat_drop3,
    .stat_overflow,
    .stat_queue_drop,
    .stat_segment,
    .scan_en  (1'b0),
    .scan_in  (2'b0),
    .scan_out
  );

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // the default set: TMAX, CHI2_CUT, WIRE_OFFSET, VP(4), VP(12), VP(28), VS(4), VS(20), VS(28)
  localparam int CONFIG [9] = '{492, 65535, 0, 11183, 3727, 1597, 55057, 11011, 7865};

  int  cycle;
  int  fall;
  int  faults;
  int  checked;
  int  segments;
  int  start;

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    if (fall >= 0 && cycle >= fall + SETTLE) begin
      checked++;
      if ($isunknown(seg_valid) || $isunknown(stat_valid)) begin
        if (faults < 8) $display("RESETX cycle %0d: seg_valid %b, stat_valid %b", cycle, seg_valid, stat_valid);
        faults++;
      end
      if (seg_valid === 1'b1) segments++;
    end
  end

  initial begin
    fall = -1;
    core_rst_n = 1'bx;
    hit_valid = 1'b0;
    hit_end = 1'b0;
    hit_data = '0;
    seg_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    xing_strobe = 1'b0;

    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = cycle;
    repeat (RESET) @(negedge core_clk);
    core_rst_n = 1'b1;

    // crossings of 25 cycles: a config word and a strobe in each, a track in every fourth
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      @(negedge core_clk);
      start = cycle;
      xing_strobe = 1'b1;
      cfg_valid = 1'b1;
      cfg_addr = 4'(crossing % 9);
      cfg_data = 17'(CONFIG[crossing % 9]);
      @(negedge core_clk);
      xing_strobe = 1'b0;
      cfg_valid = 1'b0;
      if (crossing >= 10 && crossing % 4 == 2) begin
        for (int layer = 0; layer < 4; layer++) begin
          hit_valid = 1'b1;
          hit_data = {7'(20), 2'(layer), 12'(crossing), 5'(8 + 3 * layer)};
          @(negedge core_clk);
        end
        hit_valid = 1'b0;
      end
      hit_end = 1'b1;
      hit_data = 26'(crossing);
      @(negedge core_clk);
      hit_end = 1'b0;
      hit_data = '0;
      while (cycle < start + 25) @(negedge core_clk);
    end
    repeat (100) @(negedge core_clk);

    $display("RESETX %0d cycles checked, %0d with an unknown output, %0d with a segment offered", checked, faults, segments);
    if (checked > 0 && faults == 0) $display("RESETX PASS");
    else $error("RESETX FAIL");
    $finish;
  end

endmodule
