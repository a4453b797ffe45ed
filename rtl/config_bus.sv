module config_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   time_cycle,
  input  logic         commit_toggle,
  input  logic         axi_in_reset,
  input  logic         active_changed,
  input  logic         active_loading,
  input  logic [9:0]   active_tmax,
  input  logic [15:0]  active_chi2_cut,
  input  logic [15:0]  active_vdrift,
  input  logic [127:0] active_wire_offset,
  input  logic         tiles_in_reset,
  output logic         cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [135:0] cfg_data,
  output logic         configured
);

  // each word is formed in cycles 2 to 19 of a crossing and sent in cycle 20; a bc0 that loads the
  // timer's count always resumes it at cycle 2, so the word in hand is then formed again from its start.
  // Word 0 is armed only once the count has shown cycle 0 since the last word went out, so that the
  // tiles' crossing strobe always falls between word 8 of a pass and word 0 of the next, also when a
  // load in cycles 20 to 24 skips cycle 0
  localparam logic [4:0] LOAD_CYCLE = 5'd2;
  localparam logic [4:0] LAST_STEP = 5'd19;
  localparam logic [4:0] SEND_CYCLE = 5'd20;
  localparam logic [3:0] LAST_WORD = 4'd8;

  // configuration copy, taken only in the cycles after a commit
  logic         copy_clk;
  logic [9:0]   copy_tmax;
  logic [15:0]  copy_chi2_cut;
  logic [15:0]  copy_vdrift;
  logic [127:0] copy_wire_offset;

  clock_gate u_copy_gate (
    .clk,
    .enable(active_changed && !active_loading),
    .test_enable(scan_en),
    .gated_clock(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_tmax <= active_tmax;
    copy_chi2_cut <= active_chi2_cut;
    copy_vdrift <= active_vdrift;
    copy_wire_offset <= active_wire_offset;
  end

  // restart causes
  logic commit_seen;
  logic commit_last;
  logic axi_reset_seen;
  logic restart;

  always_ff @(posedge clk) begin
    commit_seen <= commit_toggle;
    commit_last <= commit_seen;
    axi_reset_seen <= axi_in_reset;
  end

  assign restart = commit_seen != commit_last || axi_reset_seen;

  // pass sequence
  logic [3:0] word;
  logic       armed;
  logic       send;
  logic       pass_clean;
  logic       tiles_left_reset;
  logic       strobe_since_send;

  assign send = armed && time_cycle == SEND_CYCLE && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n || time_cycle == 5'd0) begin
      strobe_since_send <= 1'b1;
    end else if (send) begin
      strobe_since_send <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 4'd0;
      armed <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (restart) begin
        word <= 4'd0;
        armed <= 1'b0;
      end else if (time_cycle == LOAD_CYCLE && (word != 4'd0 || strobe_since_send)) begin
        armed <= 1'b1;
      end else if (send) begin
        armed <= 1'b0;
        word <= word == LAST_WORD ? 4'd0 : word + 4'd1;
      end
      cfg_valid <= send;
    end
  end

  // a pass counts once its word 0 went out after the tiles had left reset
  always_ff @(posedge clk) begin
    if (!rst_n || tiles_in_reset) begin
      tiles_left_reset <= 1'b0;
      pass_clean <= 1'b0;
      configured <= 1'b0;
    end else begin
      tiles_left_reset <= 1'b1;
      if (restart) begin
        pass_clean <= 1'b0;
      end else if (send && word == 4'd0) begin
        pass_clean <= tiles_left_reset;
      end else if (send && word == LAST_WORD && pass_clean) begin
        configured <= 1'b1;
      end
    end
  end

  // shared serial multiplier, least significant bit of the constant first; it keeps bits 32:15 of
  // the running sum, and after 17 steps bits 16:0 of that are floor(VDRIFT x constant / 2^16)
  logic        multiply_clk;
  logic [15:0] multiplicand;
  logic [16:0] constant;
  logic [17:0] product;
  logic [16:0] constant_of_word;

  always_comb begin
    case (word)
      4'd3: constant_of_word = 17'd16384;
      4'd4: constant_of_word = 17'd5461;
      4'd5: constant_of_word = 17'd2341;
      4'd6: constant_of_word = 17'd80660;
      4'd7: constant_of_word = 17'd16132;
      4'd8: constant_of_word = 17'd11523;
      default: constant_of_word = 17'd0;
    endcase
  end

  clock_gate u_multiply_gate (
    .clk,
    .enable((time_cycle >= LOAD_CYCLE && time_cycle <= LAST_STEP) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(multiply_clk)
  );


  always_ff @(posedge multiply_clk) begin
    if (time_cycle == LOAD_CYCLE) begin
      multiplicand <= copy_vdrift;
      constant <= constant_of_word;
      product <= 18'd0;
    end else begin
      constant <= {1'b0, constant[16:1]};
      product <= {1'b0, product[17:1]} + (constant[0] ? {2'd0, multiplicand} : 18'd0);
    end
  end

  // word registers toward the tiles
  logic        word_clk;
  logic [16:0] common_value;

  always_comb begin
    case (word)
      4'd0: common_value = {7'd0, copy_tmax};
      4'd1: common_value = {1'b0, copy_chi2_cut};
      default: common_value = product[16:0];
    endcase
  end

  clock_gate u_word_gate (
    .clk,
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clock(word_clk)
  );

  always_ff @(posedge word_clk) begin
    cfg_addr <= word;
    for (int k = 0; k < 8; k++) begin
      if (word == 4'd2) begin
        cfg_data[k*17 +: 17] <= {copy_wire_offset[k*16+15], copy_wire_offset[k*16 +: 16]};
      end else begin
        cfg_data[k*17 +: 17] <= common_value;
      end
    end
  end

endmodule
