module sp_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_fast_n,
  input  logic         scan_en,
  input  logic [7:0]   result_valid,
  input  logic [511:0] result_word,
  input  logic [31:0]  result_age,
  output logic [7:0]   result_grant,
  output logic         sp_valid,
  output logic [63:0]  sp_data,
  input  logic         sp_ready,
  output logic [3:0]   latency_largest,
  output logic [3:0]   latency_last,
  output logic         sent,
  output logic         sent_matched
);

  // round robin after the lane last granted, while the arbitration register is free
  logic [2:0]  last_grant;
  logic [2:0]  grant_index;
  logic [7:0]  grant_vector;
  logic        grant_any;
  logic [63:0] granted_word;
  logic [3:0]  granted_age;
  logic        arbiter_valid;
  logic [63:0] arbiter_word;
  logic [3:0]  arbiter_age;
  logic        arbiter_clk;
  logic        take;
  logic        output_clk;
  logic [3:0]  sp_age;
  logic        transfer;

  always_comb begin
    grant_vector = 8'd0;
    grant_index = last_grant;
    for (int step = 8; step >= 1; step--) begin
      if (result_valid[3'(last_grant + 3'(step))]) begin
        grant_vector = 8'd1 << (last_grant + 3'(step));
        grant_index = last_grant + 3'(step);
      end
    end
    grant_any = |result_valid && !arbiter_valid;
    result_grant = grant_any ? grant_vector : 8'd0;
    granted_word = 64'd0;
    granted_age = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (grant_vector[k]) begin
        granted_word = granted_word | result_word[k*64 +: 64];
        granted_age = granted_age | result_age[k*4 +: 4];
      end
    end
  end

  assign take = !sp_valid || sp_ready;
  assign transfer = sp_valid && sp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd7;
      arbiter_valid <= 1'b0;
    end else begin
      if (grant_any) begin
        last_grant <= grant_index;
      end
      arbiter_valid <= grant_any || (arbiter_valid && !take);
    end
  end

  clock_gate u_arbiter_gate (
    .clk,
    .enable(grant_any || arbiter_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clock(arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (grant_any) begin
      arbiter_word <= granted_word;
      arbiter_age <= granted_age;
    end else if (arbiter_age != 4'd15) begin
      arbiter_age <= arbiter_age + 4'd1;
    end
  end

  // output register at the north edge
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_fast_n) begin
      sp_valid <= 1'b0;
    end else if (take) begin
      sp_valid <= arbiter_valid;
    end
  end

  // sp_ready arrives late in the cycle, so it only opens the gate of the data register
  clock_gate u_output_gate (
    .clk,
    .enable((take && arbiter_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(output_clk)
  );

  always_ff @(posedge output_clk) begin
    sp_data <= arbiter_word;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sp_age <= arbiter_age == 4'd15 ? arbiter_age : arbiter_age + 4'd1;
    end else if (sp_age != 4'd15) begin
      sp_age <= sp_age + 4'd1;
    end
  end

  // latency monitor and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_largest <= 4'd0;
      latency_last <= 4'd0;
      sent <= 1'b0;
      sent_matched <= 1'b0;
    end else begin
      if (transfer) begin
        latency_last <= sp_age;
        if (sp_age > latency_largest) begin
          latency_largest <= sp_age;
        end
      end
      sent <= transfer;
      sent_matched <= transfer && sp_data[61];
    end
  end

endmodule
