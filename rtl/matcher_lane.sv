module matcher_lane #(
  parameter logic [2:0] SUPERLAYER = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        seg_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the low chi-square bits drop out of the superprimitive
  input  logic [61:0] seg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        seg_ready,
  input  logic [11:0] newest_crossing,
  input  logic [11:0] oldest_crossing,
  input  logic        window_wraps,
  input  logic [4:0]  index_offset,
  output logic        select_request,
  output logic [4:0]  select_index,
  output logic        select_minus,
  output logic        select_plus,
  output logic        select_miss,
  input  logic        select_grant,
  output logic [15:0] lane_position,
  output logic [11:0] lane_slope,
  output logic [16:0] lane_time,
  input  logic        refine_write,
  input  logic [16:0] refined_time,
  input  logic [11:0] refined_slope,
  input  logic        refined_matched,
  input  logic        refined_stream,
  output logic        result_valid,
  output logic [63:0] result_word,
  output logic [3:0]  result_age,
  input  logic        result_grant
);

  // one segment in flight: collector, lane register, shared match pipeline, result
  logic        collected;
  logic        waiting;
  logic        matching;
  logic        transfer;
  logic        busy_next;
  logic [3:0]  age;

  assign transfer = seg_valid && seg_ready;
  assign busy_next = transfer || collected || waiting || matching || (result_valid && !result_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      collected <= 1'b0;
      waiting <= 1'b0;
      matching <= 1'b0;
      result_valid <= 1'b0;
      seg_ready <= 1'b0;
    end else begin
      collected <= transfer;
      waiting <= collected || (waiting && !select_grant);
      matching <= (waiting && select_grant) || (matching && !refine_write);
      result_valid <= (matching && refine_write) || (result_valid && !result_grant);
      seg_ready <= !busy_next;
    end
  end

  // age field from the transfer at the tile port; the result carries the age of the next cycle
  logic [3:0] age_next;

  assign age_next = age == 4'd15 ? age : age + 4'd1;

  always_ff @(posedge clk) begin
    age <= transfer ? 4'd1 : age_next;
  end

  assign result_age = age_next;

  // collector register beside the tile
  logic        collector_clk;
  logic [57:0] collector;

  clock_gate u_collector_gate (
    .clk,
    .enable(transfer || !rst_n),
    .test_enable(scan_en),
    .gated_clock(collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    collector <= {seg_data[61:49], seg_data[44:0]};
  end

  // lane register beside the matcher, refined in place
  logic        lane_clk;
  logic [11:0] lane_chi2;
  logic        lane_four_hit;
  logic        lane_matched;
  logic        lane_stream;

  clock_gate u_lane_gate (
    .clk,
    .enable(collected || refine_write || !rst_n),
    .test_enable(scan_en),
    .gated_clock(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (collected) begin
      lane_time <= collector[16:0];
      lane_position <= collector[32:17];
      lane_slope <= collector[44:33];
      lane_chi2 <= collector[56:45];
      lane_four_hit <= collector[57];
      lane_matched <= 1'b0;
      lane_stream <= 1'b0;
    end else begin
      lane_time <= refined_time;
      lane_slope <= refined_slope;
      lane_matched <= refined_matched;
      lane_stream <= refined_stream;
    end
  end

  // place of the fitted crossing in the history, refreshed while the lane waits for the port
  logic        age_clk;
  logic [11:0] fitted_crossing;
  logic        after_oldest;
  logic        before_newest;

  assign fitted_crossing = collected ? collector[16:5] : lane_time[16:5];
  assign after_oldest = fitted_crossing >= oldest_crossing;
  assign before_newest = fitted_crossing <= newest_crossing;

  clock_gate u_age_gate (
    .clk,
    .enable(collected || (waiting && !select_grant) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(age_clk)
  );

  // a crossing after the newest one lies across the orbit wrap, 3564 = 12 mod 32 crossings back
  always_ff @(posedge age_clk) begin
    select_index <= index_offset + fitted_crossing[4:0] - (before_newest ? 5'd0 : 5'd12);
    select_miss <= window_wraps ? !(after_oldest || before_newest) : !(after_oldest && before_newest);
    select_minus <= fitted_crossing != oldest_crossing;
    select_plus <= fitted_crossing != newest_crossing;
  end

  assign select_request = collected || (waiting && !select_grant);

  // superprimitive
  assign result_word = {select_miss, lane_stream, lane_matched, lane_four_hit, SUPERLAYER, lane_chi2,
                        lane_slope, lane_position, lane_time};

endmodule
