module tile_counters #(
  parameter logic [2:0] TILE = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stat_valid,
  input  logic [7:0]  stat_hypotheses,
  input  logic [15:0] stat_drop4,
  input  logic [15:0] stat_drop3,
  input  logic [4:0]  stat_overflow,
  input  logic [3:0]  stat_queue_drop,
  input  logic [3:0]  stat_segment,
  input  logic [7:0]  stat_slot_full,
  input  logic        read_enable,
  input  logic [7:2]  read_addr,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  // counters, one report a crossing
  logic        report_clk;
  logic        queue_drop_clk;
  logic        segment_clk;
  logic [31:0] hypotheses;
  logic [31:0] drop4;
  logic [31:0] drop3;
  logic [15:0] window_overflow;
  logic [15:0] queue_drop;
  logic [15:0] segments;
  logic [15:0] slot_full;

  clock_gate u_report_gate (
    .clk,
    .enable(stat_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clock(report_clk)
  );

  always_ff @(posedge report_clk) begin
    hypotheses <= rst_n ? hypotheses + {24'd0, stat_hypotheses} : '0;
    drop4 <= rst_n ? drop4 + {16'd0, stat_drop4} : '0;
    drop3 <= rst_n ? drop3 + {16'd0, stat_drop3} : '0;
    window_overflow <= rst_n ? window_overflow + {11'd0, stat_overflow} : '0;
    slot_full <= rst_n ? slot_full + {8'd0, stat_slot_full} : '0;
  end

  clock_gate u_queue_drop_gate (
    .clk,
    .enable((stat_valid && (stat_queue_drop != 4'd0)) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(queue_drop_clk)
  );

  always_ff @(posedge queue_drop_clk) begin
    queue_drop <= rst_n ? queue_drop + {12'd0, stat_queue_drop} : '0;
  end

  clock_gate u_segment_gate (
    .clk,
    .enable((stat_valid && (stat_segment != 4'd0)) || !rst_n),
    .test_enable(scan_en),
    .gated_clock(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segments <= rst_n ? segments + {12'd0, stat_segment} : '0;
  end

  // read chain: this unit's word joins the words of the units before it
  logic        chain_clk;
  logic [31:0] word;

  always_comb begin
    word = 32'd0;
    if (read_addr[7:5] == TILE) begin
      case (read_addr[4:2])
        3'd0: word = hypotheses;
        3'd1: word = drop4;
        3'd2: word = drop3;
        3'd3: word = {16'd0, window_overflow};
        3'd4: word = {16'd0, queue_drop};
        3'd5: word = {16'd0, segments};
        3'd6: word = {16'd0, slot_full};
        default: word = 32'd0;
      endcase
    end
  end

  clock_gate u_chain_gate (
    .clk,
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clock(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_out <= chain_in | word;
  end

endmodule
