module status_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   dt_accepted,
  input  logic [7:0]   dt_masked,
  input  logic [7:0]   dt_drop_full,
  input  logic [7:0]   dt_drop_late,
  input  logic [1:0]   rpc_accepted,
  input  logic [1:0]   rpc_masked,
  input  logic [1:0]   rpc_drop_full,
  input  logic [1:0]   rpc_drop_late,
  input  logic [7:0]   stat_valid,
  input  logic [63:0]  stat_hypotheses,
  input  logic [127:0] stat_drop4,
  input  logic [127:0] stat_drop3,
  input  logic [39:0]  stat_overflow,
  input  logic [7:0]   stat_queue_drop,
  input  logic [7:0]   stat_segment,
  input  logic         bc0_error,
  input  logic         sp_sent,
  input  logic         sp_matched,
  input  logic         history_miss,
  input  logic         cluster_overflow,
  input  logic [3:0]   latency_largest,
  input  logic [3:0]   latency_last,
  input  logic [4:0]   time_cycle,
  input  logic [11:0]  time_crossing,
  input  logic [11:2]  read_addr,
  output logic [31:0]  read_data,
  output logic         core_in_reset
);

  // stream counters: accepted, masked, drop full, drop late, one gated register each
  logic [15:0] stream_count [10][4];

  for (genvar s = 0; s < 10; s++) begin : g_stream
    logic [3:0] stream_event;

    if (s < 8) begin : g_dt
      assign stream_event = {dt_drop_late[s], dt_drop_full[s], dt_masked[s], dt_accepted[s]};
    end else begin : g_rpc
      assign stream_event = {rpc_drop_late[s-8], rpc_drop_full[s-8], rpc_masked[s-8], rpc_accepted[s-8]};
    end

    for (genvar f = 0; f < 4; f++) begin : g_field
      logic        count_clk;
      logic [15:0] count;

      clock_gate u_gate (
        .clk,
        .enable(stream_event[f] || !rst_n),
        .test_enable(scan_en),
        .gated_clock(count_clk)
      );

      always_ff @(posedge count_clk) begin
        count <= rst_n ? count + 16'd1 : 16'd0;
      end

      assign stream_count[s][f] = count;
    end
  end

  // tile counters, one report a crossing
  logic [31:0] hypotheses [8];
  logic [31:0] drop4 [8];
  logic [31:0] drop3 [8];
  logic [15:0] window_overflow [8];
  logic [15:0] queue_drop [8];
  logic [15:0] segments [8];

  for (genvar k = 0; k < 8; k++) begin : g_tile
    logic        report_clk;
    logic        queue_drop_clk;
    logic        segment_clk;
    logic [31:0] tile_hypotheses;
    logic [31:0] tile_drop4;
    logic [31:0] tile_drop3;
    logic [15:0] tile_overflow;
    logic [15:0] tile_queue_drop;
    logic [15:0] tile_segments;

    clock_gate u_report_gate (
      .clk,
      .enable(stat_valid[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clock(report_clk)
    );

    always_ff @(posedge report_clk) begin
      tile_hypotheses <= rst_n ? tile_hypotheses + {24'd0, stat_hypotheses[k*8 +: 8]} : '0;
      tile_drop4 <= rst_n ? tile_drop4 + {16'd0, stat_drop4[k*16 +: 16]} : '0;
      tile_drop3 <= rst_n ? tile_drop3 + {16'd0, stat_drop3[k*16 +: 16]} : '0;
      tile_overflow <= rst_n ? tile_overflow + {11'd0, stat_overflow[k*5 +: 5]} : '0;
    end

    clock_gate u_queue_drop_gate (
      .clk,
      .enable((stat_valid[k] && stat_queue_drop[k]) || !rst_n),
      .test_enable(scan_en),
      .gated_clock(queue_drop_clk)
    );

    always_ff @(posedge queue_drop_clk) begin
      tile_queue_drop <= rst_n ? tile_queue_drop + 16'd1 : '0;
    end

    clock_gate u_segment_gate (
      .clk,
      .enable((stat_valid[k] && stat_segment[k]) || !rst_n),
      .test_enable(scan_en),
      .gated_clock(segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      tile_segments <= rst_n ? tile_segments + 16'd1 : '0;
    end

    assign hypotheses[k] = tile_hypotheses;
    assign drop4[k] = tile_drop4;
    assign drop3[k] = tile_drop3;
    assign window_overflow[k] = tile_overflow;
    assign queue_drop[k] = tile_queue_drop;
    assign segments[k] = tile_segments;
  end

  // output and matcher counters
  logic [4:0]  misc_event;
  logic [15:0] misc_count [5];

  assign misc_event = {cluster_overflow, history_miss, sp_matched, sp_sent, bc0_error};

  for (genvar m = 0; m < 5; m++) begin : g_misc
    logic        count_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk,
      .enable(misc_event[m] || !rst_n),
      .test_enable(scan_en),
      .gated_clock(count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= rst_n ? count + 16'd1 : 16'd0;
    end

    assign misc_count[m] = count;
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // read port, address and data registered on this side
  logic [11:2] address;
  logic [31:0] value;

  always_ff @(posedge clk) begin
    address <= read_addr[11:2];
    read_data <= value;
  end

  always_comb begin
    value = 32'd0;
    case (address[11:8])
      4'h1: begin
        if (!address[7]) begin
          value = {16'd0, stream_count[{1'b0, address[6:4]}][address[3:2]]};
        end else if (address[6:5] == 2'd0) begin
          value = {16'd0, stream_count[4'd8 + {3'd0, address[4]}][address[3:2]]};
        end
      end
      4'h2: begin
        case (address[4:2])
          3'd0: value = hypotheses[address[7:5]];
          3'd1: value = drop4[address[7:5]];
          3'd2: value = drop3[address[7:5]];
          3'd3: value = {16'd0, window_overflow[address[7:5]]};
          3'd4: value = {16'd0, queue_drop[address[7:5]]};
          3'd5: value = {16'd0, segments[address[7:5]]};
          default: value = 32'd0;
        endcase
      end
      4'h3: begin
        if (address[7:5] == 3'd0) begin
          case (address[4:2])
            3'd0: value = {16'd0, misc_count[0]};
            3'd1: value = {16'd0, misc_count[1]};
            3'd2: value = {16'd0, misc_count[2]};
            3'd3: value = {16'd0, misc_count[3]};
            3'd4: value = {16'd0, misc_count[4]};
            3'd5: value = {24'd0, latency_last, latency_largest};
            3'd6: value = {15'd0, time_cycle, time_crossing};
            default: value = 32'd0;
          endcase
        end
      end
      default: value = 32'd0;
    endcase
  end

endmodule
