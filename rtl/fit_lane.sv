module fit_lane
  import spb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        slot_valid,
  input  logic        slot_end,
  input  logic        slot_end_after,
  input  logic        slot_load,
  input  hypothesis_t slot_hypothesis,
  input  logic        slot_bank,
  input  logic        slot_end_bank,

  input  logic [1:0][9:0]  bank_tmax,
  input  logic [1:0][15:0] bank_chi2_cut,

  output logic                           capture_valid,
  output logic [CELL_CLASSES-1:0]        capture_found,
  output fit_result_t [CELL_CLASSES-1:0] capture_result,
  output logic                           capture_new_set,
  output logic                           capture_bank,
  output logic                           busy
);

  localparam int STAGES = 10;

  // control pipeline, stage 0 is the lane input register
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] closing;
  logic [STAGES-1:0] closing_after;
  logic [STAGES-1:0] loading;
  logic [7:0]        loading_bank;
  logic [STAGES-1:0] closing_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid         <= '0;
      closing       <= '0;
      closing_after <= '0;
      loading       <= '0;
    end else begin
      valid         <= {valid[STAGES-2:0], slot_valid};
      closing       <= {closing[STAGES-2:0], slot_end};
      closing_after <= {closing_after[STAGES-2:0], slot_end_after};
      loading       <= {loading[STAGES-2:0], slot_load};
    end
  end

  always_ff @(posedge clk) begin
    loading_bank <= {loading_bank[6:0], slot_bank};
    closing_bank <= {closing_bank[STAGES-2:0], slot_end_bank};
  end

  logic late;
  logic closing_seen;

  assign busy = |{valid, closing, late, closing_seen};

  // stage clocks, each opened by the valid entering it
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_enable;

  assign stage_enable = {valid[STAGES-2:0], slot_valid} | {STAGES{rst}};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clock (stage_clk[k])
    );
  end

  // per-lane configuration copies, loaded from the set's bank where the first slot of a new set passes
  logic [2:0] copy_clk;
  logic [2:0] copy_enable;

  assign copy_enable = {loading[7], loading[3], slot_load} | {3{rst}};

  for (genvar k = 0; k < 3; k++) begin : g_copy_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_enable[k]),
      .test_enable (scan_en),
      .gated_clock (copy_clk[k])
    );
  end

  logic [9:0]  tmax_product;
  logic [9:0]  tmax_window;
  logic [15:0] chi2_cut;

  always_ff @(posedge copy_clk[0]) begin
    tmax_product <= bank_tmax[slot_bank];
  end

  always_ff @(posedge copy_clk[1]) begin
    tmax_window <= bank_tmax[loading_bank[3]];
  end

  always_ff @(posedge copy_clk[2]) begin
    chi2_cut <= bank_chi2_cut[loading_bank[7]];
  end

  // stage 0: lane input register
  hypothesis_t s0;

  always_ff @(posedge stage_clk[0]) begin
    s0 <= slot_hypothesis;
  end

  // stage 1: wire products, fit vectors and reciprocal
  logic              s0_four;
  logic signed [2:0] sign [4];
  logic signed [3:0] a_sum;
  logic signed [4:0] b_sum;
  logic signed [3:0] d_three;
  logic        [7:0] divisor;
  logic        [7:0] divisor_four;
  logic signed [5:0] k1_next;
  logic signed [4:0] k2_next;
  logic       [15:0] reciprocal_next;
  logic        [1:0] class_next;

  assign s0_four = &s0.present;

  // cell class: bits 4:3 of the cell of the lowest present layer, which is 0 or 1
  assign class_next = s0.present[0] ? s0.cell_number[0][4:3] : s0.cell_number[1][4:3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sign[i] = s0.side[i] ? 3'sd1 : -3'sd1;
    end
  end

  assign a_sum = 4'(sign[0]) - 4'(sign[1]) - 4'(sign[2]) + 4'(sign[3]);
  assign b_sum = -5'(sign[0]) + 5'sd3 * 5'(sign[1]) - 5'sd3 * 5'(sign[2]) + 5'(sign[3]);
  assign divisor_four = 8'(5 * int'(a_sum) * int'(a_sum) + int'(b_sum) * int'(b_sum));

  always_comb begin
    case (s0.present)
      4'b0111: d_three = 4'(sign[0]) - 4'sd2 * 4'(sign[1]) + 4'(sign[2]);
      4'b1110: d_three = 4'(sign[1]) - 4'sd2 * 4'(sign[2]) + 4'(sign[3]);
      4'b1011: d_three = 4'sd2 * 4'(sign[0]) - 4'sd3 * 4'(sign[1]) + 4'(sign[3]);
      default: d_three = 4'(sign[0]) - 4'sd3 * 4'(sign[2]) + 4'sd2 * 4'(sign[3]);
    endcase
  end

  // a negative divisor changes the sign of both N and D
  always_comb begin
    if (s0_four) begin
      divisor = divisor_four;
      k1_next = 6'sd5 * 6'(a_sum);
      k2_next = b_sum;
    end else begin
      divisor = (d_three < 0) ? 8'(-d_three) : 8'(d_three);
      k1_next = (d_three < 0) ? -6'sd1 : 6'sd1;
      k2_next = '0;
    end
  end

  always_comb begin
    case (divisor)
      8'd2:    reciprocal_next = reciprocal(2);
      8'd4:    reciprocal_next = reciprocal(4);
      8'd6:    reciprocal_next = reciprocal(6);
      8'd16:   reciprocal_next = reciprocal(16);
      8'd20:   reciprocal_next = reciprocal(20);
      8'd24:   reciprocal_next = reciprocal(24);
      8'd36:   reciprocal_next = reciprocal(36);
      8'd56:   reciprocal_next = reciprocal(56);
      8'd64:   reciprocal_next = reciprocal(64);
      8'd80:   reciprocal_next = reciprocal(80);
      8'd84:   reciprocal_next = reciprocal(84);
      8'd96:   reciprocal_next = reciprocal(96);
      8'd116:  reciprocal_next = reciprocal(116);
      8'd144:  reciprocal_next = reciprocal(144);
      default: reciprocal_next = '0;
    endcase
  end

  logic [3:0][17:0] s1_wire;
  logic [3:0][9:0]  s1_relative;
  logic [3:0]       s1_side;
  logic [3:0]       s1_present;
  logic [6:0]       s1_number;
  logic [1:0]       s1_class;
  logic signed [5:0] s1_k1;
  logic signed [4:0] s1_k2;
  logic        [15:0] s1_reciprocal;
  logic               s1_divisor_zero;

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 4; i++) begin
      s1_wire[i] <= {s0.cell_number[i], 1'(i % 2)} * tmax_product;
    end
    s1_relative     <= s0.relative;
    s1_side         <= s0.side;
    s1_present      <= s0.present;
    s1_number       <= s0.number;
    s1_class        <= class_next;
    s1_k1           <= k1_next;
    s1_k2           <= k2_next;
    s1_reciprocal   <= reciprocal_next;
    s1_divisor_zero <= (divisor == 8'd0);
  end

  // stage 2: projections of Y on the fit vectors
  // every fit vector sums to zero and the former keeps cells within eight of each other, so the
  // projections stay inside 19 bits and are taken modulo 2^19
  logic signed [18:0] y [4];
  logic signed [18:0] e1_next;
  logic signed [18:0] e2_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y[i] = s1_side[i] ? 19'(s1_wire[i]) + 19'(s1_relative[i]) : 19'(s1_wire[i]) - 19'(s1_relative[i]);
    end
  end

  always_comb begin
    case (s1_present)
      4'b1111: begin
        e1_next = y[0] - y[1] - y[2] + y[3];
        e2_next = y[3] - y[0] + 19'sd3 * (y[1] - y[2]);
      end
      4'b0111: begin
        e1_next = y[0] - 19'sd2 * y[1] + y[2];
        e2_next = '0;
      end
      4'b1110: begin
        e1_next = y[1] - 19'sd2 * y[2] + y[3];
        e2_next = '0;
      end
      4'b1011: begin
        e1_next = 19'sd2 * y[0] - 19'sd3 * y[1] + y[3];
        e2_next = '0;
      end
      default: begin
        e1_next = y[0] - 19'sd3 * y[2] + 19'sd2 * y[3];
        e2_next = '0;
      end
    endcase
  end

  logic signed [18:0] s2_e1;
  logic signed [18:0] s2_e2;
  logic [3:0][17:0]   s2_wire;
  logic [3:0][9:0]    s2_relative;
  logic [3:0]         s2_side;
  logic [3:0]         s2_present;
  logic [6:0]         s2_number;
  logic [1:0]         s2_class;
  logic signed [5:0]  s2_k1;
  logic signed [4:0]  s2_k2;
  logic        [15:0] s2_reciprocal;
  logic               s2_divisor_zero;

  always_ff @(posedge stage_clk[2]) begin
    s2_e1           <= e1_next;
    s2_e2           <= e2_next;
    s2_wire         <= s1_wire;
    s2_relative     <= s1_relative;
    s2_side         <= s1_side;
    s2_present      <= s1_present;
    s2_number       <= s1_number;
    s2_class        <= s1_class;
    s2_k1           <= s1_k1;
    s2_k2           <= s1_k2;
    s2_reciprocal   <= s1_reciprocal;
    s2_divisor_zero <= s1_divisor_zero;
  end

  // stage 3: numerator; outside 0 to 2^18 - 1 the crossing time cannot reach 0 to 543
  logic signed [23:0] numerator;

  assign numerator = 24'(s2_k1) * 24'(s2_e1) + 24'(s2_k2) * 24'(s2_e2);

  logic        [17:0] s3_numerator;
  logic               s3_numerator_ok;
  logic [3:0][17:0]   s3_wire;
  logic [3:0][9:0]    s3_relative;
  logic [3:0]         s3_side;
  logic [3:0]         s3_present;
  logic [6:0]         s3_number;
  logic [1:0]         s3_class;
  logic        [15:0] s3_reciprocal;

  always_ff @(posedge stage_clk[3]) begin
    s3_numerator    <= numerator[17:0];
    s3_numerator_ok <= (numerator[23:18] == 6'd0) && !s2_divisor_zero;
    s3_wire         <= s2_wire;
    s3_relative     <= s2_relative;
    s3_side         <= s2_side;
    s3_present      <= s2_present;
    s3_number       <= s2_number;
    s3_class        <= s2_class;
    s3_reciprocal   <= s2_reciprocal;
  end

  // stage 4: N * R
  logic [17:0]        s4_product;
  logic               s4_numerator_ok;
  logic [3:0][17:0]   s4_wire;
  logic [3:0][9:0]    s4_relative;
  logic [3:0]         s4_side;
  logic [3:0]         s4_present;
  logic [6:0]         s4_number;
  logic [1:0]         s4_class;

  always_ff @(posedge stage_clk[4]) begin
    s4_product      <= 18'((34'(s3_numerator) * 34'(s3_reciprocal)) >> 16);
    s4_numerator_ok <= s3_numerator_ok;
    s4_wire         <= s3_wire;
    s4_relative     <= s3_relative;
    s4_side         <= s3_side;
    s4_present      <= s3_present;
    s4_number       <= s3_number;
    s4_class        <= s3_class;
  end

  // stage 5: crossing time and drift-time window
  logic        [17:0] t0_full;
  logic        [9:0]  t0_next;
  logic               t0_ok;
  logic signed [11:0] delta [4];
  logic signed [11:0] signed_delta_next [4];
  logic [3:0]         delta_ok;
  logic signed [11:0] delta_limit;

  assign t0_full     = s4_product;
  assign t0_ok       = s4_numerator_ok && (t0_full <= 18'(TIME_SPAN));
  assign t0_next     = t0_full[9:0];
  assign delta_limit = 12'(tmax_window) + 12'sd16;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      delta[i]             = 12'(s4_relative[i]) - 12'(t0_next);
      signed_delta_next[i] = s4_side[i] ? delta[i] : -delta[i];
      delta_ok[i]          = !s4_present[i] || ((delta[i] >= -12'sd16) && (delta[i] <= delta_limit));
    end
  end

  // packed, as the other stage registers are, so that the RTL and the netlist name its bits alike
  logic [3:0][11:0]   s5_signed_delta;
  logic [3:0][17:0]   s5_wire;
  logic [3:0]         s5_present;
  logic [6:0]         s5_number;
  logic [1:0]         s5_class;
  logic [9:0]         s5_t0;
  logic               s5_ok;

  always_ff @(posedge stage_clk[5]) begin
    for (int i = 0; i < 4; i++) begin
      s5_signed_delta[i] <= signed_delta_next[i];
    end
    s5_wire         <= s4_wire;
    s5_present      <= s4_present;
    s5_number       <= s4_number;
    s5_class        <= s4_class;
    s5_t0           <= t0_next;
    s5_ok           <= t0_ok && (&delta_ok);
  end

  // stage 6: positions in time units
  logic [3:0][19:0]   s6_x;
  logic [3:0]         s6_present;
  logic [6:0]         s6_number;
  logic [1:0]         s6_class;
  logic [9:0]         s6_t0;
  logic               s6_ok;

  always_ff @(posedge stage_clk[6]) begin
    for (int i = 0; i < 4; i++) begin
      s6_x[i] <= 20'(s5_wire[i]) + 20'($signed(s5_signed_delta[i]));
    end
    s6_present <= s5_present;
    s6_number  <= s5_number;
    s6_class   <= s5_class;
    s6_t0      <= s5_t0;
    s6_ok      <= s5_ok;
  end

  // stage 7: halved residuals; their weights sum to zero, so 19 bits hold them as in stage 2
  logic signed [18:0] x [4];
  logic signed [18:0] half_residual [4];
  logic [3:0]         residual_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = 19'(s6_x[i]);
    end
    half_residual[0] = 19'sd3 * x[0] - 19'sd4 * x[1] - x[2] + 19'sd2 * x[3];
    half_residual[1] = 19'sd7 * x[1] - 19'sd4 * x[0] - 19'sd2 * x[2] - x[3];
    half_residual[2] = 19'sd7 * x[2] - x[0] - 19'sd2 * x[1] - 19'sd4 * x[3];
    half_residual[3] = 19'sd2 * x[0] - x[1] - 19'sd4 * x[2] + 19'sd3 * x[3];
    for (int i = 0; i < 4; i++) begin
      residual_ok[i] = (half_residual[i] >= -19'sd2047) && (half_residual[i] <= 19'sd2047);
    end
  end

  logic signed [11:0] s7_half_residual [4];
  logic               s7_residual_ok;
  logic [3:0][19:0]   s7_x;
  logic [3:0]         s7_present;
  logic [6:0]         s7_number;
  logic [1:0]         s7_class;
  logic [9:0]         s7_t0;
  logic               s7_ok;

  always_ff @(posedge stage_clk[7]) begin
    for (int i = 0; i < 4; i++) begin
      s7_half_residual[i] <= half_residual[i][11:0];
      s7_x[i]             <= s6_x[i];
    end
    s7_residual_ok <= &residual_ok;
    s7_present     <= s6_present;
    s7_number      <= s6_number;
    s7_class       <= s6_class;
    s7_t0          <= s6_t0;
    s7_ok          <= s6_ok;
  end

  // stage 8: squares
  logic [21:0]        s8_square [4];
  logic               s8_residual_ok;
  logic [3:0][19:0]   s8_x;
  logic [3:0]         s8_present;
  logic [6:0]         s8_number;
  logic [1:0]         s8_class;
  logic [9:0]         s8_t0;
  logic               s8_ok;

  always_ff @(posedge stage_clk[8]) begin
    for (int i = 0; i < 4; i++) begin
      s8_square[i] <= 22'(24'(s7_half_residual[i]) * 24'(s7_half_residual[i]));
    end
    s8_residual_ok <= s7_residual_ok;
    s8_x           <= s7_x;
    s8_present     <= s7_present;
    s8_number      <= s7_number;
    s8_class       <= s7_class;
    s8_t0          <= s7_t0;
    s8_ok          <= s7_ok;
  end

  // stage 9: chi-square, cut and key
  logic        s8_four;
  logic [17:0] chi2_raw;
  logic [15:0] chi2;
  logic        result_ok;

  assign s8_four    = &s8_present;
  assign chi2_raw   = 18'((24'(s8_square[0]) + 24'(s8_square[1]) + 24'(s8_square[2]) + 24'(s8_square[3])) >> 6);

  always_comb begin
    if (!s8_four) begin
      chi2 = '0;
    end else if (!s8_residual_ok || (chi2_raw > 18'(CHI2_MAX))) begin
      chi2 = 16'(CHI2_MAX);
    end else begin
      chi2 = chi2_raw[15:0];
    end
  end

  assign result_ok = s8_ok && (!s8_four || (chi2 <= chi2_cut));

  fit_result_t s9_result;
  logic [1:0]  s9_class;
  logic        s9_ok;

  always_ff @(posedge stage_clk[9]) begin
    s9_result.key      <= {3'b000, !s8_four, chi2};
    s9_result.number   <= s8_number;
    s9_result.t0       <= s8_t0;
    s9_result.present  <= s8_present;
    s9_result.position <= s8_x;
    s9_class           <= s8_class;
    s9_ok              <= result_ok;
  end

  // best-segment slots, one a cell class; the class bits come from a register so that the loop
  // stays slot, key compare and select
  logic                    result_found;
  logic                    result_ends;
  logic                    result_after;
  logic                    restart;
  logic [CELL_CLASSES-1:0] result_hit;
  logic [CELL_CLASSES-1:0] best_valid;
  logic                    capture_clk;

  assign result_found = valid[STAGES-1] && s9_ok;
  assign result_ends  = closing[STAGES-1];
  assign result_after = closing_after[STAGES-1];

  // the slots are captured and start the next crossing at the marker, or a cycle later where the
  // marker's row gave this lane a result of the closing crossing, which the slots take first
  assign restart = (result_ends && !result_after) || late;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (restart || rst),
    .test_enable (scan_en),
    .gated_clock (capture_clk)
  );

  for (genvar c = 0; c < CELL_CLASSES; c++) begin : g_class
    logic        best_clk;
    fit_result_t best;
    logic        better;
    logic        take;

    assign result_hit[c] = result_found && (s9_class == 2'(c));
    assign better        = result_hit[c] && (!best_valid[c] || (s9_result.key < best.key));
    assign take          = better || (result_hit[c] && restart);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_hit[c] || rst),
      .test_enable (scan_en),
      .gated_clock (best_clk)
    );

    always_ff @(posedge best_clk) begin
      if (take) begin
        best <= s9_result;
      end
    end

    fit_result_t captured;

    always_ff @(posedge capture_clk) begin
      captured <= best;
    end

    assign capture_result[c] = captured;
  end

  always_ff @(posedge capture_clk) begin
    capture_found <= best_valid;
  end

  // capture_valid follows the marker by two cycles in every lane, whichever cycle took the slots;
  // a crossing whose first slot carried a new set takes it into the merge as well
  logic new_set_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid      <= '0;
      late            <= 1'b0;
      closing_seen    <= 1'b0;
      capture_valid   <= 1'b0;
      capture_new_set <= 1'b0;
      capture_bank    <= 1'b0;
      new_set_seen    <= 1'b0;
    end else begin
      best_valid    <= restart ? result_hit : (best_valid | result_hit);
      late          <= result_ends && result_after;
      closing_seen  <= result_ends;
      capture_valid <= closing_seen;
      if (result_ends) begin
        capture_new_set <= new_set_seen || (loading[STAGES-1] && result_after);
        capture_bank    <= closing_bank[STAGES-1];
        new_set_seen    <= loading[STAGES-1] && !result_after;
      end else begin
        new_set_seen    <= new_set_seen || loading[STAGES-1];
      end
    end
  end

endmodule
