module fit_tile
  import spb_pkg::*;
#(
  parameter int FIT_LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        hit_valid,
  input  logic        hit_end,
  input  logic [25:0] hit_data,

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [61:0] seg_data,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [16:0] cfg_data,
  input  logic        xing_strobe,

  output logic        stat_valid,
  output logic [7:0]  stat_hypotheses,
  output logic [15:0] stat_drop4,
  output logic [15:0] stat_drop3,
  output logic [4:0]  stat_overflow,
  output logic [3:0]  stat_queue_drop,
  output logic [3:0]  stat_segment,
  output logic [7:0]  stat_slot_full,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // scan chains are stitched in the layout, which connects scan_in
  assign scan_out = 2'b00;

  // reset distribution and input registers
  logic        rst;
  logic        hit_valid_in;
  logic        hit_end_in;
  logic [25:0] hit_data_in;
  logic        cfg_valid_in;
  logic [3:0]  cfg_addr_in;
  logic [16:0] cfg_data_in;
  logic        xing_in;

  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      hit_valid_in <= 1'b0;
      hit_end_in   <= 1'b0;
      cfg_valid_in <= 1'b0;
      xing_in      <= 1'b0;
    end else begin
      hit_valid_in <= hit_valid;
      hit_end_in   <= hit_end;
      cfg_valid_in <= cfg_valid;
      xing_in      <= xing_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_data_in <= hit_data;
    cfg_addr_in <= cfg_addr;
    cfg_data_in <= cfg_data;
  end

  // configuration
  fit_config_t active_config;
  logic        take;

  tile_config u_config (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_in),
    .cfg_addr    (cfg_addr_in),
    .cfg_data    (cfg_data_in),
    .xing_strobe (xing_in),
    .active      (active_config),
    .take        (take)
  );

  // front gate over window and former, back gate over the lanes, tail gate over the merge and the
  // crossing table: a crossing without hits keeps the window and the former clocked only until its
  // end marker is issued, and the lanes only until they have captured it
  logic root_clk;
  logic back_clk;
  logic tail_clk;
  logic window_occupied;
  logic former_busy;
  logic [FIT_LANES-1:0] lane_busy;
  logic merge_busy;
  logic table_busy;
  logic take_waiting;
  logic back_enable;
  logic tail_enable;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (rst || hit_valid_in || hit_end_in || take || take_waiting || window_occupied || former_busy),
    .test_enable (scan_en),
    .gated_clock (root_clk)
  );

  clock_gate u_back_gate (
    .clk         (core_clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clock (back_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clock (tail_clk)
  );

  // hit window
  logic                  stored;
  logic [1:0]            stored_layer;
  logic [3:0]            stored_position;
  logic [6:0]            stored_cell;
  logic [4:0]            stored_batch;
  logic                  dropped;
  logic                  batch_end;
  logic [11:0]           batch_crossing;
  logic [4:0]            batch_sequence;
  logic                  remove;
  logic [4:0]            remove_batch;
  logic [3:0][15:0]      entry_valid;
  logic [3:0][15:0][6:0] entry_cell;
  logic [3:0][15:0][4:0] entry_phase;
  logic [3:0][15:0][4:0] entry_batch;
  logic [3:0][15:0][3:0] entry_index;
  logic [3:0][3:0]       head;

  hit_window u_window (
    .clk             (root_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid_in),
    .hit_end         (hit_end_in),
    .hit_data        (hit_data_in),
    .stored          (stored),
    .stored_layer    (stored_layer),
    .stored_position (stored_position),
    .stored_cell     (stored_cell),
    .stored_batch    (stored_batch),
    .dropped         (dropped),
    .batch_end       (batch_end),
    .batch_crossing  (batch_crossing),
    .batch_sequence  (batch_sequence),
    .remove          (remove),
    .remove_batch    (remove_batch),
    .entry_valid     (entry_valid),
    .entry_cell      (entry_cell),
    .entry_phase     (entry_phase),
    .entry_batch     (entry_batch),
    .entry_index     (entry_index),
    .head            (head),
    .occupied        (window_occupied)
  );

  // candidate former
  logic [FIT_LANES-1:0]         slot_valid;
  logic [FIT_LANES-1:0]         slot_end;
  logic [FIT_LANES-1:0]         slot_end_after;
  logic [FIT_LANES-1:0]         slot_load;
  hypothesis_t [FIT_LANES-1:0]  slot_hypothesis;
  logic                         slot_bank;
  logic                         slot_end_bank;
  logic                         set_issue;
  logic                         set_bank;
  logic                         bank_write;
  // the skip flag of the report serves the former alone
  /* verilator lint_off UNUSEDSIGNAL */
  batch_info_t                  report_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         report_taken;
  logic                         end_hold;

  candidate_former #(
    .LANES (FIT_LANES)
  ) u_former (
    .clk             (root_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stored          (stored),
    .stored_layer    (stored_layer),
    .stored_position (stored_position),
    .stored_cell     (stored_cell),
    .stored_batch    (stored_batch),
    .batch_end       (batch_end),
    .batch_crossing  (batch_crossing),
    .batch_sequence  (batch_sequence),
    .entry_valid     (entry_valid),
    .entry_cell      (entry_cell),
    .entry_phase     (entry_phase),
    .entry_batch     (entry_batch),
    .entry_index     (entry_index),
    .head            (head),
    .remove          (remove),
    .remove_batch    (remove_batch),
    .take            (bank_write),
    .end_hold        (end_hold),
    .slot_valid      (slot_valid),
    .slot_end        (slot_end),
    .slot_end_after  (slot_end_after),
    .slot_load       (slot_load),
    .slot_hypothesis (slot_hypothesis),
    .slot_bank       (slot_bank),
    .slot_end_bank   (slot_end_bank),
    .set_issue       (set_issue),
    .set_bank        (set_bank),
    .report_info     (report_info),
    .report_taken    (report_taken),
    .busy            (former_busy)
  );

  // configuration banks
  // every crossing reads the bank it was issued with, down to the merge; a take writes the bank
  // that no crossing in flight uses and waits while both are in use, at most 15 cycles
  fit_config_t [1:0] bank_config;
  logic [1:0]        bank_clk;
  logic [1:0][3:0]   in_flight;
  logic              spare_free;

  assign spare_free = (in_flight[!set_bank] == 4'd0) && !(slot_end[0] && (slot_end_bank != set_bank));
  assign bank_write = (take || take_waiting) && spare_free && !set_issue;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((bank_write && (set_bank != 1'(b))) || rst),
      .test_enable (scan_en),
      .gated_clock (bank_clk[b])
    );

    fit_config_t held;

    always_ff @(posedge bank_clk[b]) begin
      held <= active_config;
    end

    assign bank_config[b] = held;
  end

  // end markers reach the lanes at least five cycles apart, so that a batch's four candidates
  // leave the capture registers before the next capture
  logic [1:0] end_gap;

  always_ff @(posedge back_clk) begin
    if (rst) begin
      end_gap <= '0;
    end else if (slot_end[0]) begin
      end_gap <= 2'd3;
    end else if (end_gap != 2'd0) begin
      end_gap <= end_gap - 2'd1;
    end
  end

  assign end_hold = slot_end[0] || (end_gap != 2'd0);

  // fit lanes
  // every lane sees the end marker in the same cycle, so lane 0's capture flags stand for all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIT_LANES-1:0]         capture_valid;
  logic [FIT_LANES-1:0]         capture_new_set;
  logic [FIT_LANES-1:0]         capture_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FIT_LANES-1:0][CELL_CLASSES-1:0]        capture_found;
  fit_result_t [FIT_LANES-1:0][CELL_CLASSES-1:0] capture_result;

  for (genvar n = 0; n < FIT_LANES; n++) begin : g_lane
    fit_lane u_lane (
      .clk             (back_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .slot_valid      (slot_valid[n]),
      .slot_end        (slot_end[n]),
      .slot_end_after  (slot_end_after[n]),
      .slot_load       (slot_load[n]),
      .slot_hypothesis (slot_hypothesis[n]),
      .slot_bank       (slot_bank),
      .slot_end_bank   (slot_end_bank),
      .bank_tmax       ({bank_config[1].tmax, bank_config[0].tmax}),
      .bank_chi2_cut   ({bank_config[1].chi2_cut, bank_config[0].chi2_cut}),
      .capture_valid   (capture_valid[n]),
      .capture_found   (capture_found[n]),
      .capture_result  (capture_result[n]),
      .capture_new_set (capture_new_set[n]),
      .capture_bank    (capture_bank[n]),
      .busy            (lane_busy[n])
    );
  end

  // drain: one class a cycle from class 0, while the lanes hold their captures; every class takes
  // its step, found or not, so that the step is a register
  logic [CELL_CLASSES-1:0] drain_pick;
  logic [CELL_CLASSES-2:0] drain_step;
  logic                    drain_active;
  logic                    drain_last;

  assign drain_pick   = {drain_step, capture_valid[0]};
  assign drain_active = |drain_pick;
  assign drain_last   = drain_pick[CELL_CLASSES-1];
  assign report_taken = drain_last;

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      drain_step <= '0;
    end else begin
      drain_step <= drain_pick[CELL_CLASSES-2:0];
    end
  end

  // merge of the class across lanes: lowest key, then lowest hypothesis number
  logic [FIT_LANES-1:0]                   lane_found;
  logic [FIT_LANES-1:0][26:0]             lane_order;
  logic [FIT_LANES-1:0]                   lane_wins;
  logic [FIT_LANES-1:0][CELL_CLASSES-1:0] lane_select;
  logic                                   winner_found;
  fit_result_t                            winner;

  always_comb begin
    for (int n = 0; n < FIT_LANES; n++) begin
      lane_found[n] = |(capture_found[n] & drain_pick);
      lane_order[n] = '0;
      for (int c = 0; c < CELL_CLASSES; c++) begin
        if (drain_pick[c]) begin
          lane_order[n] = lane_order[n] | {capture_result[n][c].key, capture_result[n][c].number};
        end
      end
    end
    for (int n = 0; n < FIT_LANES; n++) begin
      lane_wins[n] = lane_found[n];
      for (int m = 0; m < n; m++) begin
        if (lane_found[m] && (lane_order[m] <= lane_order[n])) begin
          lane_wins[n] = 1'b0;
        end
      end
      for (int m = n + 1; m < FIT_LANES; m++) begin
        if (lane_found[m] && (lane_order[m] < lane_order[n])) begin
          lane_wins[n] = 1'b0;
        end
      end
      lane_select[n] = drain_pick & {CELL_CLASSES{lane_wins[n]}};
    end
    winner = '0;
    for (int n = 0; n < FIT_LANES; n++) begin
      for (int c = 0; c < CELL_CLASSES; c++) begin
        if (lane_select[n][c]) begin
          winner = winner | capture_result[n][c];
        end
      end
    end
  end

  assign winner_found = |lane_found;

  // merge pipeline: weighted sums, velocity products, saturation; the candidate's own fields are
  // clocked only where a class was found
  logic             m1_valid;
  logic             m1_found;
  logic             m1_last;
  logic             m1_new_set;
  logic             m1_bank;
  logic [11:0]      m1_crossing;
  logic [4:0]       m1_batch;
  batch_stats_t     m1_stats;
  logic [19:0]      m1_key;
  logic [6:0]       m1_number;
  logic [9:0]       m1_t0;
  logic [3:0]       m1_present;
  logic [3:0][19:0] m1_position;
  logic        m2_valid;
  logic        m2_found;
  logic        m2_last;
  logic        m2_new_set;
  logic        m2_bank;
  logic        m3_valid;
  logic        m3_found;
  logic        m3_last;
  logic        merge_clk;
  logic [2:0]  candidate_enable;
  logic [2:0]  candidate_clk;

  assign merge_busy = m1_valid || m2_valid || m3_valid;

  // the lanes take a slot or an end marker in the cycle the former issues it
  assign back_enable = rst || (|slot_valid) || (|slot_end) || (|slot_end_after) || (|slot_load) || (|lane_busy) ||
                       (|capture_valid) || (end_gap != 2'd0);
  assign tail_enable = rst || capture_valid[0] || (|drain_step) || merge_busy || table_busy;

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m1_found <= 1'b0;
      m2_found <= 1'b0;
      m3_found <= 1'b0;
      m1_last  <= 1'b0;
      m2_last  <= 1'b0;
      m3_last  <= 1'b0;
    end else begin
      m1_valid <= drain_active;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m1_found <= drain_active && winner_found;
      m2_found <= m1_valid && m1_found;
      m3_found <= m2_valid && m2_found;
      m1_last  <= drain_last;
      m2_last  <= m1_valid && m1_last;
      m3_last  <= m2_valid && m2_last;
    end
  end

  clock_gate u_merge_gate (
    .clk         (tail_clk),
    .enable      (drain_active || m1_valid || m2_valid || rst),
    .test_enable (scan_en),
    .gated_clock (merge_clk)
  );

  assign candidate_enable = {m2_valid && m2_found, m1_valid && m1_found, drain_active && winner_found};

  for (genvar k = 0; k < 3; k++) begin : g_candidate_gate
    clock_gate u_gate (
      .clk         (tail_clk),
      .enable      (candidate_enable[k] || rst),
      .test_enable (scan_en),
      .gated_clock (candidate_clk[k])
    );
  end

  always_ff @(posedge merge_clk) begin
    if (drain_active) begin
      m1_new_set  <= capture_new_set[0];
      m1_bank     <= capture_bank[0];
      m1_crossing <= report_info.crossing;
      m1_batch    <= report_info.batch;
      m1_stats    <= '{hypotheses: report_info.hypotheses, drop4: report_info.drop4, drop3: report_info.drop3};
    end
  end

  always_ff @(posedge candidate_clk[0]) begin
    m1_key      <= winner.key;
    m1_number   <= winner.number;
    m1_t0       <= winner.t0;
    m1_present  <= winner.present;
    m1_position <= winner.position;
  end

  logic signed [19:0] x [4];
  logic signed [4:0]  w0 [4];
  logic signed [4:0]  w1 [4];
  logic [11:0]        base_crossing;
  logic [17:0]        t0_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = $signed(m1_position[i]);
    end
    case (m1_present)
      4'b1111: begin
        w0 = '{5'sd1, 5'sd1, 5'sd1, 5'sd1};
        w1 = '{-5'sd3, -5'sd1, 5'sd1, 5'sd3};
      end
      4'b0111: begin
        w0 = '{5'sd1, 5'sd4, 5'sd7, 5'sd0};
        w1 = '{-5'sd1, 5'sd0, 5'sd1, 5'sd0};
      end
      4'b1110: begin
        w0 = '{5'sd0, 5'sd7, 5'sd4, 5'sd1};
        w1 = '{5'sd0, -5'sd1, 5'sd0, 5'sd1};
      end
      4'b1011: begin
        w0 = '{5'sd8, 5'sd9, 5'sd0, 5'sd11};
        w1 = '{-5'sd4, -5'sd1, 5'sd0, 5'sd5};
      end
      default: begin
        w0 = '{5'sd11, 5'sd0, 5'sd9, 5'sd8};
        w1 = '{-5'sd5, 5'sd0, 5'sd1, 5'sd4};
      end
    endcase
  end

  // t0 = (32 (X - 16) + T0) mod 114048, with X - 16 taken mod 3564; its crossing field is the
  // fitted crossing
  assign base_crossing = (m1_crossing >= 12'd16) ? m1_crossing - 12'd16 : m1_crossing + 12'(ORBIT_CROSSINGS - 16);
  assign t0_sum        = {1'b0, base_crossing, 5'd0} + 18'(m1_t0);

  logic        [11:0] m2_crossing;
  logic        [4:0]  m2_batch;
  batch_stats_t       m2_stats;
  logic signed [23:0] m2_p0;
  logic signed [22:0] m2_p1;
  logic [1:0]         m2_layer_set;
  logic [16:0]        m2_t0;
  logic [19:0]        m2_key;
  logic [6:0]         m2_number;

  always_ff @(posedge merge_clk) begin
    if (m1_valid) begin
      m2_new_set  <= m1_new_set;
      m2_bank     <= m1_bank;
      m2_crossing <= m1_crossing;
      m2_batch    <= m1_batch;
      m2_stats    <= m1_stats;
    end
  end

  always_ff @(posedge candidate_clk[1]) begin
    m2_p0        <= 24'(w0[0]) * 24'(x[0]) + 24'(w0[1]) * 24'(x[1]) + 24'(w0[2]) * 24'(x[2]) + 24'(w0[3]) * 24'(x[3]);
    m2_p1        <= 23'(24'(w1[0]) * 24'(x[0]) + 24'(w1[1]) * 24'(x[1]) + 24'(w1[2]) * 24'(x[2]) +
                        24'(w1[3]) * 24'(x[3]));
    m2_layer_set <= (&m1_present) ? 2'd0 : ((!m1_present[1] || !m1_present[2]) ? 2'd2 : 2'd1);
    m2_t0        <= (t0_sum >= 18'(ORBIT_TIME)) ? 17'(t0_sum - 18'(ORBIT_TIME)) : t0_sum[16:0];
    m2_key       <= m1_key;
    m2_number    <= m1_number;
  end

  // bank use: a crossing holds its bank from its end marker's issue until its last candidate has
  // read it in the merge
  always_ff @(posedge root_clk) begin
    if (rst) begin
      take_waiting <= 1'b0;
    end else begin
      take_waiting <= (take || take_waiting) && !bank_write;
    end
  end

  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (core_clk),
    .enable      (slot_end[0] || (m2_valid && m2_last) || rst),
    .test_enable (scan_en),
    .gated_clock (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        in_flight[b] <= in_flight[b] + {3'd0, slot_end[0] && (slot_end_bank == 1'(b))} -
                        {3'd0, m2_valid && m2_last && (m2_bank == 1'(b))};
      end
    end
  end

  // merge copies of the velocity constants follow the crossing that brings a new set, from its bank
  logic        velocity_clk;
  logic        offset_clk;
  logic [13:0] vp4;
  logic [12:0] vp12;
  logic [11:0] vp28;
  logic [16:0] vs4;
  logic [13:0] vs20;
  logic [13:0] vs28;
  logic [15:0] wire_offset;

  clock_gate u_velocity_gate (
    .clk         (tail_clk),
    .enable      ((m1_valid && m1_new_set) || rst),
    .test_enable (scan_en),
    .gated_clock (velocity_clk)
  );

  always_ff @(posedge velocity_clk) begin
    vp4  <= bank_config[m1_bank].vp4;
    vp12 <= bank_config[m1_bank].vp12;
    vp28 <= bank_config[m1_bank].vp28;
    vs4  <= bank_config[m1_bank].vs4;
    vs20 <= bank_config[m1_bank].vs20;
    vs28 <= bank_config[m1_bank].vs28;
  end

  clock_gate u_offset_gate (
    .clk         (tail_clk),
    .enable      ((m2_valid && m2_new_set) || rst),
    .test_enable (scan_en),
    .gated_clock (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    wire_offset <= bank_config[m2_bank].wire_offset;
  end

  logic [13:0]        velocity_position;
  logic [16:0]        velocity_slope;
  logic signed [21:0] position_product;
  logic signed [23:0] slope_product;

  always_comb begin
    case (m2_layer_set)
      2'd0: begin
        velocity_position = vp4;
        velocity_slope    = 17'(vs20);
      end
      2'd1: begin
        velocity_position = 14'(vp12);
        velocity_slope    = vs4;
      end
      default: begin
        velocity_position = 14'(vp28);
        velocity_slope    = 17'(vs28);
      end
    endcase
  end

  assign position_product = 22'((38'(m2_p0) * 38'({1'b0, velocity_position})) >>> 16);
  assign slope_product    = 24'((40'(m2_p1) * 40'({1'b0, velocity_slope})) >>> 16);

  logic        [11:0] m3_crossing;
  logic        [4:0]  m3_batch;
  batch_stats_t       m3_stats;
  logic signed [21:0] m3_position_scaled;
  logic signed [23:0] m3_slope_scaled;
  logic [16:0]        m3_t0;
  logic [19:0]        m3_key;
  logic [6:0]         m3_number;

  always_ff @(posedge merge_clk) begin
    if (m2_valid) begin
      m3_crossing <= m2_crossing;
      m3_batch    <= m2_batch;
      m3_stats    <= m2_stats;
    end
  end

  always_ff @(posedge candidate_clk[2]) begin
    m3_position_scaled <= position_product;
    m3_slope_scaled    <= slope_product;
    m3_t0              <= m2_t0;
    m3_key             <= m2_key;
    m3_number          <= m2_number;
  end

  logic signed [22:0] position_sum;
  logic [15:0]        position;
  logic [11:0]        slope;
  logic [61:0]        segment;

  assign position_sum = 23'(m3_position_scaled) + 23'($signed(wire_offset));

  always_comb begin
    if (position_sum > 23'sd32767) begin
      position = 16'h7fff;
    end else if (position_sum < -23'sd32768) begin
      position = 16'h8000;
    end else begin
      position = position_sum[15:0];
    end
    if (m3_slope_scaled > 24'sd2047) begin
      slope = 12'h7ff;
    end else if (m3_slope_scaled < -24'sd2048) begin
      slope = 12'h800;
    end else begin
      slope = m3_slope_scaled[11:0];
    end
  end

  assign segment = {(m3_key[19:16] == 4'd0), m3_key[15:0], slope, position, m3_t0};

  // crossing table and output queue
  logic         push;
  logic [61:0]  push_data;
  logic         queue_full;
  logic         report_valid;
  batch_stats_t report_stats;
  logic [7:0]   report_slot_full;
  logic [3:0]   report_segment;
  logic [3:0]   report_queue_drop;

  crossing_table u_table (
    .clk                (tail_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .candidate_valid    (m3_valid),
    .candidate_found    (m3_found),
    .candidate_last     (m3_last),
    .candidate_segment  (segment),
    .candidate_number   (m3_number),
    .candidate_batch    (m3_batch),
    .candidate_crossing (m3_crossing),
    .candidate_stats    (m3_stats),
    .push               (push),
    .push_data          (push_data),
    .queue_full         (queue_full),
    .report_valid       (report_valid),
    .report_stats       (report_stats),
    .report_slot_full   (report_slot_full),
    .report_segment     (report_segment),
    .report_queue_drop  (report_queue_drop),
    .busy               (table_busy)
  );

  segment_queue u_queue (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .full      (queue_full),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .seg_ready (seg_ready)
  );

  // statistics, one report a batch after its releases
  logic [4:0] overflow_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stat_valid     <= 1'b0;
      overflow_count <= '0;
    end else begin
      stat_valid <= report_valid;
      if (report_valid) begin
        overflow_count <= {4'd0, dropped};
      end else if (dropped && (overflow_count != 5'd31)) begin
        overflow_count <= overflow_count + 5'd1;
      end
    end
  end

  logic stat_clk;

  clock_gate u_stat_gate (
    .clk         (core_clk),
    .enable      (report_valid || rst),
    .test_enable (scan_en),
    .gated_clock (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_hypotheses <= report_stats.hypotheses;
    stat_drop4      <= report_stats.drop4;
    stat_drop3      <= report_stats.drop3;
    stat_overflow   <= overflow_count;
    stat_queue_drop <= report_queue_drop;
    stat_segment    <= report_segment;
    stat_slot_full  <= report_slot_full;
  end

endmodule
