module cluster_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        write,
  input  logic [11:0] write_crossing,
  input  logic [1:0]  write_count0,
  input  logic [37:0] write_clusters0,
  input  logic [1:0]  write_count1,
  input  logic [37:0] write_clusters1,
  output logic [11:0] newest_crossing,
  output logic [5:0]  newest_slot,
  input  logic [5:0]  select_index,
  input  logic        select_plus,
  input  logic        select_miss,
  output logic [3:0]  selected_valid,
  output logic [87:0] selected_entry,
  output logic        selected_overflow
);

  // an entry is {stream, position[13:0], phase[4:0]}
  localparam int ENTRY = 20;
  localparam int SLOTS = 36;
  localparam logic [5:0] LAST_SLOT = 6'(SLOTS - 1);

  logic                  stage_valid;
  logic [5:0]            stage_index;
  logic [2:0]            stage_count;
  logic [4*ENTRY-1:0]    stage_entries;
  logic [4*ENTRY-1:0]    packed_entries;
  logic [2*ENTRY-1:0]    stream0_entries;
  logic [2*ENTRY-1:0]    stream1_entries;
  logic                  stage_clk;
  logic                  count_clk;
  logic [2:0]            slot_count [SLOTS];
  logic [4*ENTRY-1:0]    slot_entries [SLOTS];

  // both streams of one crossing packed in selection order
  always_comb begin
    stream0_entries = '0;
    stream1_entries = '0;
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < write_count0) begin
        stream0_entries[j*ENTRY +: ENTRY] = {1'b0, write_clusters0[j*19 +: 19]};
      end
      if (2'(j) < write_count1) begin
        stream1_entries[j*ENTRY +: ENTRY] = {1'b1, write_clusters1[j*19 +: 19]};
      end
    end
  end

  // stream 1 is shifted in behind stream 0: Yosys turns a write at a variable offset into a
  // part-select at a negative offset, which Verilator evaluates wrongly
  assign packed_entries = (4*ENTRY)'(stream0_entries) | ((4*ENTRY)'(stream1_entries) << (ENTRY * 32'(write_count0)));

  // a ring of its own, written in turn; the newest crossing and its slot move one cycle ahead of
  // the slot data, as the lanes' age registers lag by one
  logic [5:0] next_slot;

  assign next_slot = newest_slot == LAST_SLOT ? 6'd0 : newest_slot + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      newest_crossing <= 12'd0;
      newest_slot <= LAST_SLOT;
      stage_valid <= 1'b0;
    end else begin
      if (write) begin
        newest_crossing <= write_crossing;
        newest_slot <= next_slot;
      end
      stage_valid <= write;
    end
  end

  clock_gate u_stage_gate (
    .clk,
    .enable(write || !rst_n),
    .test_enable(scan_en),
    .gated_clock(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= next_slot;
    stage_count <= {1'b0, write_count0} + {1'b0, write_count1};
    stage_entries <= packed_entries;
  end

  // slot counts
  clock_gate u_count_gate (
    .clk,
    .enable(stage_valid || flush || !rst_n),
    .test_enable(scan_en),
    .gated_clock(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n || flush) begin
        slot_count[i] <= 3'd0;
      end else if (stage_valid && stage_index == 6'(i)) begin
        slot_count[i] <= stage_count;
      end
    end
  end

  // slot data, one gated group a slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic               slot_clk;
    logic [4*ENTRY-1:0] value;

    clock_gate u_gate (
      .clk,
      .enable((stage_valid && stage_index == 6'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clock(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= stage_entries;
    end

    assign slot_entries[i] = value;
  end

  // read port: three neighbouring slots from four banks of nine
  logic [5:0]         window_index [3];
  logic [3:0]         bank_row [4];
  logic [2:0]         bank_count [4];
  logic [4*ENTRY-1:0] bank_entries [4];
  logic [2:0]         window_count [3];
  logic [4*ENTRY-1:0] window_entries [3];

  assign window_index[0] = select_index;
  assign window_index[1] = select_index == 6'd0 ? LAST_SLOT : select_index - 6'd1;
  assign window_index[2] = select_index == LAST_SLOT ? 6'd0 : select_index + 6'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = window_index[2][5:2];
      if (window_index[0][1:0] == 2'(b)) begin
        bank_row[b] = window_index[0][5:2];
      end else if (window_index[1][1:0] == 2'(b)) begin
        bank_row[b] = window_index[1][5:2];
      end
      bank_count[b] = slot_count[{bank_row[b], 2'(b)}];
      bank_entries[b] = slot_entries[{bank_row[b], 2'(b)}];
    end
    for (int w = 0; w < 3; w++) begin
      window_count[w] = bank_count[window_index[w][1:0]];
      window_entries[w] = bank_entries[window_index[w][1:0]];
    end
  end

  // first four clusters of crossings F, F - 1 and F + 1; F - 1 is always held, as a miss starts at age 35
  logic [2:0] count_now;
  logic [2:0] count_before;
  logic [2:0] count_after;
  logic [3:0] count_total;

  assign count_now = select_miss ? 3'd0 : window_count[0];
  assign count_before = select_miss ? 3'd0 : window_count[1];
  assign count_after = (select_miss || !select_plus) ? 3'd0 : window_count[2];
  assign count_total = {1'b0, count_now} + {1'b0, count_before} + {1'b0, count_after};
  assign selected_overflow = count_total > 4'd4;

  always_comb begin
    selected_valid = 4'b0000;
    selected_entry = '0;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] before_slot;
      logic [1:0] after_slot;

      before_slot = 2'(4'(j) - {1'b0, count_now});
      after_slot = 2'(4'(j) - {1'b0, count_now} - {1'b0, count_before});
      if (4'(j) < {1'b0, count_now}) begin
        selected_valid[j] = 1'b1;
        selected_entry[j*22 +: 22] = {2'd0, window_entries[0][j*ENTRY +: ENTRY]};
      end else if (4'(j) < {1'b0, count_now} + {1'b0, count_before}) begin
        selected_valid[j] = 1'b1;
        selected_entry[j*22 +: 22] = {2'd1, window_entries[1][32'(before_slot)*ENTRY +: ENTRY]};
      end else if (4'(j) < count_total) begin
        selected_valid[j] = 1'b1;
        selected_entry[j*22 +: 22] = {2'd2, window_entries[2][32'(after_slot)*ENTRY +: ENTRY]};
      end
    end
  end

endmodule
