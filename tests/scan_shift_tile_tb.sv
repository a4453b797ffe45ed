module scan_shift_tile_tb;

  logic       clk;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_driver #(.CHAINS(2)) u_driver (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // functional inputs rest at 0 through the shift
  fit_tile dut (
    .core_clk        (clk),
    .core_rst_n      (1'b0),
    .hit_valid       (1'b0),
    .hit_end         (1'b0),
    .hit_data        ('0),
    .seg_valid       (),
    .seg_ready       (1'b0),
    .seg_data        (),
    .cfg_valid       (1'b0),
    .cfg_addr        ('0),
    .cfg_data        ('0),
    .xing_strobe     (1'b0),
    .stat_valid      (),
    .stat_hypotheses (),
    .stat_drop4      (),
    .stat_drop3      (),
    .stat_overflow   (),
    .stat_queue_drop (),
    .stat_segment    (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
