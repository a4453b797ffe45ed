module dt_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [4:0]  cycle,
  input  logic        batch_start,
  input  logic [4:0]  batch_count,
  input  logic [11:0] batch_crossing,
  output logic        read_valid,
  output logic [3:0]  read_index,
  // verilator lint_off UNUSEDSIGNAL
  // the spare bits are stored with the hit and have no place on the hit port
  input  logic [31:0] read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        hit_valid,
  output logic        hit_end,
  output logic [25:0] hit_data
);

  // hits leave in cycles 4 to 19 of the local time base, the marker in 20
  localparam logic [4:0] MARKER_CYCLE = 5'd20;

  logic [4:0] remaining;
  logic       pending;
  logic       batch_open;
  logic       marker_due;
  logic       data_clk;

  assign read_valid = remaining != 5'd0;
  assign marker_due = batch_open && cycle == MARKER_CYCLE - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      remaining <= 5'd0;
      read_index <= 4'd0;
      pending <= 1'b0;
      batch_open <= 1'b0;
      hit_valid <= 1'b0;
      hit_end <= 1'b0;
    end else begin
      if (batch_start) begin
        remaining <= batch_count;
        read_index <= 4'd0;
        batch_open <= 1'b1;
      end else begin
        if (read_valid) begin
          remaining <= remaining - 5'd1;
          read_index <= read_index + 4'd1;
        end
        if (marker_due) begin
          batch_open <= 1'b0;
        end
      end
      pending <= read_valid;
      hit_valid <= pending;
      hit_end <= marker_due;
    end
  end

  // hit port data
  clock_gate u_data_gate (
    .clk,
    .enable(pending || marker_due || !rst_n),
    .test_enable(scan_en),
    .gated_clock(data_clk)
  );

  // the crossing field of a hit is the slot's crossing and is not stored
  always_ff @(posedge data_clk) begin
    if (pending) begin
      hit_data <= {read_data[13:7], read_data[6:5], batch_crossing, read_data[4:0]};
    end else begin
      hit_data <= {14'd0, batch_crossing};
    end
  end

endmodule
