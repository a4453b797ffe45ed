module tile_config
  import spb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [16:0] cfg_data,
  input  logic        xing_strobe,

  output fit_config_t active,
  output logic        take
);

  // staging of one pass, word by word
  logic [3:0]  expected;
  logic        complete;
  logic        in_order;
  logic [8:0]  word_clk;
  fit_config_t staging;

  assign in_order = cfg_valid && ((cfg_addr == 4'd0) || ((cfg_addr == expected) && (expected != 4'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
      complete <= 1'b0;
      take     <= 1'b0;
    end else begin
      take <= xing_strobe && complete;
      if (cfg_valid) begin
        if (in_order) begin
          expected <= (cfg_addr == 4'(CONFIG_WORDS - 1)) ? 4'd0 : cfg_addr + 4'd1;
          complete <= (cfg_addr == 4'(CONFIG_WORDS - 1));
        end else begin
          expected <= '0;
          complete <= 1'b0;
        end
      end else if (xing_strobe) begin
        complete <= 1'b0;
      end
    end
  end

  for (genvar w = 0; w < CONFIG_WORDS; w++) begin : g_word_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_order && (cfg_addr == 4'(w))) || rst),
      .test_enable (scan_en),
      .gated_clock (word_clk[w])
    );
  end

  logic [9:0]  tmax;
  logic [15:0] chi2_cut;
  logic [15:0] wire_offset;
  logic [13:0] vp4;
  logic [12:0] vp12;
  logic [11:0] vp28;
  logic [16:0] vs4;
  logic [13:0] vs20;
  logic [13:0] vs28;

  always_ff @(posedge word_clk[0]) tmax        <= cfg_data[9:0];
  always_ff @(posedge word_clk[1]) chi2_cut    <= cfg_data[15:0];
  always_ff @(posedge word_clk[2]) wire_offset <= cfg_data[15:0];
  always_ff @(posedge word_clk[3]) vp4         <= cfg_data[13:0];
  always_ff @(posedge word_clk[4]) vp12        <= cfg_data[12:0];
  always_ff @(posedge word_clk[5]) vp28        <= cfg_data[11:0];
  always_ff @(posedge word_clk[6]) vs4         <= cfg_data[16:0];
  always_ff @(posedge word_clk[7]) vs20        <= cfg_data[13:0];
  always_ff @(posedge word_clk[8]) vs28        <= cfg_data[13:0];

  assign staging = '{tmax: tmax, chi2_cut: chi2_cut, wire_offset: wire_offset, vp4: vp4, vp12: vp12, vp28: vp28,
                     vs4: vs4, vs20: vs20, vs28: vs28};

  // active set, taken whole at a crossing strobe
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      ((xing_strobe && complete) || rst),
    .test_enable (scan_en),
    .gated_clock (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= staging;
  end

endmodule
