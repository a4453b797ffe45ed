module rpc_matcher (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          scan_en,
  input  logic [15:0]   active_match_window,
  input  logic [7:0]    active_match_gain,
  input  logic          active_changed,
  input  logic          active_loading,
  input  logic          history_write,
  input  logic [11:0]   history_crossing,
  input  logic [1:0]    history_count0,
  input  logic [37:0]   history_clusters0,
  input  logic [1:0]    history_count1,
  input  logic [37:0]   history_clusters1,
  input  logic [7:0]    seg_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the low chi-square bits drop out of the superprimitive
  input  logic [495:0]  seg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]    seg_ready,
  output logic [7:0]    result_valid,
  output logic [511:0]  result_word,
  output logic [31:0]   result_age,
  input  logic [7:0]    result_grant,
  output logic          history_miss,
  output logic          cluster_overflow
);

  localparam logic [11:0] LAST_CROSSING = 12'd3563;

  // configuration copy, taken only in the cycles after a commit
  logic        copy_clk;
  logic [15:0] copy_match_window;
  logic [7:0]  copy_match_gain;

  clock_gate u_copy_gate (
    .clk,
    .enable(active_changed && !active_loading),
    .test_enable(scan_en),
    .gated_clock(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_match_window <= active_match_window;
    copy_match_gain <= active_match_gain;
  end

  // cluster history
  logic [11:0] newest_crossing;
  logic [5:0]  newest_slot;
  logic [5:0]  select_index;
  logic        select_plus;
  logic        select_miss;
  logic [3:0]  selected_valid;
  logic [87:0] selected_entry;
  logic        selected_overflow;

  cluster_history u_history (
    .clk,
    .rst_n,
    .flush,
    .scan_en,
    .write(history_write),
    .write_crossing(history_crossing),
    .write_count0(history_count0),
    .write_clusters0(history_clusters0),
    .write_count1(history_count1),
    .write_clusters1(history_clusters1),
    .newest_crossing,
    .newest_slot,
    .select_index,
    .select_plus,
    .select_miss,
    .selected_valid,
    .selected_entry,
    .selected_overflow
  );

  // collectors beside the tiles; a tile k is in half k[1] at place {k[2], k[0]}
  logic [7:0]  collector_full_next;
  logic [57:0] collector_data [8];
  logic [3:0]  collector_age [8];
  logic [7:0]  moving;
  logic [7:0]  moving_next;
  logic [7:0]  lane_idle;

  for (genvar k = 0; k < 8; k++) begin : g_collector
    logic        transfer;
    logic        full;
    logic        ready;
    logic        data_clk;
    logic [57:0] data;
    logic [3:0]  age;

    assign transfer = seg_valid[k] && ready;
    assign collector_full_next[k] = transfer || (full && !moving[k]);

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        full <= 1'b0;
        ready <= 1'b0;
      end else begin
        full <= collector_full_next[k];
        ready <= !collector_full_next[k] || moving_next[k];
      end
    end

    always_ff @(posedge clk) begin
      if (transfer) begin
        age <= 4'd1;
      end else if (age != 4'd15) begin
        age <= age + 4'd1;
      end
    end

    clock_gate u_data_gate (
      .clk,
      .enable(transfer || !rst_n),
      .test_enable(scan_en),
      .gated_clock(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= {seg_data[k*62+49 +: 13], seg_data[k*62 +: 45]};
    end

    assign seg_ready[k] = ready;
    assign collector_data[k] = data;
    assign collector_age[k] = age;
  end

  // one transport register a half, granted round robin a cycle ahead to a full collector whose
  // lane is free in the next cycle
  logic        transport_valid [2];
  logic [1:0]  transport_place [2];
  logic [57:0] transport_data [2];
  logic [3:0]  transport_age [2];
  logic [11:0] selected_crossing [2];

  for (genvar h = 0; h < 2; h++) begin : g_transport
    logic [3:0]  eligible;
    logic [3:0]  grant;
    logic [3:0]  grant_next;
    logic [1:0]  grant_place;
    logic [1:0]  last_grant;
    logic [57:0] chosen_data;
    logic [3:0]  chosen_age;
    logic        data_clk;
    logic        valid;
    logic [1:0]  place;
    logic [57:0] data;
    logic [3:0]  age;

    for (genvar p = 0; p < 4; p++) begin : g_place
      localparam int TILE = 4 * (p / 2) + 2 * h + p % 2;

      assign eligible[p] = collector_full_next[TILE] && !grant[p] && lane_idle[TILE];
      assign moving[TILE] = grant[p];
      assign moving_next[TILE] = grant_next[p];
    end

    always_comb begin
      grant_next = 4'd0;
      grant_place = last_grant;
      for (int step = 4; step >= 1; step--) begin
        if (eligible[2'(last_grant + 2'(step))]) begin
          grant_next = 4'd1 << (last_grant + 2'(step));
          grant_place = last_grant + 2'(step);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        grant <= 4'd0;
        last_grant <= 2'd3;
      end else begin
        grant <= grant_next;
        if (|grant_next) begin
          last_grant <= grant_place;
        end
      end
    end

    always_comb begin
      chosen_data = 58'd0;
      chosen_age = 4'd0;
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          chosen_data = chosen_data | collector_data[4 * (p / 2) + 2 * h + p % 2];
          chosen_age = chosen_age | collector_age[4 * (p / 2) + 2 * h + p % 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        valid <= 1'b0;
      end else begin
        valid <= |grant;
      end
    end

    clock_gate u_data_gate (
      .clk,
      .enable(|grant || !rst_n),
      .test_enable(scan_en),
      .gated_clock(data_clk)
    );

    always_ff @(posedge data_clk) begin
      place <= {grant[3] || grant[2], grant[3] || grant[1]};
      data <= chosen_data;
      age <= chosen_age == 4'd15 ? chosen_age : chosen_age + 4'd1;
    end

    assign transport_valid[h] = valid;
    assign transport_place[h] = place;
    assign transport_data[h] = data;
    assign transport_age[h] = age;
    assign selected_crossing[h] = chosen_data[16:5];
  end

  // lanes beside the matcher
  logic [7:0]  request;
  logic [7:0]  grant;
  logic [5:0]  lane_index [8];
  logic [7:0]  lane_plus;
  logic [7:0]  lane_miss;
  logic [15:0] lane_position [8];
  logic [11:0] lane_slope [8];
  logic [16:0] lane_time [8];
  logic [7:0]  refine_write;
  logic [16:0] refined_time;
  logic [11:0] refined_slope;
  logic        refined_matched;
  logic        refined_stream;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    localparam int HALF = (k / 2) % 2;
    localparam logic [1:0] PLACE = 2'(2 * (k / 4) + k % 2);

    matcher_lane #(
      .SUPERLAYER(3'(k))
    ) u_lane (
      .clk,
      .rst_n,
      .flush,
      .scan_en,
      .selected(moving[k]),
      .selected_crossing(selected_crossing[HALF]),
      .load(transport_valid[HALF] && transport_place[HALF] == PLACE),
      .load_data(transport_data[HALF]),
      .load_age(transport_age[HALF]),
      .idle(lane_idle[k]),
      .newest_crossing,
      .newest_slot,
      .select_request(request[k]),
      .select_index(lane_index[k]),
      .select_plus(lane_plus[k]),
      .select_miss(lane_miss[k]),
      .select_grant(grant[k]),
      .lane_position(lane_position[k]),
      .lane_slope(lane_slope[k]),
      .lane_time(lane_time[k]),
      .refine_write(refine_write[k]),
      .refined_time,
      .refined_slope,
      .refined_matched,
      .refined_stream,
      .result_valid(result_valid[k]),
      .result_word(result_word[k*64 +: 64]),
      .result_age(result_age[k*4 +: 4]),
      .result_grant(result_grant[k])
    );
  end

  // history port, granted a cycle ahead in round robin
  logic [2:0] last_grant;
  logic [7:0] grant_next;
  logic [2:0] grant_next_index;

  always_comb begin
    grant_next = 8'd0;
    grant_next_index = last_grant;
    for (int step = 8; step >= 1; step--) begin
      if (request[3'(last_grant + 3'(step))]) begin
        grant_next = 8'd1 << (last_grant + 3'(step));
        grant_next_index = last_grant + 3'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      grant <= 8'd0;
      last_grant <= 3'd7;
    end else begin
      grant <= grant_next;
      last_grant <= grant_next_index;
    end
  end

  always_comb begin
    select_index = 6'd0;
    select_plus = 1'b0;
    select_miss = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        select_index = select_index | lane_index[k];
        select_plus = select_plus | lane_plus[k];
        select_miss = select_miss | lane_miss[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_miss <= 1'b0;
      cluster_overflow <= 1'b0;
    end else begin
      history_miss <= |grant && select_miss && !flush;
      cluster_overflow <= |grant && !select_miss && selected_overflow && !flush;
    end
  end

  // shared match pipeline; the port takes one segment a cycle, so each stage holds one
  logic [7:0]  compare_lane;
  logic [7:0]  choose_lane;
  logic [7:0]  refine_lane;
  logic        pipeline_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compare_lane <= 8'd0;
      choose_lane <= 8'd0;
      refine_lane <= 8'd0;
    end else begin
      compare_lane <= grant;
      choose_lane <= compare_lane;
      refine_lane <= choose_lane;
    end
  end

  assign refine_write = refine_lane;

  clock_gate u_pipeline_gate (
    .clk,
    .enable(|grant || |compare_lane || |choose_lane || !rst_n),
    .test_enable(scan_en),
    .gated_clock(pipeline_clk)
  );

  // selected clusters: {valid, offset[1:0], stream, phase[4:0], value[16:0]}, value 4 x position
  logic [3:0]  compare_valid;
  logic [1:0]  compare_offset [4];
  logic        compare_stream [4];
  logic [4:0]  compare_phase [4];
  logic [16:0] compare_value [4];
  logic [15:0] compare_position;
  logic [15:0] granted_position;

  always_comb begin
    granted_position = 16'd0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        granted_position = granted_position | lane_position[k];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    compare_position <= granted_position;
    for (int j = 0; j < 4; j++) begin
      compare_valid[j] <= selected_valid[j];
      compare_offset[j] <= selected_entry[j*22+20 +: 2];
      compare_stream[j] <= selected_entry[j*22+19];
      compare_phase[j] <= selected_entry[j*22 +: 5];
      compare_value[j] <= {selected_entry[j*22+18], selected_entry[j*22+5 +: 14], 2'b00};
    end
  end

  // pair compare
  logic [16:0] dpos [4];
  logic [16:0] distance [4];
  logic [3:0]  choose_valid;
  logic [1:0]  choose_offset [4];
  logic        choose_stream [4];
  logic [4:0]  choose_phase [4];
  logic        choose_sign [4];
  logic [15:0] choose_distance [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dpos[j] = compare_value[j] - {compare_position[15], compare_position};
      distance[j] = dpos[j][16] ? -dpos[j] : dpos[j];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int j = 0; j < 4; j++) begin
      choose_valid[j] <= compare_valid[j] && distance[j][15:0] <= copy_match_window;
      choose_offset[j] <= compare_offset[j];
      choose_stream[j] <= compare_stream[j];
      choose_phase[j] <= compare_phase[j];
      choose_sign[j] <= dpos[j][16];
      choose_distance[j] <= distance[j][15:0];
    end
  end

  // best match: smallest distance, the earlier cluster between equals
  logic       low_pick;
  logic       high_pick;
  logic       low_found;
  logic       high_found;
  logic [1:0] best;
  logic       best_found;

  always_comb begin
    low_pick = !choose_valid[0] || (choose_valid[1] && choose_distance[1] < choose_distance[0]);
    high_pick = !choose_valid[2] || (choose_valid[3] && choose_distance[3] < choose_distance[2]);
    low_found = choose_valid[0] || choose_valid[1];
    high_found = choose_valid[2] || choose_valid[3];
    if (!low_found || (high_found
        && (high_pick ? choose_distance[3] : choose_distance[2]) < (low_pick ? choose_distance[1] : choose_distance[0]))) begin
      best = {1'b1, high_pick};
    end else begin
      best = {1'b0, low_pick};
    end
    best_found = low_found || high_found;
  end

  logic        refine_matched;
  logic [1:0]  refine_offset;
  logic        refine_stream;
  logic [4:0]  refine_phase;
  logic [16:0] refine_dpos;
  logic [16:0] refine_time;
  logic [11:0] refine_slope;
  logic [16:0] choose_time;
  logic [11:0] choose_slope;

  // the segment's time and slope are taken from its lane a stage ahead of their use
  always_comb begin
    choose_time = 17'd0;
    choose_slope = 12'd0;
    for (int k = 0; k < 8; k++) begin
      if (choose_lane[k]) begin
        choose_time = choose_time | lane_time[k];
        choose_slope = choose_slope | lane_slope[k];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    refine_matched <= best_found;
    refine_offset <= choose_offset[best];
    refine_stream <= choose_stream[best];
    refine_phase <= choose_phase[best];
    refine_dpos <= choose_sign[best] ? -{1'b0, choose_distance[best]} : {1'b0, choose_distance[best]};
    refine_time <= choose_time;
    refine_slope <= choose_slope;
  end

  // time and angle refinement
  logic [11:0]        fitted_crossing;
  logic signed [25:0] product;
  logic signed [16:0] slope_sum;
  logic [11:0]        cluster_crossing;

  assign fitted_crossing = refine_time[16:5];
  assign product = $signed(refine_dpos) * $signed({1'b0, copy_match_gain});
  assign slope_sum = 17'(product >>> 10) + 17'($signed(refine_slope));

  always_comb begin
    case (refine_offset)
      2'd1: cluster_crossing = fitted_crossing == 12'd0 ? LAST_CROSSING : fitted_crossing - 12'd1;
      2'd2: cluster_crossing = fitted_crossing >= LAST_CROSSING ? 12'd0 : fitted_crossing + 12'd1;
      default: cluster_crossing = fitted_crossing;
    endcase
  end

  always_comb begin
    refined_time = refine_time;
    refined_slope = refine_slope;
    refined_matched = 1'b0;
    refined_stream = 1'b0;
    if (refine_matched) begin
      refined_time = {cluster_crossing, refine_phase};
      if (slope_sum > 17'sd2047) begin
        refined_slope = 12'h7ff;
      end else if (slope_sum < -17'sd2048) begin
        refined_slope = 12'h800;
      end else begin
        refined_slope = slope_sum[11:0];
      end
      refined_matched = 1'b1;
      refined_stream = refine_stream;
    end
  end

endmodule
