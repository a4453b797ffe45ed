module spb_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         bc0,
  input  logic [7:0]   dt_valid,
  input  logic [255:0] dt_data,
  output logic [7:0]   dt_ready,
  input  logic [1:0]   rpc_valid,
  input  logic [63:0]  rpc_data,
  output logic [1:0]   rpc_ready,
  output logic         sp_valid,
  output logic [63:0]  sp_data,
  input  logic         sp_ready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched after placement
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // resets
  logic       core_synced_n;
  logic       core_first_n;
  logic [7:0] column_rst_n;
  logic       centre_rst_n;
  logic [7:0] tile_rst_n;
  logic       axi_unit_rst_n;
  logic       flush;

  reset_sync #(
    .DEPTH(1)
  ) u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .synced_n(core_synced_n),
    .rst_n(core_first_n)
  );

  // second distribution stage, one copy a column; the tiles' copy also carries the flush
  always_ff @(posedge core_clk) begin
    column_rst_n <= {8{core_first_n}};
    centre_rst_n <= core_first_n;
    tile_rst_n <= {8{core_first_n && !flush}};
  end

  // the axi side needs no early copy of its reset
  // verilator lint_off PINCONNECTEMPTY
  reset_sync #(
    .DEPTH(2)
  ) u_axi_reset (
    .clk(axi_clk),
    .rst_pin_n(axi_rst_n),
    .synced_n(),
    .rst_n(axi_unit_rst_n)
  );
  // verilator lint_on PINCONNECTEMPTY

  // configuration registers
  logic [3:0]   active_lag;
  logic [15:0]  active_vdrift;
  logic [9:0]   active_tmax;
  logic [15:0]  active_chi2_cut;
  logic [15:0]  active_match_window;
  logic [7:0]   active_match_gain;
  logic [11:0]  active_bc0_crossing;
  logic [127:0] active_wire_offset;
  logic [255:0] active_dt_mask;
  logic [63:0]  active_rpc_mask;
  logic         active_changed;
  logic         active_loading;
  logic         commit_toggle;
  logic         axi_in_reset;
  logic         core_in_reset;
  logic         timer_aligned;
  logic         configured;
  logic         counter_read;
  logic [11:2]  counter_addr;
  logic [31:0]  counter_data;

  axi_regs u_axi_regs (
    .clk(axi_clk),
    .rst_n(axi_unit_rst_n),
    .scan_en,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .active_lag,
    .active_vdrift,
    .active_tmax,
    .active_chi2_cut,
    .active_match_window,
    .active_match_gain,
    .active_bc0_crossing,
    .active_wire_offset,
    .active_dt_mask,
    .active_rpc_mask,
    .active_changed,
    .active_loading,
    .commit_toggle,
    .axi_in_reset,
    .core_in_reset,
    .timer_aligned,
    .tiles_configured(configured),
    .counter_read,
    .counter_addr,
    .counter_data
  );

  // time base
  logic [4:0]  time_cycle;
  logic [11:0] time_crossing;
  logic [4:0]  time_sequence;
  logic [11:0] time_oldest;
  logic        time_wraps;
  logic [4:0]  time_offset;
  logic        bc0_error;
  logic [3:0]  lag;

  crossing_timer u_timer (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .bc0,
    .bc0_crossing(active_bc0_crossing),
    .active_lag,
    .active_changed,
    .active_loading,
    .scan_en,
    .cycle(time_cycle),
    .crossing(time_crossing),
    .sequence_number(time_sequence),
    .oldest_crossing(time_oldest),
    .window_wraps(time_wraps),
    .sequence_offset(time_offset),
    .aligned(timer_aligned),
    .flush,
    .bc0_error,
    .lag
  );

  // configuration broadcast
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [135:0] cfg_data;
  logic [7:0]   xing_strobe;

  config_bus u_config_bus (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .scan_en,
    .time_cycle,
    .commit_toggle,
    .axi_in_reset,
    .active_changed,
    .active_loading,
    .active_tmax,
    .active_chi2_cut,
    .active_vdrift,
    .active_wire_offset,
    .tiles_in_reset(!tile_rst_n[0]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .configured
  );

  always_ff @(posedge core_clk) begin
    xing_strobe <= {8{time_cycle == 5'd0}};
  end

  // per-tile signals
  logic [7:0]   hit_valid;
  logic [7:0]   hit_end;
  logic [207:0] hit_data;
  logic [7:0]   seg_valid;
  logic [7:0]   seg_ready;
  logic [495:0] seg_data;
  logic [7:0]   stat_valid;
  logic [63:0]  stat_hypotheses;
  logic [127:0] stat_drop4;
  logic [127:0] stat_drop3;
  logic [39:0]  stat_overflow;
  logic [31:0]  stat_queue_drop;
  logic [31:0]  stat_segment;
  logic [63:0]  stat_slot_full;
  // counter read chains towards the centre: 0, 4, 1, 5 in the west half and 3, 7, 2, 6 in the east
  logic         tile_read;
  logic [7:2]   tile_addr;
  logic [31:0]  counter_chain [8];
  logic [7:0]   dt_accepted;
  logic [7:0]   dt_masked;
  logic [7:0]   dt_drop_full;
  logic [7:0]   dt_drop_late;
  // verilator lint_off UNUSEDSIGNAL
  // tile chains stay open until stitching
  logic [15:0]  tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  logic [1:0]   rpc_accepted;
  logic [1:0]   rpc_masked;
  logic [1:0]   rpc_drop_full;
  logic [1:0]   rpc_drop_late;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]   history_write;
  // the second reader's strobe and crossing equal the first's
  logic [11:0]  history_crossing [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]   history_count [2];
  logic [37:0]  history_clusters [2];

  // column 0: feeder, ring, reader and tile
  logic        dt0_read_valid;
  logic [3:0]  dt0_read_index;
  logic [4:0]  dt0_cycle;
  logic        dt0_flush;
  logic        dt0_batch_start;
  logic [4:0]  dt0_batch_count;
  logic [11:0] dt0_batch_crossing;
  logic        dt0_sram_enable;
  logic        dt0_sram_write;
  logic [7:0]  dt0_sram_addr;
  logic [31:0] dt0_sram_write_data;
  logic [31:0] dt0_sram_read_data;

  dt_feeder u_dt_feeder0 (
    .clk(core_clk),
    .rst_n(column_rst_n[0]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[0*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[0]),
    .dt_data(dt_data[0*32 +: 32]),
    .dt_ready(dt_ready[0]),
    .read_valid(dt0_read_valid),
    .read_index(dt0_read_index),
    .local_cycle(dt0_cycle),
    .local_flush(dt0_flush),
    .batch_start(dt0_batch_start),
    .batch_count(dt0_batch_count),
    .batch_crossing(dt0_batch_crossing),
    .sram_enable(dt0_sram_enable),
    .sram_write(dt0_sram_write),
    .sram_addr(dt0_sram_addr),
    .sram_write_data(dt0_sram_write_data),
    .accepted(dt_accepted[0]),
    .masked(dt_masked[0]),
    .drop_full(dt_drop_full[0]),
    .drop_late(dt_drop_late[0])
  );

  hit_sram u_dt_sram0 (
    .clk(core_clk),
    .enable(dt0_sram_enable),
    .write(dt0_sram_write),
    .addr(dt0_sram_addr),
    .write_data(dt0_sram_write_data),
    .read_data(dt0_sram_read_data)
  );

  dt_reader u_dt_reader0 (
    .clk(core_clk),
    .rst_n(column_rst_n[0]),
    .scan_en,
    .flush(dt0_flush),
    .cycle(dt0_cycle),
    .batch_start(dt0_batch_start),
    .batch_count(dt0_batch_count),
    .batch_crossing(dt0_batch_crossing),
    .read_valid(dt0_read_valid),
    .read_index(dt0_read_index),
    .read_data(dt0_sram_read_data),
    .hit_valid(hit_valid[0]),
    .hit_end(hit_end[0]),
    .hit_data(hit_data[0*26 +: 26])
  );

  fit_tile u_tile0 (
    .core_clk,
    .core_rst_n(tile_rst_n[0]),
    .hit_valid(hit_valid[0]),
    .hit_end(hit_end[0]),
    .hit_data(hit_data[0*26 +: 26]),
    .seg_valid(seg_valid[0]),
    .seg_ready(seg_ready[0]),
    .seg_data(seg_data[0*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[0*17 +: 17]),
    .xing_strobe(xing_strobe[0]),
    .stat_valid(stat_valid[0]),
    .stat_hypotheses(stat_hypotheses[0*8 +: 8]),
    .stat_drop4(stat_drop4[0*16 +: 16]),
    .stat_drop3(stat_drop3[0*16 +: 16]),
    .stat_overflow(stat_overflow[0*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[0*4 +: 4]),
    .stat_segment(stat_segment[0*4 +: 4]),
    .stat_slot_full(stat_slot_full[0*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[0*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd0)
  ) u_tile_counters0 (
    .clk(core_clk),
    .rst_n(column_rst_n[0]),
    .scan_en,
    .stat_valid(stat_valid[0]),
    .stat_hypotheses(stat_hypotheses[0*8 +: 8]),
    .stat_drop4(stat_drop4[0*16 +: 16]),
    .stat_drop3(stat_drop3[0*16 +: 16]),
    .stat_overflow(stat_overflow[0*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[0*4 +: 4]),
    .stat_segment(stat_segment[0*4 +: 4]),
    .stat_slot_full(stat_slot_full[0*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(32'd0),
    .chain_out(counter_chain[0])
  );

  // column 1: feeder, ring, reader and tile
  logic        dt1_read_valid;
  logic [3:0]  dt1_read_index;
  logic [4:0]  dt1_cycle;
  logic        dt1_flush;
  logic        dt1_batch_start;
  logic [4:0]  dt1_batch_count;
  logic [11:0] dt1_batch_crossing;
  logic        dt1_sram_enable;
  logic        dt1_sram_write;
  logic [7:0]  dt1_sram_addr;
  logic [31:0] dt1_sram_write_data;
  logic [31:0] dt1_sram_read_data;

  dt_feeder u_dt_feeder1 (
    .clk(core_clk),
    .rst_n(column_rst_n[1]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[1*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[1]),
    .dt_data(dt_data[1*32 +: 32]),
    .dt_ready(dt_ready[1]),
    .read_valid(dt1_read_valid),
    .read_index(dt1_read_index),
    .local_cycle(dt1_cycle),
    .local_flush(dt1_flush),
    .batch_start(dt1_batch_start),
    .batch_count(dt1_batch_count),
    .batch_crossing(dt1_batch_crossing),
    .sram_enable(dt1_sram_enable),
    .sram_write(dt1_sram_write),
    .sram_addr(dt1_sram_addr),
    .sram_write_data(dt1_sram_write_data),
    .accepted(dt_accepted[1]),
    .masked(dt_masked[1]),
    .drop_full(dt_drop_full[1]),
    .drop_late(dt_drop_late[1])
  );

  hit_sram u_dt_sram1 (
    .clk(core_clk),
    .enable(dt1_sram_enable),
    .write(dt1_sram_write),
    .addr(dt1_sram_addr),
    .write_data(dt1_sram_write_data),
    .read_data(dt1_sram_read_data)
  );

  dt_reader u_dt_reader1 (
    .clk(core_clk),
    .rst_n(column_rst_n[1]),
    .scan_en,
    .flush(dt1_flush),
    .cycle(dt1_cycle),
    .batch_start(dt1_batch_start),
    .batch_count(dt1_batch_count),
    .batch_crossing(dt1_batch_crossing),
    .read_valid(dt1_read_valid),
    .read_index(dt1_read_index),
    .read_data(dt1_sram_read_data),
    .hit_valid(hit_valid[1]),
    .hit_end(hit_end[1]),
    .hit_data(hit_data[1*26 +: 26])
  );

  fit_tile u_tile1 (
    .core_clk,
    .core_rst_n(tile_rst_n[1]),
    .hit_valid(hit_valid[1]),
    .hit_end(hit_end[1]),
    .hit_data(hit_data[1*26 +: 26]),
    .seg_valid(seg_valid[1]),
    .seg_ready(seg_ready[1]),
    .seg_data(seg_data[1*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[1*17 +: 17]),
    .xing_strobe(xing_strobe[1]),
    .stat_valid(stat_valid[1]),
    .stat_hypotheses(stat_hypotheses[1*8 +: 8]),
    .stat_drop4(stat_drop4[1*16 +: 16]),
    .stat_drop3(stat_drop3[1*16 +: 16]),
    .stat_overflow(stat_overflow[1*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[1*4 +: 4]),
    .stat_segment(stat_segment[1*4 +: 4]),
    .stat_slot_full(stat_slot_full[1*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[1*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd1)
  ) u_tile_counters1 (
    .clk(core_clk),
    .rst_n(column_rst_n[1]),
    .scan_en,
    .stat_valid(stat_valid[1]),
    .stat_hypotheses(stat_hypotheses[1*8 +: 8]),
    .stat_drop4(stat_drop4[1*16 +: 16]),
    .stat_drop3(stat_drop3[1*16 +: 16]),
    .stat_overflow(stat_overflow[1*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[1*4 +: 4]),
    .stat_segment(stat_segment[1*4 +: 4]),
    .stat_slot_full(stat_slot_full[1*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[4]),
    .chain_out(counter_chain[1])
  );

  // column 2: feeder, ring, reader and tile
  logic        dt2_read_valid;
  logic [3:0]  dt2_read_index;
  logic [4:0]  dt2_cycle;
  logic        dt2_flush;
  logic        dt2_batch_start;
  logic [4:0]  dt2_batch_count;
  logic [11:0] dt2_batch_crossing;
  logic        dt2_sram_enable;
  logic        dt2_sram_write;
  logic [7:0]  dt2_sram_addr;
  logic [31:0] dt2_sram_write_data;
  logic [31:0] dt2_sram_read_data;

  dt_feeder u_dt_feeder2 (
    .clk(core_clk),
    .rst_n(column_rst_n[2]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[2*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[2]),
    .dt_data(dt_data[2*32 +: 32]),
    .dt_ready(dt_ready[2]),
    .read_valid(dt2_read_valid),
    .read_index(dt2_read_index),
    .local_cycle(dt2_cycle),
    .local_flush(dt2_flush),
    .batch_start(dt2_batch_start),
    .batch_count(dt2_batch_count),
    .batch_crossing(dt2_batch_crossing),
    .sram_enable(dt2_sram_enable),
    .sram_write(dt2_sram_write),
    .sram_addr(dt2_sram_addr),
    .sram_write_data(dt2_sram_write_data),
    .accepted(dt_accepted[2]),
    .masked(dt_masked[2]),
    .drop_full(dt_drop_full[2]),
    .drop_late(dt_drop_late[2])
  );

  hit_sram u_dt_sram2 (
    .clk(core_clk),
    .enable(dt2_sram_enable),
    .write(dt2_sram_write),
    .addr(dt2_sram_addr),
    .write_data(dt2_sram_write_data),
    .read_data(dt2_sram_read_data)
  );

  dt_reader u_dt_reader2 (
    .clk(core_clk),
    .rst_n(column_rst_n[2]),
    .scan_en,
    .flush(dt2_flush),
    .cycle(dt2_cycle),
    .batch_start(dt2_batch_start),
    .batch_count(dt2_batch_count),
    .batch_crossing(dt2_batch_crossing),
    .read_valid(dt2_read_valid),
    .read_index(dt2_read_index),
    .read_data(dt2_sram_read_data),
    .hit_valid(hit_valid[2]),
    .hit_end(hit_end[2]),
    .hit_data(hit_data[2*26 +: 26])
  );

  fit_tile u_tile2 (
    .core_clk,
    .core_rst_n(tile_rst_n[2]),
    .hit_valid(hit_valid[2]),
    .hit_end(hit_end[2]),
    .hit_data(hit_data[2*26 +: 26]),
    .seg_valid(seg_valid[2]),
    .seg_ready(seg_ready[2]),
    .seg_data(seg_data[2*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[2*17 +: 17]),
    .xing_strobe(xing_strobe[2]),
    .stat_valid(stat_valid[2]),
    .stat_hypotheses(stat_hypotheses[2*8 +: 8]),
    .stat_drop4(stat_drop4[2*16 +: 16]),
    .stat_drop3(stat_drop3[2*16 +: 16]),
    .stat_overflow(stat_overflow[2*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[2*4 +: 4]),
    .stat_segment(stat_segment[2*4 +: 4]),
    .stat_slot_full(stat_slot_full[2*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[2*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd2)
  ) u_tile_counters2 (
    .clk(core_clk),
    .rst_n(column_rst_n[2]),
    .scan_en,
    .stat_valid(stat_valid[2]),
    .stat_hypotheses(stat_hypotheses[2*8 +: 8]),
    .stat_drop4(stat_drop4[2*16 +: 16]),
    .stat_drop3(stat_drop3[2*16 +: 16]),
    .stat_overflow(stat_overflow[2*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[2*4 +: 4]),
    .stat_segment(stat_segment[2*4 +: 4]),
    .stat_slot_full(stat_slot_full[2*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[7]),
    .chain_out(counter_chain[2])
  );

  // column 3: feeder, ring, reader and tile
  logic        dt3_read_valid;
  logic [3:0]  dt3_read_index;
  logic [4:0]  dt3_cycle;
  logic        dt3_flush;
  logic        dt3_batch_start;
  logic [4:0]  dt3_batch_count;
  logic [11:0] dt3_batch_crossing;
  logic        dt3_sram_enable;
  logic        dt3_sram_write;
  logic [7:0]  dt3_sram_addr;
  logic [31:0] dt3_sram_write_data;
  logic [31:0] dt3_sram_read_data;

  dt_feeder u_dt_feeder3 (
    .clk(core_clk),
    .rst_n(column_rst_n[3]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[3*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[3]),
    .dt_data(dt_data[3*32 +: 32]),
    .dt_ready(dt_ready[3]),
    .read_valid(dt3_read_valid),
    .read_index(dt3_read_index),
    .local_cycle(dt3_cycle),
    .local_flush(dt3_flush),
    .batch_start(dt3_batch_start),
    .batch_count(dt3_batch_count),
    .batch_crossing(dt3_batch_crossing),
    .sram_enable(dt3_sram_enable),
    .sram_write(dt3_sram_write),
    .sram_addr(dt3_sram_addr),
    .sram_write_data(dt3_sram_write_data),
    .accepted(dt_accepted[3]),
    .masked(dt_masked[3]),
    .drop_full(dt_drop_full[3]),
    .drop_late(dt_drop_late[3])
  );

  hit_sram u_dt_sram3 (
    .clk(core_clk),
    .enable(dt3_sram_enable),
    .write(dt3_sram_write),
    .addr(dt3_sram_addr),
    .write_data(dt3_sram_write_data),
    .read_data(dt3_sram_read_data)
  );

  dt_reader u_dt_reader3 (
    .clk(core_clk),
    .rst_n(column_rst_n[3]),
    .scan_en,
    .flush(dt3_flush),
    .cycle(dt3_cycle),
    .batch_start(dt3_batch_start),
    .batch_count(dt3_batch_count),
    .batch_crossing(dt3_batch_crossing),
    .read_valid(dt3_read_valid),
    .read_index(dt3_read_index),
    .read_data(dt3_sram_read_data),
    .hit_valid(hit_valid[3]),
    .hit_end(hit_end[3]),
    .hit_data(hit_data[3*26 +: 26])
  );

  fit_tile u_tile3 (
    .core_clk,
    .core_rst_n(tile_rst_n[3]),
    .hit_valid(hit_valid[3]),
    .hit_end(hit_end[3]),
    .hit_data(hit_data[3*26 +: 26]),
    .seg_valid(seg_valid[3]),
    .seg_ready(seg_ready[3]),
    .seg_data(seg_data[3*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[3*17 +: 17]),
    .xing_strobe(xing_strobe[3]),
    .stat_valid(stat_valid[3]),
    .stat_hypotheses(stat_hypotheses[3*8 +: 8]),
    .stat_drop4(stat_drop4[3*16 +: 16]),
    .stat_drop3(stat_drop3[3*16 +: 16]),
    .stat_overflow(stat_overflow[3*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[3*4 +: 4]),
    .stat_segment(stat_segment[3*4 +: 4]),
    .stat_slot_full(stat_slot_full[3*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[3*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd3)
  ) u_tile_counters3 (
    .clk(core_clk),
    .rst_n(column_rst_n[3]),
    .scan_en,
    .stat_valid(stat_valid[3]),
    .stat_hypotheses(stat_hypotheses[3*8 +: 8]),
    .stat_drop4(stat_drop4[3*16 +: 16]),
    .stat_drop3(stat_drop3[3*16 +: 16]),
    .stat_overflow(stat_overflow[3*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[3*4 +: 4]),
    .stat_segment(stat_segment[3*4 +: 4]),
    .stat_slot_full(stat_slot_full[3*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(32'd0),
    .chain_out(counter_chain[3])
  );

  // column 4: feeder, ring, reader and tile
  logic        dt4_read_valid;
  logic [3:0]  dt4_read_index;
  logic [4:0]  dt4_cycle;
  logic        dt4_flush;
  logic        dt4_batch_start;
  logic [4:0]  dt4_batch_count;
  logic [11:0] dt4_batch_crossing;
  logic        dt4_sram_enable;
  logic        dt4_sram_write;
  logic [7:0]  dt4_sram_addr;
  logic [31:0] dt4_sram_write_data;
  logic [31:0] dt4_sram_read_data;

  dt_feeder u_dt_feeder4 (
    .clk(core_clk),
    .rst_n(column_rst_n[4]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[4*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[4]),
    .dt_data(dt_data[4*32 +: 32]),
    .dt_ready(dt_ready[4]),
    .read_valid(dt4_read_valid),
    .read_index(dt4_read_index),
    .local_cycle(dt4_cycle),
    .local_flush(dt4_flush),
    .batch_start(dt4_batch_start),
    .batch_count(dt4_batch_count),
    .batch_crossing(dt4_batch_crossing),
    .sram_enable(dt4_sram_enable),
    .sram_write(dt4_sram_write),
    .sram_addr(dt4_sram_addr),
    .sram_write_data(dt4_sram_write_data),
    .accepted(dt_accepted[4]),
    .masked(dt_masked[4]),
    .drop_full(dt_drop_full[4]),
    .drop_late(dt_drop_late[4])
  );

  hit_sram u_dt_sram4 (
    .clk(core_clk),
    .enable(dt4_sram_enable),
    .write(dt4_sram_write),
    .addr(dt4_sram_addr),
    .write_data(dt4_sram_write_data),
    .read_data(dt4_sram_read_data)
  );

  dt_reader u_dt_reader4 (
    .clk(core_clk),
    .rst_n(column_rst_n[4]),
    .scan_en,
    .flush(dt4_flush),
    .cycle(dt4_cycle),
    .batch_start(dt4_batch_start),
    .batch_count(dt4_batch_count),
    .batch_crossing(dt4_batch_crossing),
    .read_valid(dt4_read_valid),
    .read_index(dt4_read_index),
    .read_data(dt4_sram_read_data),
    .hit_valid(hit_valid[4]),
    .hit_end(hit_end[4]),
    .hit_data(hit_data[4*26 +: 26])
  );

  fit_tile u_tile4 (
    .core_clk,
    .core_rst_n(tile_rst_n[4]),
    .hit_valid(hit_valid[4]),
    .hit_end(hit_end[4]),
    .hit_data(hit_data[4*26 +: 26]),
    .seg_valid(seg_valid[4]),
    .seg_ready(seg_ready[4]),
    .seg_data(seg_data[4*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[4*17 +: 17]),
    .xing_strobe(xing_strobe[4]),
    .stat_valid(stat_valid[4]),
    .stat_hypotheses(stat_hypotheses[4*8 +: 8]),
    .stat_drop4(stat_drop4[4*16 +: 16]),
    .stat_drop3(stat_drop3[4*16 +: 16]),
    .stat_overflow(stat_overflow[4*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[4*4 +: 4]),
    .stat_segment(stat_segment[4*4 +: 4]),
    .stat_slot_full(stat_slot_full[4*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[4*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd4)
  ) u_tile_counters4 (
    .clk(core_clk),
    .rst_n(column_rst_n[4]),
    .scan_en,
    .stat_valid(stat_valid[4]),
    .stat_hypotheses(stat_hypotheses[4*8 +: 8]),
    .stat_drop4(stat_drop4[4*16 +: 16]),
    .stat_drop3(stat_drop3[4*16 +: 16]),
    .stat_overflow(stat_overflow[4*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[4*4 +: 4]),
    .stat_segment(stat_segment[4*4 +: 4]),
    .stat_slot_full(stat_slot_full[4*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[0]),
    .chain_out(counter_chain[4])
  );

  // column 5: feeder, ring, reader and tile
  logic        dt5_read_valid;
  logic [3:0]  dt5_read_index;
  logic [4:0]  dt5_cycle;
  logic        dt5_flush;
  logic        dt5_batch_start;
  logic [4:0]  dt5_batch_count;
  logic [11:0] dt5_batch_crossing;
  logic        dt5_sram_enable;
  logic        dt5_sram_write;
  logic [7:0]  dt5_sram_addr;
  logic [31:0] dt5_sram_write_data;
  logic [31:0] dt5_sram_read_data;

  dt_feeder u_dt_feeder5 (
    .clk(core_clk),
    .rst_n(column_rst_n[5]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[5*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[5]),
    .dt_data(dt_data[5*32 +: 32]),
    .dt_ready(dt_ready[5]),
    .read_valid(dt5_read_valid),
    .read_index(dt5_read_index),
    .local_cycle(dt5_cycle),
    .local_flush(dt5_flush),
    .batch_start(dt5_batch_start),
    .batch_count(dt5_batch_count),
    .batch_crossing(dt5_batch_crossing),
    .sram_enable(dt5_sram_enable),
    .sram_write(dt5_sram_write),
    .sram_addr(dt5_sram_addr),
    .sram_write_data(dt5_sram_write_data),
    .accepted(dt_accepted[5]),
    .masked(dt_masked[5]),
    .drop_full(dt_drop_full[5]),
    .drop_late(dt_drop_late[5])
  );

  hit_sram u_dt_sram5 (
    .clk(core_clk),
    .enable(dt5_sram_enable),
    .write(dt5_sram_write),
    .addr(dt5_sram_addr),
    .write_data(dt5_sram_write_data),
    .read_data(dt5_sram_read_data)
  );

  dt_reader u_dt_reader5 (
    .clk(core_clk),
    .rst_n(column_rst_n[5]),
    .scan_en,
    .flush(dt5_flush),
    .cycle(dt5_cycle),
    .batch_start(dt5_batch_start),
    .batch_count(dt5_batch_count),
    .batch_crossing(dt5_batch_crossing),
    .read_valid(dt5_read_valid),
    .read_index(dt5_read_index),
    .read_data(dt5_sram_read_data),
    .hit_valid(hit_valid[5]),
    .hit_end(hit_end[5]),
    .hit_data(hit_data[5*26 +: 26])
  );

  fit_tile u_tile5 (
    .core_clk,
    .core_rst_n(tile_rst_n[5]),
    .hit_valid(hit_valid[5]),
    .hit_end(hit_end[5]),
    .hit_data(hit_data[5*26 +: 26]),
    .seg_valid(seg_valid[5]),
    .seg_ready(seg_ready[5]),
    .seg_data(seg_data[5*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[5*17 +: 17]),
    .xing_strobe(xing_strobe[5]),
    .stat_valid(stat_valid[5]),
    .stat_hypotheses(stat_hypotheses[5*8 +: 8]),
    .stat_drop4(stat_drop4[5*16 +: 16]),
    .stat_drop3(stat_drop3[5*16 +: 16]),
    .stat_overflow(stat_overflow[5*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[5*4 +: 4]),
    .stat_segment(stat_segment[5*4 +: 4]),
    .stat_slot_full(stat_slot_full[5*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[5*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd5)
  ) u_tile_counters5 (
    .clk(core_clk),
    .rst_n(column_rst_n[5]),
    .scan_en,
    .stat_valid(stat_valid[5]),
    .stat_hypotheses(stat_hypotheses[5*8 +: 8]),
    .stat_drop4(stat_drop4[5*16 +: 16]),
    .stat_drop3(stat_drop3[5*16 +: 16]),
    .stat_overflow(stat_overflow[5*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[5*4 +: 4]),
    .stat_segment(stat_segment[5*4 +: 4]),
    .stat_slot_full(stat_slot_full[5*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[1]),
    .chain_out(counter_chain[5])
  );

  // column 6: feeder, ring, reader and tile
  logic        dt6_read_valid;
  logic [3:0]  dt6_read_index;
  logic [4:0]  dt6_cycle;
  logic        dt6_flush;
  logic        dt6_batch_start;
  logic [4:0]  dt6_batch_count;
  logic [11:0] dt6_batch_crossing;
  logic        dt6_sram_enable;
  logic        dt6_sram_write;
  logic [7:0]  dt6_sram_addr;
  logic [31:0] dt6_sram_write_data;
  logic [31:0] dt6_sram_read_data;

  dt_feeder u_dt_feeder6 (
    .clk(core_clk),
    .rst_n(column_rst_n[6]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[6*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[6]),
    .dt_data(dt_data[6*32 +: 32]),
    .dt_ready(dt_ready[6]),
    .read_valid(dt6_read_valid),
    .read_index(dt6_read_index),
    .local_cycle(dt6_cycle),
    .local_flush(dt6_flush),
    .batch_start(dt6_batch_start),
    .batch_count(dt6_batch_count),
    .batch_crossing(dt6_batch_crossing),
    .sram_enable(dt6_sram_enable),
    .sram_write(dt6_sram_write),
    .sram_addr(dt6_sram_addr),
    .sram_write_data(dt6_sram_write_data),
    .accepted(dt_accepted[6]),
    .masked(dt_masked[6]),
    .drop_full(dt_drop_full[6]),
    .drop_late(dt_drop_late[6])
  );

  hit_sram u_dt_sram6 (
    .clk(core_clk),
    .enable(dt6_sram_enable),
    .write(dt6_sram_write),
    .addr(dt6_sram_addr),
    .write_data(dt6_sram_write_data),
    .read_data(dt6_sram_read_data)
  );

  dt_reader u_dt_reader6 (
    .clk(core_clk),
    .rst_n(column_rst_n[6]),
    .scan_en,
    .flush(dt6_flush),
    .cycle(dt6_cycle),
    .batch_start(dt6_batch_start),
    .batch_count(dt6_batch_count),
    .batch_crossing(dt6_batch_crossing),
    .read_valid(dt6_read_valid),
    .read_index(dt6_read_index),
    .read_data(dt6_sram_read_data),
    .hit_valid(hit_valid[6]),
    .hit_end(hit_end[6]),
    .hit_data(hit_data[6*26 +: 26])
  );

  fit_tile u_tile6 (
    .core_clk,
    .core_rst_n(tile_rst_n[6]),
    .hit_valid(hit_valid[6]),
    .hit_end(hit_end[6]),
    .hit_data(hit_data[6*26 +: 26]),
    .seg_valid(seg_valid[6]),
    .seg_ready(seg_ready[6]),
    .seg_data(seg_data[6*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[6*17 +: 17]),
    .xing_strobe(xing_strobe[6]),
    .stat_valid(stat_valid[6]),
    .stat_hypotheses(stat_hypotheses[6*8 +: 8]),
    .stat_drop4(stat_drop4[6*16 +: 16]),
    .stat_drop3(stat_drop3[6*16 +: 16]),
    .stat_overflow(stat_overflow[6*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[6*4 +: 4]),
    .stat_segment(stat_segment[6*4 +: 4]),
    .stat_slot_full(stat_slot_full[6*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[6*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd6)
  ) u_tile_counters6 (
    .clk(core_clk),
    .rst_n(column_rst_n[6]),
    .scan_en,
    .stat_valid(stat_valid[6]),
    .stat_hypotheses(stat_hypotheses[6*8 +: 8]),
    .stat_drop4(stat_drop4[6*16 +: 16]),
    .stat_drop3(stat_drop3[6*16 +: 16]),
    .stat_overflow(stat_overflow[6*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[6*4 +: 4]),
    .stat_segment(stat_segment[6*4 +: 4]),
    .stat_slot_full(stat_slot_full[6*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[2]),
    .chain_out(counter_chain[6])
  );

  // column 7: feeder, ring, reader and tile
  logic        dt7_read_valid;
  logic [3:0]  dt7_read_index;
  logic [4:0]  dt7_cycle;
  logic        dt7_flush;
  logic        dt7_batch_start;
  logic [4:0]  dt7_batch_count;
  logic [11:0] dt7_batch_crossing;
  logic        dt7_sram_enable;
  logic        dt7_sram_write;
  logic [7:0]  dt7_sram_addr;
  logic [31:0] dt7_sram_write_data;
  logic [31:0] dt7_sram_read_data;

  dt_feeder u_dt_feeder7 (
    .clk(core_clk),
    .rst_n(column_rst_n[7]),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_dt_mask[7*32 +: 32]),
    .active_changed,
    .active_loading,
    .dt_valid(dt_valid[7]),
    .dt_data(dt_data[7*32 +: 32]),
    .dt_ready(dt_ready[7]),
    .read_valid(dt7_read_valid),
    .read_index(dt7_read_index),
    .local_cycle(dt7_cycle),
    .local_flush(dt7_flush),
    .batch_start(dt7_batch_start),
    .batch_count(dt7_batch_count),
    .batch_crossing(dt7_batch_crossing),
    .sram_enable(dt7_sram_enable),
    .sram_write(dt7_sram_write),
    .sram_addr(dt7_sram_addr),
    .sram_write_data(dt7_sram_write_data),
    .accepted(dt_accepted[7]),
    .masked(dt_masked[7]),
    .drop_full(dt_drop_full[7]),
    .drop_late(dt_drop_late[7])
  );

  hit_sram u_dt_sram7 (
    .clk(core_clk),
    .enable(dt7_sram_enable),
    .write(dt7_sram_write),
    .addr(dt7_sram_addr),
    .write_data(dt7_sram_write_data),
    .read_data(dt7_sram_read_data)
  );

  dt_reader u_dt_reader7 (
    .clk(core_clk),
    .rst_n(column_rst_n[7]),
    .scan_en,
    .flush(dt7_flush),
    .cycle(dt7_cycle),
    .batch_start(dt7_batch_start),
    .batch_count(dt7_batch_count),
    .batch_crossing(dt7_batch_crossing),
    .read_valid(dt7_read_valid),
    .read_index(dt7_read_index),
    .read_data(dt7_sram_read_data),
    .hit_valid(hit_valid[7]),
    .hit_end(hit_end[7]),
    .hit_data(hit_data[7*26 +: 26])
  );

  fit_tile u_tile7 (
    .core_clk,
    .core_rst_n(tile_rst_n[7]),
    .hit_valid(hit_valid[7]),
    .hit_end(hit_end[7]),
    .hit_data(hit_data[7*26 +: 26]),
    .seg_valid(seg_valid[7]),
    .seg_ready(seg_ready[7]),
    .seg_data(seg_data[7*62 +: 62]),
    .cfg_valid,
    .cfg_addr,
    .cfg_data(cfg_data[7*17 +: 17]),
    .xing_strobe(xing_strobe[7]),
    .stat_valid(stat_valid[7]),
    .stat_hypotheses(stat_hypotheses[7*8 +: 8]),
    .stat_drop4(stat_drop4[7*16 +: 16]),
    .stat_drop3(stat_drop3[7*16 +: 16]),
    .stat_overflow(stat_overflow[7*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[7*4 +: 4]),
    .stat_segment(stat_segment[7*4 +: 4]),
    .stat_slot_full(stat_slot_full[7*8 +: 8]),
    .scan_en,
    .scan_in(2'b00),
    .scan_out(tile_scan_out[7*2 +: 2])
  );

  tile_counters #(
    .TILE(3'd7)
  ) u_tile_counters7 (
    .clk(core_clk),
    .rst_n(column_rst_n[7]),
    .scan_en,
    .stat_valid(stat_valid[7]),
    .stat_hypotheses(stat_hypotheses[7*8 +: 8]),
    .stat_drop4(stat_drop4[7*16 +: 16]),
    .stat_drop3(stat_drop3[7*16 +: 16]),
    .stat_overflow(stat_overflow[7*5 +: 5]),
    .stat_queue_drop(stat_queue_drop[7*4 +: 4]),
    .stat_segment(stat_segment[7*4 +: 4]),
    .stat_slot_full(stat_slot_full[7*8 +: 8]),
    .read_enable(tile_read),
    .read_addr(tile_addr),
    .chain_in(counter_chain[3]),
    .chain_out(counter_chain[7])
  );

  // cluster stream 0
  logic        rpc0_read_valid;
  logic        rpc0_read_index;
  logic [4:0]  rpc0_cycle;
  logic        rpc0_flush;
  logic        rpc0_batch_start;
  logic [1:0]  rpc0_batch_count;
  logic [11:0] rpc0_batch_crossing;
  logic        rpc0_sram_enable;
  logic        rpc0_sram_write;
  logic [7:0]  rpc0_sram_addr;
  logic [31:0] rpc0_sram_write_data;
  logic [31:0] rpc0_sram_read_data;

  rpc_feeder u_rpc_feeder0 (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_rpc_mask[0*32 +: 32]),
    .active_changed,
    .active_loading,
    .rpc_valid(rpc_valid[0]),
    .rpc_data(rpc_data[0*32 +: 32]),
    .rpc_ready(rpc_ready[0]),
    .read_valid(rpc0_read_valid),
    .read_index(rpc0_read_index),
    .local_cycle(rpc0_cycle),
    .local_flush(rpc0_flush),
    .batch_start(rpc0_batch_start),
    .batch_count(rpc0_batch_count),
    .batch_crossing(rpc0_batch_crossing),
    .sram_enable(rpc0_sram_enable),
    .sram_write(rpc0_sram_write),
    .sram_addr(rpc0_sram_addr),
    .sram_write_data(rpc0_sram_write_data),
    .accepted(rpc_accepted[0]),
    .masked(rpc_masked[0]),
    .drop_full(rpc_drop_full[0]),
    .drop_late(rpc_drop_late[0])
  );

  hit_sram u_rpc_sram0 (
    .clk(core_clk),
    .enable(rpc0_sram_enable),
    .write(rpc0_sram_write),
    .addr(rpc0_sram_addr),
    .write_data(rpc0_sram_write_data),
    .read_data(rpc0_sram_read_data)
  );

  rpc_reader u_rpc_reader0 (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .scan_en,
    .flush(rpc0_flush),
    .cycle(rpc0_cycle),
    .batch_start(rpc0_batch_start),
    .batch_count(rpc0_batch_count),
    .batch_crossing(rpc0_batch_crossing),
    .read_valid(rpc0_read_valid),
    .read_index(rpc0_read_index),
    .read_data(rpc0_sram_read_data),
    .history_write(history_write[0]),
    .history_crossing(history_crossing[0]),
    .history_count(history_count[0]),
    .history_clusters(history_clusters[0])
  );

  // cluster stream 1
  logic        rpc1_read_valid;
  logic        rpc1_read_index;
  logic [4:0]  rpc1_cycle;
  logic        rpc1_flush;
  logic        rpc1_batch_start;
  logic [1:0]  rpc1_batch_count;
  logic [11:0] rpc1_batch_crossing;
  logic        rpc1_sram_enable;
  logic        rpc1_sram_write;
  logic [7:0]  rpc1_sram_addr;
  logic [31:0] rpc1_sram_write_data;
  logic [31:0] rpc1_sram_read_data;

  rpc_feeder u_rpc_feeder1 (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .time_cycle,
    .time_crossing,
    .time_sequence,
    .time_oldest,
    .time_wraps,
    .time_offset,
    .time_aligned(timer_aligned),
    .time_flush(flush),
    .configured,
    .lag,
    .active_mask(active_rpc_mask[1*32 +: 32]),
    .active_changed,
    .active_loading,
    .rpc_valid(rpc_valid[1]),
    .rpc_data(rpc_data[1*32 +: 32]),
    .rpc_ready(rpc_ready[1]),
    .read_valid(rpc1_read_valid),
    .read_index(rpc1_read_index),
    .local_cycle(rpc1_cycle),
    .local_flush(rpc1_flush),
    .batch_start(rpc1_batch_start),
    .batch_count(rpc1_batch_count),
    .batch_crossing(rpc1_batch_crossing),
    .sram_enable(rpc1_sram_enable),
    .sram_write(rpc1_sram_write),
    .sram_addr(rpc1_sram_addr),
    .sram_write_data(rpc1_sram_write_data),
    .accepted(rpc_accepted[1]),
    .masked(rpc_masked[1]),
    .drop_full(rpc_drop_full[1]),
    .drop_late(rpc_drop_late[1])
  );

  hit_sram u_rpc_sram1 (
    .clk(core_clk),
    .enable(rpc1_sram_enable),
    .write(rpc1_sram_write),
    .addr(rpc1_sram_addr),
    .write_data(rpc1_sram_write_data),
    .read_data(rpc1_sram_read_data)
  );

  rpc_reader u_rpc_reader1 (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .scan_en,
    .flush(rpc1_flush),
    .cycle(rpc1_cycle),
    .batch_start(rpc1_batch_start),
    .batch_count(rpc1_batch_count),
    .batch_crossing(rpc1_batch_crossing),
    .read_valid(rpc1_read_valid),
    .read_index(rpc1_read_index),
    .read_data(rpc1_sram_read_data),
    .history_write(history_write[1]),
    .history_crossing(history_crossing[1]),
    .history_count(history_count[1]),
    .history_clusters(history_clusters[1])
  );

  // matcher and output
  logic [7:0]   result_valid;
  logic [511:0] result_word;
  logic [31:0]  result_age;
  logic [7:0]   result_grant;
  logic         history_miss;
  logic         cluster_overflow;
  logic [3:0]   latency_largest;
  logic [3:0]   latency_last;
  logic         sp_sent;
  logic         sp_matched;

  // both cluster readers run on one time base and write the history together
  rpc_matcher u_matcher (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .flush,
    .scan_en,
    .active_match_window,
    .active_match_gain,
    .active_changed,
    .active_loading,
    .history_write(history_write[0]),
    .history_crossing(history_crossing[0]),
    .history_count0(history_count[0]),
    .history_clusters0(history_clusters[0]),
    .history_count1(history_count[1]),
    .history_clusters1(history_clusters[1]),
    .seg_valid,
    .seg_data,
    .seg_ready,
    .result_valid,
    .result_word,
    .result_age,
    .result_grant,
    .history_miss,
    .cluster_overflow
  );

  sp_output u_output (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .rst_fast_n(core_synced_n),
    .scan_en,
    .result_valid,
    .result_word,
    .result_age,
    .result_grant,
    .sp_valid,
    .sp_data,
    .sp_ready,
    .latency_largest,
    .latency_last,
    .sent(sp_sent),
    .sent_matched(sp_matched)
  );

  status_counters u_counters (
    .clk(core_clk),
    .rst_n(centre_rst_n),
    .scan_en,
    .dt_accepted,
    .dt_masked,
    .dt_drop_full,
    .dt_drop_late,
    .rpc_accepted,
    .rpc_masked,
    .rpc_drop_full,
    .rpc_drop_late,
    .bc0_error,
    .sp_sent,
    .sp_matched,
    .history_miss,
    .cluster_overflow,
    .latency_largest,
    .latency_last,
    .time_cycle,
    .time_crossing,
    .read_active(counter_read),
    .read_addr(counter_addr),
    .tile_read,
    .tile_addr,
    .west_word(counter_chain[5]),
    .east_word(counter_chain[6]),
    .read_data(counter_data),
    .core_in_reset
  );

`ifndef SYNTHESIS
  // The core side's configuration copies carry no hold check from the active set (a hold
  // exception in the constraints). That stands only if no copy is loaded at a core edge where the
  // active set takes a new value: at each axi_clk edge, which is also a core_clk edge, an active
  // set that loads a value unlike its own must find every copy's gate closed. Simulation only.
  always @(posedge axi_clk) begin
    logic changes;
    logic [12:0] open_gates;
    changes = 1'b0;
    for (int r = 0; r < 25; r++)
      if (u_axi_regs.shadow[r] !== u_axi_regs.active[r]) changes = 1'b1;
    open_gates = {u_config_bus.u_copy_gate.enable, u_timer.u_copy_gate.enable,
                  u_matcher.u_copy_gate.enable, u_rpc_feeder0.u_mask_gate.enable,
                  u_rpc_feeder1.u_mask_gate.enable, u_dt_feeder0.u_mask_gate.enable,
                  u_dt_feeder1.u_mask_gate.enable, u_dt_feeder2.u_mask_gate.enable,
                  u_dt_feeder3.u_mask_gate.enable, u_dt_feeder4.u_mask_gate.enable,
                  u_dt_feeder5.u_mask_gate.enable, u_dt_feeder6.u_mask_gate.enable,
                  u_dt_feeder7.u_mask_gate.enable};
    if (u_axi_regs.active_loading === 1'b1 && changes && open_gates !== '0)
      $error("configuration copies %b loaded at the axi_clk edge where the active set changes", open_gates);
  end
`endif

endmodule
