module hit_window
  import spb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  hit_valid,
  input  logic                  hit_end,
  // with a hit, bits 16:12 are the crossing, which the window does not keep
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]           hit_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  stored,
  output logic [1:0]            stored_layer,
  output logic [3:0]            stored_position,
  output logic [6:0]            stored_cell,
  output logic [4:0]            stored_batch,
  output logic                  dropped,
  output logic                  batch_end,
  output logic [11:0]           batch_crossing,
  output logic [4:0]            batch_sequence,

  input  logic                  remove,
  input  logic [4:0]            remove_batch,

  output logic [3:0][15:0]      entry_valid,
  output logic [3:0][15:0][6:0] entry_cell,
  output logic [3:0][15:0][4:0] entry_phase,
  output logic [3:0][15:0][4:0] entry_batch,
  output logic [3:0][15:0][3:0] entry_index,
  output logic [3:0][3:0]       head,
  output logic                  occupied
);

  logic [1:0] layer;
  logic [6:0] hit_cell;
  logic [4:0] phase;
  logic [4:0] batch;
  logic [4:0] index;
  logic       room;
  logic       accept;

  assign layer  = hit_data[18:17];
  assign hit_cell = hit_data[25:19];
  assign phase  = hit_data[4:0];
  assign room   = !entry_valid[layer][head[layer]] && (index < 5'(BATCH_HITS));
  assign accept = hit_valid && room;

  // batch numbering and arrival index
  always_ff @(posedge clk) begin
    if (rst) begin
      batch <= '0;
      index <= '0;
    end else if (hit_end) begin
      batch <= batch + 5'd1;
      index <= '0;
    end else if (hit_valid) begin
      index <= index + {4'd0, index < 5'(BATCH_HITS)};
    end
  end

  // ring pointers and occupancy
  logic [3:0][15:0] expire;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int e = 0; e < 16; e++) begin
        logic [4:0] age;
        age = remove_batch - entry_batch[l][e];
        expire[l][e] = remove && (age >= 5'd16) && (age <= 5'd23);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head        <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int e = 0; e < 16; e++) begin
          if (accept && (layer == 2'(l)) && (head[l] == 4'(e))) begin
            entry_valid[l][e] <= 1'b1;
          end else if (expire[l][e]) begin
            entry_valid[l][e] <= 1'b0;
          end
        end
        if (accept && (layer == 2'(l))) begin
          head[l] <= head[l] + 4'd1;
        end
      end
    end
  end

  assign occupied = |entry_valid;

  // entry storage, one gate per entry
  for (genvar l = 0; l < 4; l++) begin : g_layer
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((accept && (layer == 2'(l)) && (head[l] == 4'(e))) || rst),
        .test_enable (scan_en),
        .gated_clock (entry_clk)
      );

      logic [6:0] cell_value;
      logic [4:0] phase_value;
      logic [4:0] batch_value;
      logic [3:0] index_value;

      always_ff @(posedge entry_clk) begin
        cell_value  <= hit_cell;
        phase_value <= phase;
        batch_value <= batch;
        index_value <= index[3:0];
      end

      assign entry_cell[l][e]  = cell_value;
      assign entry_phase[l][e] = phase_value;
      assign entry_batch[l][e] = batch_value;
      assign entry_index[l][e] = index_value;
    end
  end

  // arrival report, aligned with the stored entry
  always_ff @(posedge clk) begin
    if (rst) begin
      stored    <= 1'b0;
      dropped   <= 1'b0;
      batch_end <= 1'b0;
    end else begin
      stored    <= accept;
      dropped   <= hit_valid && !room;
      batch_end <= hit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      stored_layer    <= layer;
      stored_position <= head[layer];
      stored_cell     <= hit_cell;
      stored_batch    <= batch;
    end
    if (hit_end) begin
      batch_crossing <= hit_data[11:0];
      batch_sequence <= batch;
    end
  end

endmodule
