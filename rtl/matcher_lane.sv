module matcher_lane #(
  parameter logic [2:0] SUPERLAYER = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        selected,
  input  logic [11:0] selected_crossing,
  input  logic        load,
  input  logic [57:0] load_data,
  input  logic [3:0]  load_age,
  output logic        idle,
  input  logic [11:0] newest_crossing,
  input  logic [5:0]  newest_slot,
  output logic        select_request,
  output logic [5:0]  select_index,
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

  // one segment in flight: selected from its collector, transport register, lane register,
  // shared match pipeline, result
  logic waiting;
  logic matching;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting <= 1'b0;
      matching <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      waiting <= selected || (waiting && !select_grant);
      matching <= (waiting && select_grant) || (matching && !refine_write);
      result_valid <= (matching && refine_write) || (result_valid && !result_grant);
    end
  end

  assign idle = !waiting && !matching && !result_valid;

  // age field from the transfer at the tile port; the result carries the age of the next cycle
  logic [3:0] age;
  logic [3:0] age_next;

  assign age_next = age == 4'd15 ? age : age + 4'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      age <= load_age == 4'd15 ? load_age : load_age + 4'd1;
    end else begin
      age <= age_next;
    end
  end

  assign result_age = age_next;

  // lane register beside the matcher, loaded from the transport register and refined in place
  logic        lane_clk;
  logic [15:0] position;
  logic [11:0] lane_chi2;
  logic        lane_four_hit;
  logic        lane_matched;
  logic        lane_stream;

  clock_gate u_lane_gate (
    .clk,
    .enable(load || refine_write || !rst_n),
    .test_enable(scan_en),
    .gated_clock(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (load) begin
      lane_time <= load_data[16:0];
      position <= load_data[32:17];
      lane_slope <= load_data[44:33];
      lane_chi2 <= load_data[56:45];
      lane_four_hit <= load_data[57];
      lane_matched <= 1'b0;
      lane_stream <= 1'b0;
    end else begin
      lane_time <= refined_time;
      lane_slope <= refined_slope;
      lane_matched <= refined_matched;
      lane_stream <= refined_stream;
    end
  end

  // a segment read in its first cycle at the lane is compared with the position in the transport register
  assign lane_position = load ? load_data[32:17] : position;

  // place of the fitted crossing in the history, computed as the half selects the segment and
  // refreshed while the lane waits for the port
  logic        age_clk;
  logic [11:0] fitted_crossing;
  logic [12:0] difference;
  logic [11:0] history_age;
  logic [6:0]  slot_difference;

  always_comb begin
    if (selected) begin
      fitted_crossing = selected_crossing;
    end else if (load) begin
      fitted_crossing = load_data[16:5];
    end else begin
      fitted_crossing = lane_time[16:5];
    end
  end

  // the age is taken modulo the orbit, so a crossing after the newest one is a miss
  assign difference = {1'b0, newest_crossing} - {1'b0, fitted_crossing};
  assign history_age = difference[12] ? 12'(difference + 13'd3564) : difference[11:0];
  assign slot_difference = {1'b0, newest_slot} - {1'b0, history_age[5:0]};

  clock_gate u_age_gate (
    .clk,
    .enable(selected || (waiting && !select_grant) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(age_clk)
  );

  always_ff @(posedge age_clk) begin
    select_index <= slot_difference[6] ? 6'(slot_difference + 7'd36) : slot_difference[5:0];
    select_miss <= history_age > 12'd34;
    select_plus <= history_age != 12'd0;
  end

  assign select_request = selected || (waiting && !select_grant);

  // superprimitive
  assign result_word = {select_miss, lane_stream, lane_matched, lane_four_hit, SUPERLAYER, lane_chi2,
                        lane_slope, position, lane_time};

endmodule
