module rpc_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [4:0]  cycle,
  input  logic        batch_start,
  input  logic [1:0]  batch_count,
  input  logic [11:0] batch_crossing,
  output logic        read_valid,
  output logic        read_index,
  // verilator lint_off UNUSEDSIGNAL
  // the spare bit is stored with the cluster and not used by the matcher
  input  logic [31:0] read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        history_write,
  output logic [11:0] history_crossing,
  output logic [1:0]  history_count,
  output logic [37:0] history_clusters
);

  // clusters are read in cycles 2 and 3 and reach the history in cycle 8
  localparam logic [4:0] WRITE_CYCLE = 5'd8;

  logic [1:0]  remaining;
  logic        pending;
  logic        pending_index;
  logic        batch_open;
  logic        write_due;
  logic        capture_clk;
  logic        output_clk;
  logic [18:0] cluster [2];

  assign read_valid = remaining != 2'd0;
  assign write_due = batch_open && cycle == WRITE_CYCLE - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      remaining <= 2'd0;
      read_index <= 1'b0;
      pending <= 1'b0;
      batch_open <= 1'b0;
      history_write <= 1'b0;
    end else begin
      if (batch_start) begin
        remaining <= batch_count;
        read_index <= 1'b0;
        batch_open <= 1'b1;
      end else begin
        if (read_valid) begin
          remaining <= remaining - 2'd1;
          read_index <= 1'b1;
        end
        if (write_due) begin
          batch_open <= 1'b0;
        end
      end
      pending <= read_valid;
      history_write <= write_due;
    end
    pending_index <= read_index;
  end

  // cluster registers
  clock_gate u_capture_gate (
    .clk,
    .enable(pending || !rst_n),
    .test_enable(scan_en),
    .gated_clock(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cluster[pending_index] <= read_data[18:0];
  end

  // history write bus
  clock_gate u_output_gate (
    .clk,
    .enable(write_due || !rst_n),
    .test_enable(scan_en),
    .gated_clock(output_clk)
  );

  always_ff @(posedge output_clk) begin
    history_crossing <= batch_crossing;
    history_count <= batch_count;
    history_clusters <= {cluster[1], cluster[0]};
  end

endmodule
