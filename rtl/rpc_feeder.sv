module rpc_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fast_n,
  input  logic        scan_en,
  input  logic [4:0]  time_cycle,
  input  logic [11:0] time_crossing,
  input  logic [4:0]  time_sequence,
  input  logic [11:0] time_oldest,
  input  logic        time_wraps,
  input  logic [4:0]  time_offset,
  input  logic        time_aligned,
  input  logic        time_flush,
  input  logic        configured,
  input  logic [3:0]  lag,
  input  logic [31:0] active_mask,
  input  logic        active_changed,
  input  logic        active_loading,
  input  logic        rpc_valid,
  input  logic [31:0] rpc_data,
  output logic        rpc_ready,
  input  logic        read_valid,
  input  logic        read_index,
  output logic [4:0]  local_cycle,
  output logic        local_flush,
  output logic        batch_start,
  output logic [1:0]  batch_count,
  output logic [11:0] batch_crossing,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_write_data,
  output logic        accepted,
  output logic        masked,
  output logic        drop_full,
  output logic        drop_late
);

  localparam logic [12:0] ORBIT = 13'd3564;

  logic [4:0]  local_sequence;
  logic        local_aligned;
  logic        crossing_start;
  logic [3:0]  ring_lag;
  logic        accept;
  logic        root_enable;
  logic        root_clk;
  logic        mask_clk;
  logic [31:0] copy_mask;

  // time base copy beside the ring; the entry check reads the timer itself, and as the fifo puts
  // a cycle between entry and exit, the copy used at the exit is never older than the entry's view
  always_ff @(posedge clk) begin
    local_cycle <= time_cycle;
    local_sequence <= time_sequence;
    if (!rst_n) begin
      local_aligned <= 1'b0;
      local_flush <= 1'b0;
    end else begin
      local_aligned <= time_aligned;
      local_flush <= time_flush;
    end
  end

  assign crossing_start = local_cycle == 5'd0;

  // the cluster ring is read one crossing ahead of the hit rings
  assign ring_lag = lag - 4'd1;

  // channel copy_mask copy
  clock_gate u_mask_gate (
    .clk,
    .enable((active_changed || !rst_n) && !active_loading),
    .test_enable(scan_en),
    .gated_clock(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    copy_mask <= active_mask;
  end

  // skid register on the stream
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_pop;

  assign accept = local_aligned && configured && !local_flush && rst_fast_n;

  skid_register #(
    .WIDTH(32)
  ) u_skid (
    .clk(root_clk),
    .rst_n,
    .flush(local_flush),
    .scan_en,
    .accept,
    .in_valid(rpc_valid),
    .in_data(rpc_data),
    .in_ready(rpc_ready),
    .out_valid(skid_valid),
    .out_data(skid_data),
    .out_pop(skid_pop)
  );

  // copy_mask and window age on entry to the fifo; a hit that is late already is sent 16 crossings back
  logic [11:0] hit_crossing;
  logic        hit_masked;
  logic        hit_invalid;
  logic        after_oldest;
  logic        before_newest;
  logic        entry_late;
  logic        entry_wrapped;
  logic [4:0]  entry_sequence;
  logic [19:0] entry_payload;
  logic        fifo_full;
  logic        fifo_push;

  assign hit_crossing = skid_data[16:5];
  assign hit_masked = copy_mask[skid_data[30:26]];
  assign hit_invalid = {1'b0, hit_crossing} >= ORBIT;
  assign after_oldest = hit_crossing >= time_oldest;
  assign before_newest = hit_crossing <= time_crossing;
  assign entry_late = hit_invalid || (time_wraps ? !(after_oldest || before_newest) : !(after_oldest && before_newest));
  assign entry_wrapped = !before_newest;

  always_comb begin
    if (entry_late) begin
      entry_sequence = time_sequence - 5'd16;
    end else if (entry_wrapped) begin
      entry_sequence = time_offset + hit_crossing[4:0] - 5'd12;
    end else begin
      entry_sequence = time_offset + hit_crossing[4:0];
    end
  end

  assign entry_payload = {skid_data[31:17], skid_data[4:0]};
  assign fifo_push = skid_valid && !hit_masked && !fifo_full;
  assign skid_pop = skid_valid && (hit_masked || !fifo_full);

  // write fifo
  logic        head_valid;
  logic        ring_valid;
  logic [24:0] head_data;
  logic        fifo_pop;

  hit_fifo #(
    .WIDTH(25),
    .DEPTH(16)
  ) u_fifo (
    .clk(root_clk),
    .rst_n,
    .flush(local_flush),
    .scan_en,
    .push(fifo_push),
    .push_data({entry_payload, entry_sequence}),
    .pop(fifo_pop),
    .head_valid,
    .head_data,
    .ring_valid,
    .full(fifo_full)
  );

  // window check at the sram write
  logic [19:0] head_payload;
  logic [4:0]  head_sequence;
  logic [4:0]  head_age;
  logic        head_late;
  logic [3:0]  head_slot;
  logic [1:0]  slot_count [16];
  logic [1:0]  head_count;
  logic [1:0]  count_next;
  logic        head_full;
  logic        write_hit;
  logic        late_hit;
  logic        full_hit;

  assign head_payload = head_data[24:5];
  assign head_sequence = head_data[4:0];
  assign head_age = local_sequence - head_sequence;
  assign head_late = head_age >= {1'b0, ring_lag};
  assign head_slot = head_sequence[3:0];
  assign head_count = slot_count[head_slot];
  assign head_full = head_count[1];
  assign count_next = head_count + 2'd1;
  assign late_hit = head_valid && head_late;
  assign full_hit = head_valid && !head_late && head_full;
  assign write_hit = head_valid && !head_late && !head_full && !read_valid && !local_flush;
  assign fifo_pop = late_hit || full_hit || write_hit;

  // slot counts and the batch handed to the reader
  logic [3:0] read_slot;
  logic [3:0] batch_slot;
  logic [12:0] batch_difference;

  assign read_slot = local_sequence[3:0] - ring_lag;
  assign batch_difference = {1'b0, time_crossing} - {9'd0, ring_lag};

  always_ff @(posedge root_clk) begin
    if (!rst_n || local_flush) begin
      for (int i = 0; i < 16; i++) begin
        slot_count[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (crossing_start && read_slot == 4'(i)) begin
          slot_count[i] <= 2'd0;
        end else if (write_hit && head_slot == 4'(i)) begin
          slot_count[i] <= count_next;
        end
      end
    end
  end

  always_ff @(posedge root_clk) begin
    if (crossing_start) begin
      batch_slot <= read_slot;
      batch_count <= slot_count[read_slot];
      batch_crossing <= batch_difference[12] ? 12'(batch_difference + ORBIT) : batch_difference[11:0];
    end
  end

  assign root_enable = !rst_n || local_flush || crossing_start || rpc_valid || skid_valid || head_valid
                       || ring_valid || (accept != rpc_ready);

  clock_gate u_root_gate (
    .clk,
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clock(root_clk)
  );

  // single port, read first
  assign sram_enable = read_valid || write_hit;
  assign sram_write = !read_valid;
  assign sram_addr = read_valid ? {batch_slot, 3'd0, read_index} : {head_slot, 3'd0, head_count[0]};
  assign sram_write_data = {12'd0, head_payload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_start <= 1'b0;
      accepted <= 1'b0;
      masked <= 1'b0;
      drop_full <= 1'b0;
      drop_late <= 1'b0;
    end else begin
      batch_start <= crossing_start && local_aligned && !local_flush;
      accepted <= write_hit;
      masked <= skid_valid && hit_masked && !local_flush;
      drop_full <= full_hit && !local_flush;
      drop_late <= late_hit && !local_flush;
    end
  end

endmodule
