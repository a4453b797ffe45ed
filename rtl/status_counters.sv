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
  input  logic         bc0_error,
  input  logic         sp_sent,
  input  logic         sp_matched,
  input  logic         history_miss,
  input  logic         cluster_overflow,
  input  logic [3:0]   latency_largest,
  input  logic [3:0]   latency_last,
  input  logic [4:0]   time_cycle,
  input  logic [11:0]  time_crossing,
  input  logic         read_active,
  input  logic [11:2]  read_addr,
  output logic         tile_read,
  output logic [7:2]   tile_addr,
  input  logic [31:0]  west_word,
  input  logic [31:0]  east_word,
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

  // read port; the tile counters' word of each half comes back four cycles after the address,
  // and the word is registered here again so that only this register crosses to the axi side
  logic [11:2] address;
  logic [31:0] value;

  always_ff @(posedge clk) begin
    address <= read_addr;
    tile_read <= read_active && read_addr[11:8] == 4'h2;
  end

  assign tile_addr = address[7:2];

  always_ff @(posedge clk) begin
    if (address[11:8] == 4'h2) begin
      read_data <= address[6] ? east_word : west_word;
    end else begin
      read_data <= value;
    end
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
