`timescale 1ns / 1ps

module spb_tb;
  import spb_model_pkg::*;
  import spb_bench_pkg::*;

  // clocks

  real period_ns;
  logic core_clk;
  logic axi_clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // design

  logic core_rst_n;
  logic axi_rst_n;
  logic bc0;
  logic [7:0] dt_valid;
  logic [255:0] dt_data;
  logic [7:0] dt_ready;
  logic [1:0] rpc_valid;
  logic [63:0] rpc_data;
  logic [1:0] rpc_ready;
  logic sp_valid;
  logic [63:0] sp_data;
  logic sp_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  spb_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .bc0(bc0),
    .dt_valid(dt_valid),
    .dt_data(dt_data),
    .dt_ready(dt_ready),
    .rpc_valid(rpc_valid),
    .rpc_data(rpc_data),
    .rpc_ready(rpc_ready),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(sp_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  scoreboard sb;
  stimulus st;
  string test_name;
  string test_names[$];
  int name_start;
  int seed;
  longint cycle;
  bit aligned;
  longint xing_seq;
  int xing_num;
  int xing_cycle;
  longint align_cycle;
  longint align_seq;
  longint bc0_cycle;
  bit readers_running;
  longint flush_until;
  longint last_hit_cycle;
  longint core_reset_fall;
  longint not_ready_since;
  longint ready_rise;
  longint ready_earliest;
  longint ready_latest;
  int sp_ready_mode;
  int sp_ready_percent;
  longint sp_valid_first;
  longint sp_wait_cycles;
  bit sp_held;
  logic [63:0] sp_held_data;
  logic [31:0] dt_word[TILES];
  logic [31:0] rpc_word[RPC_STREAMS];
  int hits_transferred;
  int late_offered;
  int tile_sp_count[TILES];
  int last_sp_tile;
  int sp_order[$];
  bit record_order;
  longint axi_ar_cycle;
  longint axi_r_cycle;
  int checkpoints;
  bit sp_held_previous;
  bit burst_phase;
  longint core_release_cycle;
  // the bench's number of the first edge at which core_rst_n is high, read here so that it does not
  // depend on the order of the processes at the edge of the release
  longint release_edge;
  longint flush_cycle;
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF_FFFF;
  int axi_aw_position;
  longint axi_aw_edge;
  int watched_dt;
  int watched_rpc;
  longint dt_transfers[$];
  longint rpc_transfers[$];


  // per-cycle transfers, timer and stimulus

  always @(posedge core_clk) begin
    bit expected;
    int next_cycle;
    int next_num;
    longint next_seq;

    // transfers of the cycle now ending
    for (int k = 0; k < TILES; k++)
      if (dt_valid[k] && dt_ready[k] && core_rst_n) begin
        void'(sb.dt_transfer(k, dt_word[k], xing_seq, xing_num, xing_cycle));
        if (k == watched_dt) dt_transfers.push_back(cycle);
        hits_transferred++;
        last_hit_cycle = cycle;
      end
    for (int j = 0; j < RPC_STREAMS; j++)
      if (rpc_valid[j] && rpc_ready[j] && core_rst_n) begin
        void'(sb.rpc_transfer(j, rpc_word[j], xing_seq, xing_num, xing_cycle));
        if (j == watched_rpc) rpc_transfers.push_back(cycle);
        last_hit_cycle = cycle;
      end
    if (sp_valid && !sp_held_previous) sp_valid_first = cycle;
    if (sp_held && core_rst_n && (!sp_valid || sp_data !== sp_held_data))
      sb.fail($sformatf("sp_data or sp_valid changed before the transfer at cycle %0d", cycle));
    if (sp_valid && sp_ready && core_rst_n) begin
      sb.sp_observed(sp_data, cycle, xing_seq, xing_cycle);
      tile_sp_count[sp_data[59:57]]++;
      last_sp_tile = sp_data[59:57];
      if (record_order) sp_order.push_back(sp_data[59:57]);
      sp_wait_cycles = cycle - sp_valid_first;
    end
    sp_held = sp_valid && !sp_ready && core_rst_n;
    sp_held_data = sp_data;
    sp_held_previous = sp_valid && !sp_ready;

    // port rules
    if (!core_rst_n && cycle - core_reset_fall >= 3 && (dt_ready !== 0 || rpc_ready !== 0 || sp_valid !== 0))
      sb.fail($sformatf("ready or valid outputs high in core reset at cycle %0d", cycle));
    if (core_rst_n && !(&dt_ready) && not_ready_since < 0) begin
      not_ready_since = cycle;
      ready_rise = -1;
    end
    if (core_rst_n && (&dt_ready) && (&rpc_ready) && not_ready_since >= 0 && ready_rise < 0) begin
      ready_rise = cycle;
      not_ready_since = -1;
      if (ready_earliest >= 0 && (cycle < ready_earliest || cycle > ready_latest))
        sb.fail($sformatf("feeders ready at cycle %0d, expected between %0d and %0d", cycle,
                          ready_earliest, ready_latest));
      ready_earliest = -1;
      flush_cycle = -1;
    end
    if (core_rst_n && flush_cycle >= 0 && cycle > flush_cycle + 4 && cycle < ready_earliest &&
        ((|dt_ready) || (|rpc_ready)))
      sb.fail($sformatf("feeders ready at cycle %0d during the wait after realignment", cycle));

    // the next cycle
    cycle++;
    if (!core_rst_n) release_edge = -1;
    else if (release_edge < 0) release_edge = cycle;
    next_cycle = xing_cycle + 1;
    next_num = xing_num;
    next_seq = xing_seq;
    if (next_cycle == CYCLES_PER_CROSSING) begin
      next_cycle = 0;
      next_num = (xing_num + 1) % CROSSINGS_PER_ORBIT;
      next_seq = xing_seq + 1;
    end
    if (cycle == bc0_cycle) begin
      expected = aligned && next_cycle == 0 && next_num == sb.active.bc0_crossing;
      if (!expected) begin
        if (aligned) begin
          sb.bc0_errors++;
          if (cycle - last_hit_cycle < 10) sb.fail("test schedule: hits in flight at a realignment");
          sb.flush(xing_seq);
          flush_until = cycle + 16;
          flush_cycle = cycle;
          ready_earliest = cycle + 8 * CYCLES_PER_CROSSING;
          ready_latest = cycle + 20 * CYCLES_PER_CROSSING;
        end else begin
          ready_earliest = (core_release_cycle + 8 * CYCLES_PER_CROSSING > cycle) ?
                           core_release_cycle + 8 * CYCLES_PER_CROSSING : cycle;
          ready_latest = cycle + 12 * CYCLES_PER_CROSSING;
        end
        next_cycle = 0;
        next_num = sb.active.bc0_crossing;
        next_seq = xing_seq + 1;
        aligned = 1;
        align_cycle = cycle;
        align_seq = next_seq;
        readers_running = 1;
      end
    end
    xing_cycle = next_cycle;
    xing_num = next_num;
    xing_seq = next_seq;
    st.cycle = cycle;
    st.xing_cycle = xing_cycle;
    st.xing_num = xing_num;
    st.xing_seq = xing_seq;
    st.align_cycle = align_cycle;
    st.align_seq = align_seq;
    if (aligned && xing_cycle == 0 && core_rst_n && readers_running && cycle >= flush_until)
      sb.reader_step(xing_seq, xing_num);
    bc0 <= (cycle == bc0_cycle);

    // stream sources hold a word until it is taken
    for (int k = 0; k < TILES; k++) begin
      if (dt_valid[k] && dt_ready[k]) dt_valid[k] <= 0;
      if (!(dt_valid[k] && !dt_ready[k]) && st.dt_queue[k].size() > 0 && st.dt_queue[k][0].cycle <= cycle) begin
        dt_word[k] = st.dt_queue[k][0].word;
        void'(st.dt_queue[k].pop_front());
        dt_valid[k] <= 1;
        dt_data[32*k +: 32] <= dt_word[k];
      end
    end
    for (int j = 0; j < RPC_STREAMS; j++) begin
      if (rpc_valid[j] && rpc_ready[j]) rpc_valid[j] <= 0;
      if (!(rpc_valid[j] && !rpc_ready[j]) && st.rpc_queue[j].size() > 0 && st.rpc_queue[j][0].cycle <= cycle) begin
        rpc_word[j] = st.rpc_queue[j][0].word;
        void'(st.rpc_queue[j].pop_front());
        rpc_valid[j] <= 1;
        rpc_data[32*j +: 32] <= rpc_word[j];
      end
    end
    case (sp_ready_mode)
      0: sp_ready <= 0;
      1: sp_ready <= 1;
      default: sp_ready <= ($urandom_range(0, 99) < sp_ready_percent);
    endcase
  end

  // axi-side port rules
  int axi_reset_cycles;
  realtime axi_edge_time;
  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
    if (!axi_rst_n) axi_reset_cycles++;
    else axi_reset_cycles = 0;
    if (axi_reset_cycles > 5 && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready ||
                                 s_axi_rvalid) !== 1'b0)
      sb.fail($sformatf("AXI ready or valid output high in the %0dth cycle of AXI reset (%b%b%b%b%b)",
                        axi_reset_cycles, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                        s_axi_rvalid));
  end

  // watchdog

  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    #(limit * 1.0);
    $display("BENCH FAIL watchdog after %0d ns in test %s", limit, test_name);
    $finish;
  end

  // waiting

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_crossings(int n);
    repeat (n * CYCLES_PER_CROSSING) @(posedge core_clk);
  endtask

  // returns in the cycle that has the given position in its crossing
  task automatic wait_phase(int position);
    do @(posedge core_clk); while (xing_cycle != position);
  endtask

  task automatic wait_seq(longint seq, int position);
    while (xing_seq < seq || (xing_seq == seq && xing_cycle < position)) @(posedge core_clk);
  endtask

  // AXI master

  task automatic axi_write_now(input int address, input int unsigned data, input int strobes, output int resp);
    int guard;
    bit address_done;
    bit data_done;
    if (axi_edge_time != $realtime) @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobes;
    s_axi_wvalid <= 1;
    address_done = 0;
    data_done = 0;
    resp = -1;
    guard = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        resp = -2;
        return;
      end
      if (s_axi_awvalid && s_axi_awready && !address_done) begin
        address_done = 1;
        axi_aw_position = xing_cycle;
        axi_aw_edge = edge_now();
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready && !data_done) begin
        data_done = 1;
        s_axi_wvalid <= 0;
      end
      if (address_done != data_done) sb.fail($sformatf("write address and data of 0x%03h taken apart", address));
      if (++guard > 100) begin
        sb.fail($sformatf("write to 0x%03h not accepted", address));
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        return;
      end
    end
    guard = 0;
    do begin
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        resp = -2;
        return;
      end
      if (++guard > 100) begin
        sb.fail($sformatf("write to 0x%03h has no response", address));
        return;
      end
    end while (1);
    if (s_axi_bvalid && s_axi_bready) resp = s_axi_bresp;
  endtask

  task automatic axi_read_now(input int address, output int unsigned data, output int resp);
    int guard;
    if (axi_edge_time != $realtime) @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    resp = -1;
    data = 0;
    guard = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid <= 0;
        resp = -2;
        return;
      end
      if (++guard > 100) begin
        sb.fail($sformatf("read of 0x%03h not accepted", address));
        s_axi_arvalid <= 0;
        return;
      end
    end while (!(s_axi_arvalid && s_axi_arready));
    axi_ar_cycle = cycle;
    s_axi_arvalid <= 0;
    guard = 0;
    while (!(s_axi_rvalid && s_axi_rready)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        resp = -2;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) break;
      if (++guard > 100) begin
        sb.fail($sformatf("read of 0x%03h has no data", address));
        return;
      end
    end
    axi_r_cycle = cycle;
    data = s_axi_rdata;
    resp = s_axi_rresp;
  endtask

  task automatic write_register_now(int address, int unsigned data, int strobes);
    int resp;
    int expected;
    region_t region;
    region = region_of(address);
    axi_write_now(address, data, strobes, resp);
    expected = (region == REGION_UNMAPPED) ? RESP_DECERR :
               (region == REGION_COUNTER && core_state() == 0) ? RESP_SLVERR : RESP_OKAY;
    if (region == REGION_COUNTER && core_state() == 2 && resp == RESP_SLVERR) expected = RESP_SLVERR;
    if (resp != expected)
      sb.fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, resp, expected));
    if (region == REGION_CONFIG) sb.shadow = config_write(sb.shadow, address, data, strobes);
    if (region == REGION_CONTROL && (data & strobes[0])) commit_done();
  endtask


  // one process runs every AXI access, so that each call site stays small
  int bus_kind;
  int bus_address;
  int unsigned bus_data;
  int bus_strobes;
  int bus_resp;
  int unsigned bus_result;
  string bus_label;
  bit bus_request;

  initial begin
    bus_request = 0;
    forever begin
      wait (bus_request);
      case (bus_kind)
        0: axi_read_now(bus_address, bus_result, bus_resp);
        1: axi_write_now(bus_address, bus_data, bus_strobes, bus_resp);
        2: check_register_now(bus_address, bus_label);
        default: write_register_now(bus_address, bus_data, bus_strobes);
      endcase
      bus_request = 0;
    end
  end

  task automatic bus_call(int kind, int address, int unsigned data, int strobes, string label);
    bus_kind = kind;
    bus_address = address;
    bus_data = data;
    bus_strobes = strobes;
    bus_label = label;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic axi_read(input int address, output int unsigned data, output int resp);
    bus_call(0, address, 0, 0, "");
    data = bus_result;
    resp = bus_resp;
  endtask

  task automatic axi_write(input int address, input int unsigned data, input int strobes, output int resp);
    bus_call(1, address, data, strobes, "");
    resp = bus_resp;
  endtask

  task automatic check_register(int address, string label);
    bus_call(2, address, 0, 0, label);
  endtask

  task automatic write_register(int address, int unsigned data, int strobes = 4'hF);
    bus_call(3, address, data, strobes, "");
  endtask

  // 1: the core is surely out of reset, 0: surely in it, 2: either
  function automatic int core_state();
    if (!core_rst_n) return (cycle - core_reset_fall >= 6) ? 0 : 2;
    return (cycle - core_release_cycle > 12) ? 1 : 2;
  endfunction

  task automatic commit();
    write_register(ADDR_CONTROL, 1);
  endtask

  // the commit counts from the crossing of its write handshake
  function automatic void commit_done();
    sb.commit(align_seq + (axi_aw_edge - 1 - align_cycle) / CYCLES_PER_CROSSING);
  endfunction

  task automatic read_register(int address, output int unsigned data, output int resp);
    axi_read(address, data, resp);
  endtask

  // reads a register and compares it with the model where the model knows its value
  task automatic check_register_now(int address, string label);
    int unsigned data;
    int resp;
    region_t region;
    region = region_of(address);
    axi_read_now(address, data, resp);
    case (region)
      REGION_CONFIG:
        if (resp != RESP_OKAY || data != config_read(sb.shadow, address))
          sb.fail($sformatf("%s: register 0x%03h reads %0h (%0d), expected %0h", label, address, data,
                            resp, config_read(sb.shadow, address)));
      REGION_UNMAPPED:
        if (resp != RESP_DECERR)
          sb.fail($sformatf("%s: unmapped 0x%03h answered %0d", label, address, resp));
      REGION_CONTROL:
        if (resp != RESP_OKAY || data != 0)
          sb.fail($sformatf("%s: CONTROL reads %0h (%0d)", label, data, resp));
      REGION_COUNTER: begin
        if (core_state() == 0) begin
          if (resp != RESP_SLVERR || data != 0)
            sb.fail($sformatf("%s: counter 0x%03h in core reset answered %0d with %0h", label, address,
                              resp, data));
        end else if (core_state() == 2) begin
          if (!(resp == RESP_SLVERR && data == 0) && resp != RESP_OKAY)
            sb.fail($sformatf("%s: counter 0x%03h near core reset answered %0d with %0h", label, address,
                              resp, data));
        end else if (resp != RESP_OKAY)
          sb.fail($sformatf("%s: counter 0x%03h answered %0d", label, address, resp));
        else if (address == ADDR_CROSSING) check_crossing(data, label);
        else if (address != ADDR_LATENCY) sb.compare_counter(label, address, data);
      end
      default:
        if (address == ADDR_ID && (resp != RESP_OKAY || data != ID_VALUE))
          sb.fail($sformatf("%s: ID reads %0h (%0d)", label, data, resp));
    endcase
  endtask

  // CROSSING is sampled between the address and the data cycles
  function automatic void check_crossing(int unsigned data, string label);
    longint seen;
    longint now;
    longint span;
    longint orbit;
    orbit = longint'(CROSSINGS_PER_ORBIT) * CYCLES_PER_CROSSING;
    seen = longint'(data & 12'hFFF) * CYCLES_PER_CROSSING + ((data >> 12) & 31);
    now = longint'(xing_num) * CYCLES_PER_CROSSING + xing_cycle;
    span = cycle - axi_ar_cycle + 6;
    if (((data >> 12) & 31) > 24 || (data & 12'hFFF) >= CROSSINGS_PER_ORBIT ||
        modulo(now - seen, orbit) > span || (data >> 17) != 0)
      sb.fail($sformatf("%s: CROSSING reads crossing %0d cycle %0d, bench is at %0d cycle %0d", label,
                        data & 12'hFFF, (data >> 12) & 31, xing_num, xing_cycle));
  endfunction

  int unsigned counter_value[int];
  int unsigned burst_before[int];

  function automatic bit is_counter(int address);
    return region_of(address) == REGION_COUNTER && address != ADDR_LATENCY && address != ADDR_CROSSING;
  endfunction

  task automatic read_all_counters(string label);
    int unsigned data;
    int resp;
    for (int address = ADDR_DT_COUNTERS; address <= ADDR_CLUSTER_OVERFLOW; address += 4) begin
      if (!is_counter(address)) continue;
      axi_read(address, data, resp);
      if (resp != RESP_OKAY) sb.fail($sformatf("%s: counter 0x%03h answered %0d", label, address, resp));
      counter_value[address] = data;
    end
  endtask

  task automatic compare_all_counters(string label);
    foreach (counter_value[address]) sb.compare_counter(label, address, counter_value[address]);
  endtask

  // stimulus









  task automatic wait_streams_empty();
    int guard;
    guard = 0;
    while (1) begin
      bit empty;
      empty = 1;
      for (int k = 0; k < TILES; k++) if (st.dt_queue[k].size() > 0 || dt_valid[k]) empty = 0;
      for (int j = 0; j < RPC_STREAMS; j++) if (st.rpc_queue[j].size() > 0 || rpc_valid[j]) empty = 0;
      if (empty) break;
      @(posedge core_clk);
      if (++guard > 200000) begin
        sb.fail("streams never drained");
        break;
      end
    end
  endtask

  // the crossing after which the model's newest fitted crossing has surely left; without a prediction,
  // that of the newest word sent
  function automatic longint last_release_seq();
    longint newest;
    newest = -1;
    for (int k = 0; k < TILES; k++) begin
      // before calibration the model has no budget and must not fit the batches yet
      if (sb.external[k] || sb.tables[k].used() > 0 || sb.budget == 0)
        return st.seq_of(st.last_at) + WINDOW_CROSSINGS + sb.lag + 3;
      sb.process_batches(k);
      foreach (sb.pending[k][i])
        for (int o = 0; o < sb.pending[k][i].options; o++)
          foreach (sb.pending[k][i].candidates[o][j]) begin
            longint fitted;
            fitted = sb.pending[k][i].seq - crossing_difference(sb.pending[k][i].crossing,
                                                                sb.pending[k][i].candidates[o][j].fitted);
            if (fitted > newest) newest = fitted;
          end
    end
    return (newest < 0) ? 0 : newest + WINDOW_CROSSINGS + sb.lag + 3;
  endfunction

  // waits until the last hits have been read, fitted and sent
  task automatic drain_now();
    longint quiet;
    wait_streams_empty();
    wait_crossings(sb.lag + 3);

    // every fitted crossing leaves after the batch 16 crossings later
    wait_seq(last_release_seq(), 0);
    quiet = 0;
    while (quiet < 30) begin
      @(posedge core_clk);
      if (sp_valid) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic checkpoint_now(string label, bit full);
    int drops[TILES];
    drain_now();
    counter_value.delete();
    if (full) read_all_counters(label);
    else
      for (int k = 0; k < TILES; k++) begin
        int unsigned data;
        int resp;
        axi_read(ADDR_TILE_COUNTERS + 32 * k + 16, data, resp);
        counter_value[ADDR_TILE_COUNTERS + 32 * k + 16] = data;
      end
    for (int k = 0; k < TILES; k++) begin
      int address;
      address = ADDR_TILE_COUNTERS + 32 * k + 16;
      drops[k] = modulo(longint'(counter_value[address]) - sb.tile_count[k][TILE_QUEUE_DROP], 65536);
    end
    sb.check(label, 0, drops);
    compare_all_counters(label);
    check_register(ADDR_CROSSING, label);
    if (sb.uncertain != 0) sb.fail($sformatf("%s: %0d hits arrived at an uncertain age", label, sb.uncertain));
    sb.uncertain = 0;
    checkpoints++;
  endtask


  // the same for the long waits and comparisons
  int service_kind;
  string service_label;
  bit service_full;
  bit service_request;

  initial begin
    service_request = 0;
    forever begin
      wait (service_request);
      if (service_kind == 0) drain_now();
      else checkpoint_now(service_label, service_full);
      service_request = 0;
    end
  end

  task automatic drain();
    service_kind = 0;
    service_request = 1;
    wait (!service_request);
  endtask

  task automatic checkpoint(string label, bit full = 1);
    service_kind = 1;
    service_label = label;
    service_full = full;
    service_request = 1;
    wait (!service_request);
  endtask

  // resets

  task automatic core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 0;
    core_reset_fall = cycle + 1;
    aligned = 0;
    readers_running = 0;
    repeat (length) @(posedge core_clk);
    core_release();
  endtask

  task automatic core_release();
    int none[TILES];
    for (int k = 0; k < TILES; k++) none[k] = -1;
    sb.check("before core reset", 1, none);
    sb.core_reset();
    sb.core_release();
    core_rst_n <= 1;
    core_release_cycle = cycle + 1;
    flush_until = cycle;
    not_ready_since = cycle;
    ready_rise = -1;
    ready_earliest = NEVER;
    ready_latest = NEVER;
    for (int k = 0; k < TILES; k++) st.dt_queue[k].delete();
    for (int j = 0; j < RPC_STREAMS; j++) st.rpc_queue[j].delete();
  endtask

  task automatic axi_reset(int length);
    longint first;
    @(posedge axi_clk);
    axi_rst_n <= 0;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_arvalid <= 0;
    first = xing_seq;
    repeat (length) @(posedge axi_clk);
    axi_rst_n <= 1;
    sb.shadow = default_config();
    sb.active = default_config();
    sb.tile_pass(first, xing_seq);
  endtask

  // bc0 in the cycle at the given position of the crossing that is `ahead` crossings away
  task automatic send_bc0(int ahead = 2, int position = 0);
    longint target;
    target = cycle + 4;
    if (aligned)
      target = cycle + (CYCLES_PER_CROSSING - xing_cycle) + longint'(ahead - 1) * CYCLES_PER_CROSSING +
               position;
    bc0_cycle = target;
    wait_cycles(target - cycle + 1);
  endtask

  task automatic wait_ready();
    int guard;
    wait_cycles(4);
    guard = 0;
    while (!((&dt_ready) && (&rpc_ready))) begin
      @(posedge core_clk);
      if (++guard > 20 * CYCLES_PER_CROSSING) begin
        sb.fail("feeders did not become ready");
        break;
      end
    end
    wait_cycles(2);
  endtask

  task automatic configure(config_t c);
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
      if (region_of(address) == REGION_CONFIG && config_read(c, address) != config_read(sb.shadow, address))
        write_register(address, config_read(c, address));
    commit();
  endtask

  // every tile gets a crossing with more hypotheses than any lane count can evaluate
  task automatic calibrate(int settle = 0);
    int unsigned start_values[TILES];
    int unsigned value[TILES];
    int resp;
    longint seq;
    wait_crossings(settle);
    for (int k = 0; k < TILES; k++) axi_read(ADDR_TILE_COUNTERS + 32 * k, start_values[k], resp);
    seq = xing_seq + 2;
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LAYERS; i++)
        for (int h = 0; h < 2; h++)
          st.send_hit(k, make_hit(st.crossing_ahead(seq) * 32 + 4 + 8 * h + i, i, 60 + h, 0),
                      st.cycle_of(seq) + 4 + 2 * h + i);
    wait_seq(seq + sb.lag + 3, 0);
    for (int k = 0; k < TILES; k++) begin
      axi_read(ADDR_TILE_COUNTERS + 32 * k, value[k], resp);
      if (resp != RESP_OKAY) sb.fail("calibration read failed");
      value[k] -= start_values[k];
    end
    if (value[0] != 75 && value[0] != 100)
      sb.fail($sformatf("tile 0 evaluated %0d hypotheses of an overloaded crossing", value[0]));
    for (int k = 1; k < TILES; k++)
      if (value[k] != value[0])
        sb.fail($sformatf("tile %0d evaluated %0d hypotheses, tile 0 %0d", k, value[k], value[0]));
    sb.set_budget((value[0] == 100) ? 100 : 75);
    $display("hypothesis budget %0d a crossing", sb.budget);
  endtask

  // power-up with both resets at their minimum length; the configuration is written in core reset
  task automatic bring_up(config_t c, bit with_calibration = 1);
    core_rst_n <= 0;
    axi_rst_n <= 0;
    core_reset_fall = 0;
    wait_cycles(16);
    axi_rst_n <= 1;
    wait_cycles(2);
    configure(c);
    check_status("in core reset", 4'b0001);
    core_release();
    wait_cycles(12);
    check_status("before alignment", 4'b0000);
    send_bc0(1, 0);
    wait_ready();
    check_status("after bring-up", 4'b0110);
    if (with_calibration) calibrate();
  endtask

  task automatic check_status(string label, int expected);
    int unsigned data;
    int resp;
    axi_read(ADDR_STATUS, data, resp);
    if (resp != RESP_OKAY || data != expected)
      sb.fail($sformatf("%s: STATUS reads %b (%0d), expected %b", label, data, resp, expected));
  endtask

  function automatic config_t standard_config();
    config_t c;
    c = default_config();
    for (int k = 0; k < TILES; k++) c.wire_offset[k] = -20000 + 1500 * k;
    return c;
  endfunction

  // background traffic: one muon a crossing in each tile, windows kept below overflow



  // stream of muons for `count` crossings starting at seq
  task automatic run_traffic(longint first, int count, int latency, int spread = 60, int tiles = 8'hFF,
                             int center_cell = 40);
    for (longint s = first; s < first + count; s++) begin
      wait_seq(s - 2, 0);
      for (int k = 0; k < TILES; k++)
        if (tiles[k]) st.traffic_muon(k, s, spread, latency, center_cell + 2 * k, 0, 4'hF);
    end
  endtask

  // tests

  // common pieces of the tests

  task automatic realign();
    wait_cycles(CYCLES_PER_CROSSING);
    send_bc0(1, 0);
    wait_ready();
  endtask

  task automatic wait_sp(int tile, int count, string label);
    int guard;
    guard = 0;
    while (tile_sp_count[tile] < count) begin
      @(posedge core_clk);
      if (++guard > 40 * CYCLES_PER_CROSSING) begin
        sb.fail($sformatf("%s: no superprimitive from tile %0d", label, tile));
        break;
      end
    end
  endtask

  task automatic check_configuration(string label);
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
      if (region_of(address) == REGION_CONFIG) check_register(address, label);
  endtask



  function automatic real ns_now();
    return $realtime;
  endfunction

  // full load on every tile, then more than 2,000 cycles without hits

  task automatic workload_muon(int tile, longint seq);
    int missing;
    missing = $urandom_range(0, 3);
    st.traffic_muon(tile, seq, 40, 30, 40 + 2 * tile, 1, 4'hF & ~(1 << missing));
  endtask

  task automatic test_workload();
    config_t c;
    longint first;
    longint read_first;
    longint read_last;
    int unsigned start_values[TILES];
    int unsigned end_values[TILES];
    int unsigned value;
    int resp;
    real least;
    real figure;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    int span;
    c = standard_config();
    bring_up(c);
    span = 30;
    first = xing_seq + 6;
    read_first = first + 24;
    read_last = read_first + span;
    sb.watch_lo = read_first - 1;
    sb.watch_hi = read_last + 1;
    for (longint s = first; s < first + 62; s++) begin
      wait_seq(s - 6, 0);
      if (s - 6 == read_first || s - 6 == read_last) begin
        wait_seq(s - 6, 3);
        if (s - 6 == read_first) full_start = ns_now();
        else full_end = ns_now();
        for (int k = 0; k < TILES; k++) begin
          axi_read(ADDR_TILE_COUNTERS + 32 * k, value, resp);
          if (s - 6 == read_first) start_values[k] = value;
          else end_values[k] = value;
        end
      end
      for (int k = 0; k < TILES; k++) workload_muon(k, s);
    end
    checkpoint("full load", 0);
    foreach (sb.short_batches[i]) $display("under full load, %s", sb.short_batches[i]);
    least = -1;
    for (int k = 0; k < TILES; k++) begin
      figure = real'(end_values[k] - start_values[k]) / span;
      $display("tile %0d evaluated %0.2f hypotheses a crossing under full load", k, figure);
      if (least < 0 || figure < least) least = figure;
    end
    if (least < sb.budget)
      sb.fail($sformatf("a tile evaluated %0.2f hypotheses a crossing under full load", least));
    if (last_hit_cycle + 2000 > cycle) wait_cycles(last_hit_cycle + 2000 - cycle);
    idle_start = ns_now();
    wait_cycles(2500);
    idle_end = ns_now();
    checkpoint("idle");
    for (int k = 0; k < TILES; k++)
      $display("tile %0d: %0d segments, %0d candidates turned away by a full table", k,
               sb.tile_count[k][TILE_SEGMENTS], sb.tile_count[k][TILE_SLOT_FULL]);
    if (least == real'(int'(least))) $display("FIGURE hypotheses_per_crossing %0d", int'(least));
    else $display("FIGURE hypotheses_per_crossing %0.2f", least);
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // uncontended single segments, stalls of known length and the arbiter's order

  task automatic clean_track(int tile, longint seq, int cell_number = 50);
    muon_t m;
    m = st.make_muon(tile, seq, 6, st.cell_x(cell_number, 250), 20, 4'hF);
    void'(st.send_muon(m, 30));
  endtask

  task automatic check_rotation(int first, string label);
    if (sp_order.size() != TILES) sb.fail($sformatf("%s: %0d superprimitives seen", label, sp_order.size()));
    foreach (sp_order[i])
      if (sp_order[i] != (first + i) % TILES) begin
        sb.fail($sformatf("%s: grant %0d went to tile %0d, expected %0d (order %p)", label, i, sp_order[i],
                          (first + i) % TILES, sp_order));
        break;
      end
  endtask

  task automatic test_latency();
    config_t c;
    int latency[TILES];
    int unsigned value;
    int resp;
    int largest;
    int blockers[2] = '{3, 6};
    c = standard_config();
    bring_up(c, 0);
    largest = 0;

    // one track a tile, three crossings apart, so that each segment leaves alone
    begin
      int count[TILES];
      longint s;
      s = xing_seq + 2;
      for (int k = 0; k < TILES; k++) begin
        count[k] = tile_sp_count[k];
        clean_track(k, s + 3 * k);
      end
      for (int k = 0; k < TILES; k++) begin
        wait_sp(k, count[k] + 1, "single segment");
        wait_cycles(20);
        axi_read(ADDR_LATENCY, value, resp);
        latency[k] = (value >> 4) & 15;
        if (latency[k] > largest) largest = latency[k];
        $display("tile %0d: latency %0d cycles", k, latency[k]);
        if (resp != RESP_OKAY || (value & 15) != largest || (value >> 8) != 0)
          sb.fail($sformatf("LATENCY reads %0h after tile %0d, largest so far %0d", value, k, largest));
      end
      drain();
    end
    $display("FIGURE segment_latency_cycles %0d", largest);
    if (largest > 9 || largest < 2) sb.fail($sformatf("uncontended latency %0d cycles", largest));

    // each cycle that the link holds sp_ready low adds one cycle
    for (int d = 1; d <= 5; d += 2) begin
      int count;
      count = tile_sp_count[0];
      sp_ready_mode = 0;
      clean_track(0, xing_seq + 2);
      while (!sp_valid) @(posedge core_clk);
      wait_cycles(d);
      sp_ready_mode = 1;
      wait_sp(0, count + 1, "stalled segment");
      drain();
      axi_read(ADDR_LATENCY, value, resp);
      if (((value >> 4) & 15) != latency[0] + sp_wait_cycles)
        sb.fail($sformatf("LATENCY last %0d after a stall of %0d cycles at the port, expected %0d",
                          (value >> 4) & 15, sp_wait_cycles, latency[0] + sp_wait_cycles));
      if (latency[0] + sp_wait_cycles > largest) largest = latency[0] + sp_wait_cycles;
      if ((value & 15) != largest)
        sb.fail($sformatf("LATENCY largest %0d, expected %0d", value & 15, largest));
    end

    // Equal segments of all tiles reach the output stage over a few cycles, since the shared match
    // pipeline passes one a cycle. Two segments of one tile, a crossing apart, hold the output and
    // the arbitration register while the link is stalled, so that all eight wait there together;
    // they then leave round robin after that tile's lane.
    foreach (blockers[round]) begin
      longint seq;
      sp_order.delete();
      record_order = 1;
      sp_ready_mode = 0;
      seq = xing_seq + 2;
      // cells 50, 42 and 30 lie in three cell classes, so no batch merges two of the tracks
      clean_track(blockers[round], seq);
      clean_track(blockers[round], seq + 1, 42);
      for (int k = 0; k < TILES; k++) clean_track(k, seq + 2, 30);
      while (!sp_valid) @(posedge core_clk);
      // the eight leave their tiles two crossings after the first: four crossings cover it
      wait_cycles(4 * CYCLES_PER_CROSSING);
      sp_ready_mode = 1;
      drain();
      record_order = 0;
      if (sp_order.size() == TILES + 2 && sp_order[0] == blockers[round] && sp_order[1] == blockers[round]) begin
        sp_order.delete(0);
        sp_order.delete(0);
        check_rotation((blockers[round] + 1) % TILES, "round robin");
      end else
        sb.fail($sformatf("round robin: %0d superprimitives, the first two expected from tile %0d, order %p",
                          sp_order.size(), blockers[round], sp_order));
    end
    calibrate(WINDOW_CROSSINGS + 1);
    checkpoint("latency");
  endtask

  // resets in traffic, at their minimum length and across transfers between clocks

  task automatic core_reset_start();
    @(posedge core_clk);
    core_rst_n <= 0;
    core_reset_fall = cycle + 1;
    aligned = 0;
    readers_running = 0;
  endtask

  task automatic both_resets();
    @(posedge core_clk);
    core_rst_n <= 0;
    core_reset_fall = cycle + 1;
    aligned = 0;
    readers_running = 0;
    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1;
    sb.shadow = default_config();
    sb.active = default_config();
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
  endtask

  task automatic one_muon_each(int latency = 30);
    longint seq;
    seq = xing_seq + 2;
    for (int k = 0; k < TILES; k++)
      void'(st.send_muon(st.make_muon(k, seq, $urandom_range(0, 31), st.cell_x(20 + 10 * k, $urandom_range(0, 900)),
                                $urandom_range(0, 200) - 100, 4'hF), latency));
    drain();
  endtask

  task automatic test_resets();
    config_t c;
    int unsigned data;
    int resp;
    longint seq;
    int seen;
    c = standard_config();
    bring_up(c);

    // core reset alone in traffic, with a configuration write during it
    run_traffic(xing_seq + 3, 14, 30);
    wait_crossings(2);
    core_reset_start();
    wait_cycles(6);
    write_register(ADDR_TMAX, 486);
    write_register(ADDR_WIRE_OFFSET + 8, 1234);
    write_register(ADDR_DT_COUNTERS, 77);
    commit();
    check_register(ADDR_DT_COUNTERS, "in core reset");
    check_register(ADDR_TILE_COUNTERS + 32 * 5, "in core reset");
    check_register(ADDR_SP_SENT, "in core reset");
    check_register(ADDR_TMAX, "in core reset");
    check_status("in core reset", 4'b0001);
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
    check_register(ADDR_DT_COUNTERS + 4, "first access after core reset");

    // bc0 a crossing later; hits offered in the first crossing after alignment are held
    wait_cycles(30);
    send_bc0(1, 0);
    seq = xing_seq;
    for (int k = 0; k < TILES; k++)
      void'(st.send_muon(st.make_muon(k, seq, 2, st.cell_x(30, 300), 10, 4'hF), 2));
    wait_ready();
    run_traffic(xing_seq + 1, 14, 30);
    checkpoint("core reset in traffic");
    check_configuration("after core reset");

    // AXI reset alone in traffic, a read in progress
    run_traffic(xing_seq + 3, 10, 30);
    fork
      begin
        axi_read(ADDR_TMAX, data, resp);
        if (resp != -2 && !(resp == RESP_OKAY && data == 486))
          sb.fail($sformatf("read across an AXI reset answered %0d with %0d", resp, data));
      end
      begin
        wait_cycles(1);
        axi_reset(8);
      end
    join
    check_register(ADDR_TMAX, "first access after AXI reset");
    check_configuration("after AXI reset");
    check_status("after AXI reset", 4'b0110);
    run_traffic(xing_seq + 1, 20, 30);
    checkpoint("AXI reset in traffic");

    // a read of a core counter with a core reset of minimum length at each offset
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          axi_read(ADDR_SP_SENT, data, resp);
          if (!(resp == RESP_OKAY || (resp == RESP_SLVERR && data == 0)))
            sb.fail($sformatf("counter read with a core reset after %0d cycles answered %0d with %0d", d,
                              resp, data));
        end
        begin
          wait_cycles(d);
          core_reset_start();
          wait_cycles(15);
          core_release();
        end
      join
      wait_cycles(12);
    end

    // core resets of minimum length at each cycle of a config bus word transfer
    for (int d = 0; d < 8; d++) begin
      send_bc0(1, 0);
      wait_phase((CYCLES_PER_CROSSING - 2 + d) % CYCLES_PER_CROSSING);
      core_reset_start();
      wait_cycles(15);
      core_release();
    end

    // the same after a commit, at each cycle after its write
    for (int d = 0; d < 8; d++) begin
      longint previous_edge;
      write_register(ADDR_TMAX, 480 + 2 * d);
      previous_edge = axi_aw_edge;
      fork
        commit();
        begin
          while (axi_aw_edge == previous_edge) @(posedge core_clk);
          wait_cycles(d);
          core_reset_start();
          wait_cycles(15);
        end
      join
      core_release();
    end
    realign();
    one_muon_each();

    // the AXI read with an AXI reset of minimum length at each offset
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          axi_read(ADDR_SP_SENT, data, resp);
          if (resp != -2 && resp != RESP_OKAY)
            sb.fail($sformatf("counter read with an AXI reset after %0d cycles answered %0d", d, resp));
        end
        begin
          wait_cycles(d);
          axi_reset(8);
        end
      join
      check_register(ADDR_ID, "after AXI reset");
    end
    check_configuration("after AXI resets");

    // both resets together at minimum length after a commit
    for (int d = 0; d < 4; d++) begin
      write_register(ADDR_TMAX, 470 + 3 * d);
      write_register(ADDR_WIRE_OFFSET + 12, -3000);
      commit();
      wait_cycles(2 * d);
      both_resets();
      wait_cycles(10);
    end
    realign();
    one_muon_each();
    check_configuration("after both resets");

    // a core reset among a tile's window drops; the tile reports none of them afterwards
    seq = xing_seq + 2;
    for (int x = 0; x < 3; x++)
      for (int h = 0; h < 16; h++)
        st.send_hit(3, make_hit(st.crossing_ahead(seq + x) * 32 + h, 0, 40 + h, h), st.cycle_of(seq + x) + 1 + h);
    wait_seq(seq + 2 + sb.lag, 10);
    core_reset_start();
    wait_cycles(15);
    core_release();
    realign();
    one_muon_each();
    checkpoint("core reset among window drops");

    // a tile idle through a core reset sends nothing
    wait_crossings(WINDOW_CROSSINGS + 1);
    seen = tile_sp_count.sum();
    core_reset_start();
    wait_cycles(15);
    core_release();
    realign();
    wait_crossings(6);
    if (tile_sp_count.sum() != seen) sb.fail("superprimitives after a reset of idle tiles");

    // a track over 17 crossings whose layer 3 hit sits in entry 1 of a wrapped layer, needed until
    // its crossing leaves the former; no 4-hit fit passes the cut, so its 3-hit fit wins
    write_register(ADDR_CHI2_CUT, 0);
    commit();
    wait_crossings(PASS_WORDS + 5);
    seq = xing_seq + 2;
    seen = tile_sp_count[5];
    st.send_hit(5, make_hit(st.crossing_ahead(seq) * 32 + 3, 3, 100, 0), st.cycle_of(seq) + 1);
    void'(st.send_muon(st.make_muon(5, seq + 1, 30, st.cell_x(40, 491), 0, 4'b1101), 2));
    for (int x = 2; x < 16; x++)
      st.send_hit(5, make_hit(st.crossing_ahead(seq + x) * 32 + 3, 3, 90 + x, 0), st.cycle_of(seq + x) + 1);
    st.send_hit(5, make_hit(st.crossing_ahead(seq + 17) * 32 + 1, 3, 100, 0), st.cycle_of(seq + 17) + 1);

    // four 4-hit combinations ahead of it keep the crossing in the former until the next batch arrives
    for (int l = 0; l < 3; l++)
      st.send_hit(5, make_hit(st.crossing_ahead(seq + 17) * 32 + 10 + l, l, 108, 0), st.cycle_of(seq + 17) + 12 + l);
    st.send_hit(5, make_hit(st.crossing_ahead(seq + 18) * 32, 3, 120, 0), st.cycle_of(seq + 18) + 1);
    drain();

    // a full budget is still being issued when the next batch's first hit arrives, so that hit finds
    // layer 3 full and is dropped; the model empties the window at the batch start and takes it
    sb.tile_count[5][TILE_WINDOW_OVERFLOW] += 1;
    if (tile_sp_count[5] != seen + 1) sb.fail("the track over 17 crossings gave no superprimitive");
    run_traffic(xing_seq + 2, 12, 30);
    checkpoint("resets");
  endtask


  // the link holds sp_ready low for more than nine crossings

  task automatic test_stall();
    config_t c;
    longint first;
    c = standard_config();
    bring_up(c);
    first = xing_seq + 3;
    for (longint s = first; s < first + 78; s++) begin
      wait_seq(s - 2, 0);
      if (s - 2 == first + 12) begin
        sp_ready_mode = 0;
        sb.stall_lo = xing_seq;
        sb.stall_lo_cycle = cycle;
      end
      // each tile sends a segment every other crossing once its table is full, so the stall is long
      if (s - 2 == first + 52) begin
        sp_ready_mode = 1;
        sb.stall_hi = xing_seq;
      end
      // muons of four cell classes in turn, so that the table keeps sending
      for (int k = 0; k < TILES; k++) st.traffic_muon(k, s, 60, 30, 40 + 2 * k + 8 * int'(s % 4), 0, 4'hF);
    end
    checkpoint("link stalled");
    for (int k = 0; k < TILES; k++) begin
      $display("tile %0d: %0d segments held before the first drop, %0d dropped", k, sb.held[k],
               sb.dropped_issue[k].size());
      if (sb.dropped_issue[k].size() == 0) sb.fail($sformatf("tile %0d dropped no segment in the stall", k));
      else if (sb.held[k] < QUEUE_DEPTH + 1 || sb.held[k] > QUEUE_DEPTH + 4)
        sb.fail($sformatf("tile %0d held %0d segments before its queue was full", k, sb.held[k]));
    end
    if (sb.history_miss == 0) sb.fail("no history miss after the stall");
    long_stall_case();
  endtask

  // tile 3's segments wait at the stalled link for more than 1,024 crossings, so that their
  // history age at the lane needs bit 10 of the crossing difference to read as a miss
  task automatic long_stall_case();
    longint first;
    first = xing_seq + 3;
    sp_ready_mode = 0;
    sb.stall_lo = xing_seq;
    sb.stall_lo_cycle = cycle;
    sb.stall_hi = -1;
    for (longint s = first; s < first + 12; s++) begin
      wait_seq(s - 2, 0);
      st.traffic_muon(3, s, 60, 30, 46 + 8 * int'(s % 4), 0, 4'hF);
    end
    wait_seq(first + 1045, 0);
    sp_ready_mode = 1;
    sb.stall_hi = xing_seq;
    checkpoint("link stalled for 1,045 crossings");
  endtask

  // feeders: full slots, window overflow, masks, late and invalid times

  task automatic feeder_cases();
    longint s;
    s = xing_seq + 2;
    full_slot(1, s);
    for (int x = 0; x < 2; x++) begin
      for (int h = 0; h < 10; h++)
        st.send_hit(3, make_hit(st.crossing_ahead(s + x) * 32 + 2 * h, 0, 60 + (h % 3), h), st.cycle_of(s + x) + 1 + h);
      st.send_hit(3, make_hit(st.crossing_ahead(s + x) * 32 + 25, 1, 61, 0), st.cycle_of(s + x) + 12);
    end
    st.send_hit(3, make_hit(st.crossing_ahead(s + 1) * 32 + 28, 2, 61, 0), st.cycle_of(s + 1) + 14);
    st.send_hit(5, make_hit(3600 * 32 + 3, 0, 20, 0), st.cycle_of(s) + 8);
    st.send_hit(5, make_hit(st.crossing_ahead(s) * 32 + 5, 1, 20, 0), st.cycle_of(s + sb.lag) + 10);
    st.send_hit(5, make_hit(st.crossing_ahead(s + 6) * 32 + 5, 2, 20, 0), st.cycle_of(s) + 12);
    st.send_hit(5, make_hit(TIMES_PER_ORBIT - 1, 3, 20, 0), st.cycle_of(s) + 14);
    for (int i = 0; i < 3; i++)
      st.send_cluster(0, make_cluster(st.crossing_ahead(s) * 32 + 4 + i, 1000 + 100 * i, 0), st.cycle_of(s) + 2 + i);
    st.send_cluster(1, make_cluster(st.crossing_ahead(s) * 32 + 9, 1200, 1), st.cycle_of(s + sb.lag - 1) + 8);
    st.send_cluster(1, make_cluster(3590 * 32, 1200, 1), st.cycle_of(s) + 8);
    drain();

    // the same channel masked on every stream
    for (int k = 0; k < TILES; k++) write_register(ADDR_DT_MASK + 4 * k, 32'h0008_0000);
    for (int j = 0; j < RPC_STREAMS; j++) write_register(ADDR_RPC_MASK + 4 * j, 32'h0010_0000);
    commit();
    wait_crossings(3);
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++) begin
      void'(st.send_muon(st.make_muon(k, s, 3, st.cell_x(52, 100, st.geometry_tmax), 0, 4'hF), 3, st.geometry_tmax));
      void'(st.send_muon(st.make_muon(k, s + 1, 3, st.cell_x(80, 100, st.geometry_tmax), 0, 4'hF), 3,
                         st.geometry_tmax));
    end
    for (int j = 0; j < RPC_STREAMS; j++) begin
      st.send_cluster(j, make_cluster(st.crossing_ahead(s) * 32 + 4, 20 * 512 + 100, 0), st.cycle_of(s) + 5);
      st.send_cluster(j, make_cluster(st.crossing_ahead(s) * 32 + 6, 9000, 0), st.cycle_of(s) + 7);
      st.send_cluster(j, make_cluster(st.crossing_ahead(s) * 32 + 8, -20 * 512, 0), st.cycle_of(s) + 9);
    end
    drain();
    for (int k = 0; k < TILES; k++) write_register(ADDR_DT_MASK + 4 * k, 0);
    for (int j = 0; j < RPC_STREAMS; j++) write_register(ADDR_RPC_MASK + 4 * j, 0);
    commit();
    wait_crossings(3);

    // a full slot on every other stream
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++) if (k != 1) full_slot(k, s);
    drain();
  endtask

  // eighteen hits of one crossing, the last two of which find the slot full
  task automatic full_slot(int stream, longint s);
    for (int h = 0; h < 18; h++)
      st.send_hit(stream, make_hit(st.crossing_ahead(s) * 32 + h, h % 4, 8 * (h / 4) + 2, h), st.cycle_of(s) + 1 + h);
  endtask

  // bursts above 12 hits a crossing on one stream

  function automatic longint delta(int address, int width);
    return modulo(longint'(counter_value[address]) - burst_before[address], longint'(1) << width);
  endfunction

  function automatic bit analyse_burst(int k, longint seq0, observed_t seen[$]);
    int unsigned words[4][$];
    int fixed_late;
    int total;
    segment_t found[4][SLOT_HITS + 1][$];
    batch_result results[4][SLOT_HITS + 1];
    int limit[4];
    int accepted;
    int late;
    longint hypotheses;
    longint drop4;
    longint drop3;
    int overflow;
    int segment_count;
    bit late_seen[4];
    match_t none;
    none.history_miss = 0;
    none.matched = 0;
    none.stream = 0;
    none.cluster_time = 0;
    none.slope = 0;
    none.overflow = 0;
    fixed_late = 0;
    total = 0;
    for (int c = 0; c < 4; c++) late_seen[c] = 0;
    for (int i = 0; i < sb.external_words[k].size(); i++) begin
      int unsigned w;
      int c;
      w = sb.external_words[k][i];
      c = crossing_difference(hit_time(w) >> 5, st.crossing_ahead(seq0));
      total++;
      if (c > 3) begin
        sb.fail($sformatf("burst tile %0d: a hit of crossing offset %0d", k, c));
        continue;
      end
      if (sb.external_kinds[k][i] == ARRIVAL_LATE) begin
        fixed_late++;
        late_seen[c] = 1;
      end else begin
        if (late_seen[c]) sb.fail("burst: a hit taken after a late hit of its crossing");
        words[c].push_back(w);
      end
    end
    accepted = delta(ADDR_DT_COUNTERS + 16 * k, 16);
    late = delta(ADDR_DT_COUNTERS + 16 * k + 12, 16);
    hypotheses = delta(ADDR_TILE_COUNTERS + 32 * k, 32);
    drop4 = delta(ADDR_TILE_COUNTERS + 32 * k + 4, 32);
    drop3 = delta(ADDR_TILE_COUNTERS + 32 * k + 8, 32);
    overflow = delta(ADDR_TILE_COUNTERS + 32 * k + 12, 16);
    segment_count = delta(ADDR_TILE_COUNTERS + 32 * k + 20, 16);
    for (int c = 0; c < 4; c++) begin
      limit[c] = words[c].size();
      for (int p = 0; p <= limit[c]; p++) begin
        tile_model t;
        int unsigned prefix[$];
        t = new(sb.budget);
        for (int i = 0; i < p; i++) prefix.push_back(words[c][i]);
        results[c][p] = t.take_batch(seq0 + c, st.crossing_ahead(seq0 + c), prefix);
        results[c][p].candidates(sb.in_force[k], found[c][p]);
      end
    end
    $display("burst tile %0d: %0d hits, %0d taken, %0d late, %0d superprimitives", k, total, accepted, late,
             seen.size());
    if (late == 0) sb.fail($sformatf("burst tile %0d: no hit was late", k));
    if (overflow != 0 || segment_count != seen.size())
      sb.fail($sformatf("burst tile %0d: overflow %0d, segments %0d, seen %0d", k, overflow, segment_count,
                        seen.size()));
    for (int p0 = 0; p0 <= limit[0]; p0++)
      for (int p1 = 0; p1 <= limit[1]; p1++)
        for (int p2 = 0; p2 <= limit[2]; p2++)
          for (int p3 = 0; p3 <= limit[3]; p3++) begin
            int p[4];
            int index;
            bit good;
            longint h;
            longint d4;
            longint d3;
            int full;
            crossing_table table_state;
            p = '{p0, p1, p2, p3};
            if (p0 + p1 + p2 + p3 != accepted || total - accepted != late) continue;
            h = 0;
            d4 = 0;
            d3 = 0;
            for (int c = 0; c < 4; c++) begin
              h += results[c][p[c]].evaluated;
              d4 += results[c][p[c]].drop4;
              d3 += results[c][p[c]].drop3;
            end
            if (h != hypotheses || d4 != drop4 || d3 != drop3) continue;
            good = 1;
            index = 0;
            full = 0;
            table_state = new();
            for (int c = 0; c <= 3 + WINDOW_CROSSINGS && good; c++) begin
              segment_t released[$];
              if (c < 4) for (int i = 0; i < found[c][p[c]].size(); i++) if (!table_state.insert(found[c][p[c]][i], seq0 + c)) full++;
              table_state.release_after(st.crossing_ahead(seq0 + c), released);
              foreach (released[i]) begin
                if (index >= seen.size() || seen[index].data !== pack_superprimitive(released[i], none, k)) good = 0;
                index++;
              end
            end
            if (!good || index != seen.size()) continue;
            $display("burst tile %0d: hits taken per crossing %0d %0d %0d %0d", k, p0, p1, p2, p3);
            sb.dt_count[k][DT_ACCEPTED] += accepted;
            sb.dt_count[k][DT_DROP_LATE] += late;
            sb.tile_count[k][TILE_HYPOTHESES] += hypotheses;
            sb.tile_count[k][TILE_DROP_4HIT] += drop4;
            sb.tile_count[k][TILE_DROP_3HIT] += drop3;
            sb.tile_count[k][TILE_SEGMENTS] += seen.size();
            sb.tile_count[k][TILE_SLOT_FULL] += full;
            sb.sp_sent += seen.size();
            return 1;
          end
    sb.fail($sformatf("burst tile %0d: no split of taken and late hits explains the superprimitives and counters",
                      k));
    foreach (seen[i]) $display("    seen %s", describe_superprimitive(seen[i].data));
    return 0;
  endfunction

  task automatic burst_cases();
    int burst_tiles[4];
    longint seq0;
    observed_t seen[TILES][$];
    burst_tiles = '{0, 2, 5, 7};
    read_all_counters("before bursts");
    burst_before = counter_value;
    burst_phase = 1;
    foreach (burst_tiles[t]) begin
      sb.external[burst_tiles[t]] = 1;
      sb.external_words[burst_tiles[t]].delete();
      sb.external_kinds[burst_tiles[t]].delete();
    end
    seq0 = xing_seq + 2;
    for (int c = 0; c < 4; c++)
      foreach (burst_tiles[t])
        for (int h = 0; h < SLOT_HITS; h++) begin
          longint at;
          at = (c < 3) ? st.cycle_of(seq0 + c + 1) + h : st.cycle_of(seq0 + c + sb.lag - 1) + 12 + h;
          st.send_hit(burst_tiles[t], make_hit(st.crossing_ahead(seq0 + c) * 32 + (3 * h + 5 * c) % 32, h % 4,
                                            16 * c + 1 + h / 4 + (h % 2), h), at);
        end
    drain();
    foreach (burst_tiles[t]) begin
      seen[burst_tiles[t]] = sb.observed[burst_tiles[t]];
      sb.observed[burst_tiles[t]].delete();
      sb.external[burst_tiles[t]] = 0;
    end
    burst_phase = 0;
    read_all_counters("after bursts");
    foreach (burst_tiles[t]) void'(analyse_burst(burst_tiles[t], seq0, seen[burst_tiles[t]]));
  endtask

  task automatic test_burst();
    config_t c;
    c = standard_config();
    c.lag = 3;
    bring_up(c);
    wait_crossings(WINDOW_CROSSINGS + 1);
    feeder_cases();
    checkpoint("feeder cases");
    wait_crossings(WINDOW_CROSSINGS + 1);
    burst_cases();
    checkpoint("bursts");
    wait_crossings(WINDOW_CROSSINGS + 3);
    run_traffic(xing_seq + 2, 20, 3);
    checkpoint("after bursts");
  endtask

  // the design review's cases

  task automatic read_tile_counters(int k, output int unsigned values[TILE_FIELDS]);
    int resp;
    for (int f = 0; f < TILE_FIELDS; f++) axi_read(ADDR_TILE_COUNTERS + 32 * k + 4 * f, values[f], resp);
  endtask

  function automatic observed_t last_seen(int k);
    observed_t none;
    none.data = 0;
    if (sb.observed[k].size() == 0) return none;
    return sb.observed[k][$];
  endfunction

  // nine hits of no combination, then a track at cell 60 whose layer 0 hit comes twice, first 20 time
  // units early: anchors 12 and 13 both close a four-hit combination, and the later one fits better
  task automatic late_anchor_case(longint batch);
    for (int k = 0; k < TILES; k++) begin
      muon_t m;
      generated_hit_t hits[$];
      int unsigned order[$];
      longint at;
      m = st.make_muon(k, batch - 7, 3, st.cell_x(60, 246), 0, 4'hF);
      muon_hits(m, st.geometry_tmax, hits);
      if (hits.size() != LAYERS) sb.fail("test schedule: the late anchor's track misses a layer");
      foreach (hits[i])
        if (hits[i].seq != batch) sb.fail("test schedule: the late anchor's track misses its batch");
      for (int h = 0; h < 9; h++) order.push_back(make_hit(st.crossing_ahead(batch) * 32 + 3 * h, h % 4, 4 + 12 * h, h));
      order.push_back(make_hit(hit_time(hits[0].word) - 20, 0, hit_cell(hits[0].word), 0));
      for (int i = 1; i < LAYERS; i++) order.push_back(hits[i].word);
      order.push_back(hits[0].word);
      at = st.cycle_of(batch) + 2;
      foreach (order[i]) st.send_hit(k, order[i], at + i);
    end
    drain();
  endtask

  task automatic test_review();
    config_t c;
    int unsigned start_values[TILE_FIELDS];
    int unsigned end_values[TILE_FIELDS];
    longint s;
    int count;
    int cluster_time;
    int first;
    int starts[TILES];
    int four;
    int index;
    c = standard_config();
    bring_up(c);
    wait_crossings(WINDOW_CROSSINGS + 1);

    // four clean tracks in one tile and one crossing
    read_tile_counters(2, start_values);
    s = xing_seq + 2;
    for (int t = 0; t < 4; t++) void'(st.send_muon(st.make_muon(2, s, 9, st.cell_x(10 + 25 * t, 333), 40, 4'hF), 30));
    drain();
    read_tile_counters(2, end_values);
    if (end_values[TILE_DROP_4HIT] != start_values[TILE_DROP_4HIT])
      sb.fail($sformatf("four tracks in one crossing: %0d 4-hit hypotheses dropped",
                        end_values[TILE_DROP_4HIT] - start_values[TILE_DROP_4HIT]));
    if (end_values[TILE_HYPOTHESES] - start_values[TILE_HYPOTHESES] < 64)
      sb.fail("four tracks in one crossing: fewer than 64 hypotheses evaluated");

    // a track whose hits arrive over exactly 17 crossings
    s = xing_seq + 2;
    void'(st.send_muon(st.make_muon(4, s, 30, st.cell_x(40, 1), 0, 4'hF), 30));
    drain();
    if (!last_seen(4).data[60]) sb.fail("the track over 17 crossings gave no 4-hit segment");

    // a crossing whose best is worse than the previous crossing's
    s = xing_seq + 2;
    first = sb.observed[5].size();
    void'(st.send_muon(st.make_muon(5, s, 2, st.cell_x(20, 240), 0, 4'hF), 30));
    void'(st.send_muon(st.make_muon(5, s + 1, 2, st.cell_x(60, 240), 0, 4'b0111), 30));
    drain();
    // the 3-hit track's lowest valid laterality is a wrong one, so its segment names another crossing
    if (seen_for(5, first, s, four, index) != 1 || four != 1 || sb.observed[5].size() - first != 2 ||
        sb.observed[5][$].data[60] == sb.observed[5][$-1].data[60]) begin
      sb.fail("a 3-hit best after a 4-hit best was not sent");
      report_seen(5, first, "worse best");
    end

    // every 3-hit layer set
    s = xing_seq + 2;
    void'(st.send_muon(st.make_muon(6, s, 4, st.cell_x(10, 150), 30, 4'b0111), 30));
    void'(st.send_muon(st.make_muon(6, s + 1, 11, st.cell_x(35, 420), -50, 4'b1110), 30));
    void'(st.send_muon(st.make_muon(6, s + 2, 17, st.cell_x(60, 700), 80, 4'b1011), 30));
    void'(st.send_muon(st.make_muon(6, s + 3, 23, st.cell_x(85, 880), -120, 4'b1101), 30));
    checkpoint("review tracks", 0);

    // a four-hit combination closed by the fourteenth hit of a batch
    wait_crossings(WINDOW_CROSSINGS + 1);
    late_anchor_case(xing_seq + 3);
    for (int k = 0; k < TILES; k++)
      if (!last_seen(k).data[60]) sb.fail($sformatf("tile %0d: no 4-hit segment for the fourteenth anchor", k));
    checkpoint("fourteenth anchor", 0);
    wait_crossings(WINDOW_CROSSINGS + 1);

    // a 4-hit fit above CHI2_CUT loses to a 3-hit one
    write_register(ADDR_CHI2_CUT, 3);
    commit();
    wait_crossings(13);
    s = xing_seq + 2;
    for (int t = 0; t < 6; t++)
      void'(st.send_muon(st.make_muon(1, s + 2 * t, $urandom_range(0, 31), st.cell_x(8 + 20 * t, $urandom_range(50, 900)),
                                $urandom_range(0, 300) - 150, 4'hF), 30));
    drain();
    write_register(ADDR_CHI2_CUT, 65535);
    commit();
    wait_crossings(13);
    checkpoint("chi-square cut", 0);

    // saturated positions and slopes
    write_register(ADDR_WIRE_OFFSET + 28, 32000);
    commit();
    wait_crossings(13);
    s = xing_seq + 2;
    void'(st.send_muon(st.make_muon(7, s, 5, st.cell_x(60, 300), 10, 4'hF), 30));
    void'(st.send_muon(st.make_muon(3, s, 5, st.cell_x(30, 300), 640, 4'hF), 30));
    void'(st.send_muon(st.make_muon(3, s + 1, 5, st.cell_x(90, 300), -640, 4'hF), 30));
    drain();
    write_register(ADDR_WIRE_OFFSET + 28, config_read(c, ADDR_WIRE_OFFSET + 28));
    commit();
    wait_crossings(13);
    checkpoint("saturation", 0);

    // one muon through all superlayers, its segments leaving in different crossings
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++) begin
      longint x0;
      x0 = ((longint'(2000) - sb.active.wire_offset[k]) * 65536) / sb.active.vdrift;
      void'(st.send_muon(st.make_muon(k, s, 7, x0, -160 + 45 * k, 4'hF), 30));
    end
    cluster_time = st.crossing_ahead(s) * 32 + 7;
    st.send_cluster(0, make_cluster(cluster_time, 500, 0), st.moment_of(s, 7) + 20);
    for (int k = 0; k < TILES; k++) starts[k] = sb.observed[k].size();
    drain();

    // every segment waits for batch s + 16, however its hits fell
    for (int k = 0; k < TILES; k++) begin
      bit matched_one;
      matched_one = 0;
      for (int i = starts[k]; i < sb.observed[k].size(); i++)
        if (sb.observed[k][i].data[61] && sb.observed[k][i].data[16:0] == cluster_time && !sb.observed[k][i].data[62])
          matched_one = 1;
      if (!matched_one) begin
        sb.fail($sformatf("muon through all superlayers: tile %0d not matched to the cluster", k));
        report_seen(k, starts[k], "all superlayers");
      end
      check_release(k, starts[k], "all superlayers");
    end
    checkpoint("muon through all superlayers");
  endtask

  // commits in every cycle position of a crossing, under load

  task automatic write_set(config_t target);
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
      if (region_of(address) == REGION_CONFIG && config_read(target, address) != config_read(sb.shadow, address))
        write_register(address, config_read(target, address));
  endtask

  // the index of the core clock edge now being processed
  function automatic longint edge_now();
    return longint'($floor($realtime / period_ns + 0.5 + 0.001));
  endfunction

  task automatic wait_edge(longint target);
    while (edge_now() < target) @(posedge core_clk);
  endtask

  task automatic test_commit();
    config_t a;
    config_t b;
    config_t other;
    longint first;
    longint commit_seq;
    longint done_seq;
    int lead;
    bit position_seen[CYCLES_PER_CROSSING];
    int covered;
    int parity;
    int count;
    longint plan;
    a = standard_config();
    b = a;
    b.tmax = 470;
    b.vdrift = 47000;
    b.chi2_cut = 3000;
    for (int k = 0; k < TILES; k++) b.wire_offset[k] = a.wire_offset[k] + 250 + 10 * k;
    other = a;
    other.tmax = 482;
    other.wire_offset[3] = -7000;
    bring_up(a);
    for (int i = 0; i < CYCLES_PER_CROSSING; i++) position_seen[i] = 0;
    first = xing_seq + 3;
    done_seq = -1;
    fork
      for (longint s = first; done_seq < 0 || s < done_seq + 16; s++) begin
        wait_seq(s - 2, 0);
        for (int k = 0; k < TILES; k++) st.traffic_muon(k, s, 60, 30, 40 + 2 * k, 0, 4'hF);
      end
      begin
        write_set(b);
        wait_seq(first + 2, 0);
        commit();
        position_seen[modulo(axi_aw_edge - 1 - align_cycle, CYCLES_PER_CROSSING)] = 1;
        parity = axi_aw_edge % 2;
        commit_seq = xing_seq;
        count = 1;
        // aim each commit's write at a cycle position not yet covered, learning the bus delay
        lead = 3;
        for (int attempt = 0; attempt < 2 * CYCLES_PER_CROSSING && count < 40; attempt++) begin
          longint target;
          int q;
          int seen_position;
          q = 0;
          while (q < CYCLES_PER_CROSSING && position_seen[q]) q++;
          if (q == CYCLES_PER_CROSSING) break;
          commit_seq += 12;
          if ((st.cycle_of(commit_seq) + q + 1) % 2 != parity) commit_seq++;
          write_set((count % 2 == 0) ? b : a);
          target = st.cycle_of(commit_seq) + q + 1;
          wait_edge(target - lead);
          commit();
          seen_position = modulo(axi_aw_edge - 1 - align_cycle, CYCLES_PER_CROSSING);
          position_seen[seen_position] = 1;
          if (axi_aw_edge > target) lead += 2;
          if (axi_aw_edge < target) lead -= 2;
          count++;
        end

        // a commit while the previous pass is under way
        wait_crossings(13);
        write_set(b);
        commit();
        wait_crossings(1);
        write_set(other);
        commit();
        done_seq = xing_seq;
      end
    join
    covered = 0;
    foreach (position_seen[i]) covered += position_seen[i];
    $display("%0d commits under load, in %0d of %0d cycle positions", count, covered, CYCLES_PER_CROSSING);
    if (covered != CYCLES_PER_CROSSING) sb.fail("commits did not cover every cycle position");
    checkpoint("commits under load");
    check_configuration("after commits");

    // idle tiles, each with a first crossing issued at another distance before the take of b
    wait_crossings(2 * PASS_WORDS);
    write_set(b);
    plan = xing_seq + 14;
    for (int k = 0; k < TILES; k++) begin
      longint batch;
      batch = plan + 4 + k - sb.lag;
      send_track(k, batch, 30);
      send_track(k, batch + 1, 80);
    end
    wait_seq(plan - 1, 12);
    commit();
    checkpoint("take after idle crossings");
  endtask

  // a clean four-hit track, all of its hits in crossing batch
  task automatic send_track(int tile, longint batch, int cell_number);
    muon_t m;
    generated_hit_t hits[$];
    longint newest;
    m = st.make_muon(tile, batch, 3, st.cell_x(cell_number, 246), 0, 4'hF);
    muon_hits(m, st.geometry_tmax, hits);
    newest = m.seq;
    foreach (hits[i]) begin
      if (hits[i].seq > newest) newest = hits[i].seq;
      if (hits[i].seq != hits[0].seq) sb.fail("test schedule: a track spans two crossings");
    end
    m = st.make_muon(tile, 2 * batch - newest, 3, st.cell_x(cell_number, 246), 0, 4'hF);
    if (st.send_muon(m, 3) != batch) sb.fail("test schedule: a track misses its crossing");
  endtask

  // the orbit wrap and bc0 in and out of place

  task automatic test_orbit();
    config_t c;
    longint s;
    int target;
    c = standard_config();
    c.bc0_crossing = 3470;
    bring_up(c);
    if (xing_num > 3550 || xing_num < 3470) sb.fail("test schedule: bring-up passed the orbit wrap");
    while (xing_num != 3556) @(posedge core_clk);

    // muons and clusters on both sides of the wrap
    s = xing_seq + 7;
    for (int k = 0; k < 3; k++)
      void'(st.send_muon(st.make_muon(k, s, 28, st.cell_x(30 + 10 * k, 120), 15, 4'hF), 30));
    for (int d = -1; d <= 1; d++)
      st.send_cluster((d + 1) % 2, make_cluster(st.crossing_ahead(s + d) * 32 + 28,
                                              muon_cluster_position(st.make_muon(1, s, 28, st.cell_x(40, 120), 15, 4'hF),
                                                                    sb.active) + 8 * d, 0),
                   st.cycle_of(s + d) + 24);
    run_traffic(xing_seq + 2, 16, 30);
    checkpoint("orbit wrap", 0);

    // bc0 where the timer expects it, after BC0_CROSSING moved just ahead
    target = st.crossing_ahead(xing_seq + 8);
    write_register(ADDR_BC0_CROSSING, target);
    commit();
    run_traffic(xing_seq + 2, 4, 30);
    send_bc0(crossing_difference(target, xing_num), 0);
    run_traffic(xing_seq + 2, 6, 30);
    checkpoint("expected bc0", 0);

    // bc0 out of place while hits wait in the rings
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++)
      void'(st.send_muon(st.make_muon(k, s, 3, st.cell_x(30 + 5 * k, 247), 0, 4'hF), 30));
    st.send_cluster(0, make_cluster(st.crossing_ahead(s + 1) * 32 + 3, 700, 0), st.cycle_of(s + 1) + 10);
    wait_seq(s + 11, 0);
    send_bc0(1, 7);
    wait_ready();
    run_traffic(xing_seq + 2, 10, 30);
    checkpoint("bc0 out of place", 0);

    // bc0 one cycle late in the expected crossing
    target = st.crossing_ahead(xing_seq + 5);
    write_register(ADDR_BC0_CROSSING, target);
    commit();
    send_bc0(crossing_difference(target, xing_num), 1);
    wait_ready();
    run_traffic(xing_seq + 2, 10, 30);
    checkpoint("bc0 one cycle late");
  endtask

  // cluster selection, windows and gains

  task automatic cluster_case(int tile, longint seq, int cell_number, int offsets[$], int streams[$],
                              int crossings[$]);
    muon_t m;
    segment_t seg;
    longint batch_seq;
    longint fitted;
    int base;
    m = st.make_muon(tile, seq, 12, st.cell_x(cell_number, 310), 25, 4'hF);
    seg = st.predict_isolated(m, st.geometry_tmax, batch_seq);
    if (!seg.valid) begin
      sb.fail("test schedule: a cluster case track gives no segment");
      return;
    end
    fitted = seq + modulo(longint'(seg.t0 >> 5) - m.crossing + 1, CROSSINGS_PER_ORBIT) - 1;
    base = seg.position >>> 2;
    void'(st.send_muon(m, 30));
    foreach (offsets[i])
      st.send_cluster(streams[i], make_cluster(st.crossing_ahead(fitted + crossings[i]) * 32 + 2 + i,
                                            base + offsets[i], 0),
                   st.cycle_of(fitted + crossings[i]) + 2 + i);
  endtask

  task automatic test_rpc();
    config_t c;
    longint s;
    c = standard_config();
    bring_up(c);
    wait_crossings(WINDOW_CROSSINGS + 1);
    s = xing_seq + 3;

    // equal distances: the earlier in selection order wins
    cluster_case(0, s, 30, '{500, 0, -750, 0}, '{1, 0, 0, 0}, '{0, -1, -1, 1});
    // more than four qualify: the muon's own crossing first
    cluster_case(1, s + 4, 40, '{250, -250, 25, 15, 0}, '{0, 0, 1, 1, 0}, '{0, 0, 0, 0, -1});
    // stream 0 before stream 1 in a crossing, whatever the arrival
    cluster_case(2, s + 8, 50, '{0, 0}, '{1, 0}, '{0, 0});
    // nothing within the window
    cluster_case(3, s + 12, 60, '{75, -60}, '{0, 1}, '{0, 1});
    // the neighbour after the crossing
    cluster_case(4, s + 16, 30, '{10}, '{1}, '{1});
    checkpoint("cluster selection", 0);

    write_register(ADDR_MATCH_WINDOW, 8);
    write_register(ADDR_MATCH_GAIN, 100);
    commit();
    wait_crossings(3);
    s = xing_seq + 3;
    cluster_case(5, s, 30, '{2, -2}, '{0, 1}, '{0, 0});
    cluster_case(6, s + 4, 40, '{3}, '{0}, '{0});
    cluster_case(7, s + 8, 50, '{-3, 1}, '{1, 1}, '{1, 1});
    checkpoint("narrow window", 0);

    write_register(ADDR_MATCH_WINDOW, 65535);
    write_register(ADDR_MATCH_GAIN, 255);
    commit();
    wait_crossings(3);
    s = xing_seq + 3;
    cluster_case(6, s, 20, '{5000}, '{0}, '{0});
    cluster_case(7, s + 4, 20, '{-5000}, '{1}, '{0});
    cluster_case(0, s + 8, 35, '{-40}, '{0}, '{0});
    checkpoint("wide window", 0);
    write_register(ADDR_MATCH_WINDOW, 160);
    write_register(ADDR_MATCH_GAIN, 16);
    commit();
    wait_crossings(3);
    run_traffic(xing_seq + 2, 20, 30);
    checkpoint("traffic");
  endtask

  // registers, responses and colliding accesses

  task automatic collide(int address, int unsigned data, output int unsigned read_data, output int read_resp,
                         output bit same_cycle);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    longint write_cycle;
    longint read_cycle;
    int guard;
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    write_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    guard = 0;
    read_data = 0;
    read_resp = -1;
    while (!(write_done && read_done) && guard < 100) begin
      @(posedge axi_clk);
      guard++;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_taken = 1;
        write_cycle = cycle;
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1;
        read_cycle = cycle;
        s_axi_arvalid <= 0;
      end
      if (s_axi_bvalid && s_axi_bready) write_done = 1;
      if (s_axi_rvalid && s_axi_rready) begin
        read_done = 1;
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
      end
    end
    if (guard >= 100) sb.fail("colliding accesses did not complete");
    same_cycle = write_taken && read_taken && write_cycle == read_cycle;
    sb.shadow = config_write(sb.shadow, address, data, 4'hF);
  endtask

  task automatic lag_case(int lag_register);
    longint s;
    core_reset_start();
    wait_cycles(6);
    write_register(ADDR_LAG, lag_register);
    commit();
    check_register(ADDR_LAG, "LAG in core reset");
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
    realign();
    s = xing_seq + 2;
    for (int k = 0; k < 4; k++) begin
      void'(st.send_muon(st.make_muon(2 * k, s + k, 4, st.cell_x(30 + 5 * k, 100), 10, 4'hF), 2));
      for (int i = 0; i < LAYERS; i++)
        st.send_hit(2 * k + 1, make_hit(st.crossing_ahead(s + k) * 32 + 8 * i, i, 70 + i, 0),
                 st.cycle_of(s + k + k % 3) + 7 + i);
    end

    // clusters of crossings with bit 3 set, 8 to 12 crossings old at the pin
    if (lag_register >= 14)
      for (longint x = s; x < s + 16; x++)
        if (st.crossing_ahead(x) & 8)
          for (int j = 0; j < RPC_STREAMS; j++)
            st.send_cluster(j, make_cluster(st.crossing_ahead(x) * 32 + 5, -6000 + 400 * j + 50 * int'(x - s), 0),
                            st.cycle_of(x + 8 + (x - s) % 5) + 3);
    checkpoint($sformatf("LAG %0d", lag_register));
  endtask

  // a second access waits while the response of the first is held back
  task automatic overlapping_accesses();
    int unsigned first_data;
    bit early;
    int guard;
    @(posedge axi_clk);
    s_axi_bready <= 0;
    s_axi_rready <= 0;
    s_axi_awaddr <= ADDR_MATCH_GAIN;
    s_axi_wdata <= 77;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1;
    s_axi_wvalid <= 1;
    s_axi_araddr <= ADDR_TMAX;
    s_axi_arvalid <= 1;
    do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
    s_axi_awaddr <= ADDR_MATCH_GAIN;
    s_axi_wdata <= 88;
    early = 0;
    guard = 0;
    while (!s_axi_rvalid || !s_axi_bvalid) begin
      @(posedge axi_clk);
      if (++guard > 50) break;
    end
    first_data = s_axi_rdata;
    s_axi_araddr <= ADDR_CHI2_CUT;
    repeat (6) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) early = 1;
      if (s_axi_arvalid && s_axi_arready) early = 1;
      if (!s_axi_bvalid || !s_axi_rvalid || s_axi_rdata != first_data)
        sb.fail("a held response was withdrawn or changed");
    end
    if (early) sb.fail("a second access was taken while the first response was held back");
    if (first_data != config_read(sb.shadow, ADDR_TMAX))
      sb.fail($sformatf("read of TMAX under a held response returned %0d", first_data));
    s_axi_bready <= 1;
    s_axi_rready <= 1;
    guard = 0;
    while (s_axi_awvalid || s_axi_arvalid) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
      end
      if (s_axi_arvalid && s_axi_arready) s_axi_arvalid <= 0;
      if (++guard > 50) begin
        sb.fail("the second accesses were never taken");
        break;
      end
    end
    repeat (4) @(posedge axi_clk);
    sb.shadow = config_write(sb.shadow, ADDR_MATCH_GAIN, 88, 4'hF);
  endtask

  // a read response held back while its register is written: the data must stay that of the read
  task automatic held_read_case(int address);
    int unsigned old_value;
    int unsigned first_data;
    int resp;
    int guard;
    old_value = config_read(sb.shadow, address);
    @(posedge axi_clk);
    s_axi_rready <= 0;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    do @(posedge axi_clk); while (!(s_axi_arvalid && s_axi_arready));
    s_axi_arvalid <= 0;
    guard = 0;
    while (!s_axi_rvalid && guard < 50) begin
      @(posedge axi_clk);
      guard++;
    end
    first_data = s_axi_rdata;
    axi_write_now(address, ~old_value, 4'hF, resp);
    sb.shadow = config_write(sb.shadow, address, ~old_value, 4'hF);
    repeat (4) begin
      @(posedge axi_clk);
      if (!s_axi_rvalid || s_axi_rdata != first_data) sb.fail("a held read response was withdrawn or changed");
    end
    if (resp != RESP_OKAY || first_data != old_value)
      sb.fail($sformatf("held read of 0x%03h returned %0h, expected %0h", address, first_data, old_value));
    s_axi_rready <= 1;
    @(posedge axi_clk);
    while (s_axi_rvalid) @(posedge axi_clk);
  endtask

  task automatic test_axi();
    config_t c;
    int unsigned data;
    int resp;
    bit same;
    int unsigned old_value;
    int unmapped[$];
    c = standard_config();
    bring_up(c);
    check_register(ADDR_ID, "ID");
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_STATUS, 32'hF);
    write_register(ADDR_SP_SENT, 32'h55);
    write_register(ADDR_TILE_COUNTERS + 32 * 3, 32'h55);
    check_register(ADDR_ID, "ID after a write");
    check_register(ADDR_CONTROL, "CONTROL");
    check_status("before shadow writes", 4'b0110);

    // every configuration register with random data and strobes
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4) begin
      if (region_of(address) != REGION_CONFIG) continue;
      for (int n = 0; n < 3; n++) begin
        write_register(address, $urandom(), (n == 0) ? 4'hF : $urandom_range(0, 15));
        check_register(address, "configuration readback");
      end
    end
    check_status("shadow written", 4'b1110);
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
      if (region_of(address) == REGION_CONFIG) write_register(address, config_read(sb.active, address));
    check_status("shadow written back", 4'b0110);
    check_configuration("shadow written back");

    // unmapped addresses
    unmapped = '{12'h028, 12'h03C, 12'h060, 12'h07C, 12'h0A8, 12'h0FC, 12'h1A0, 12'h1FC, 12'h21C, 12'h2FC, 12'h31C, 12'h320, 12'h400, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      check_register(unmapped[i], "unmapped read");
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end

    // a write and a read of one register in one cycle
    for (int n = 0; n < 3; n++) begin
      int address;
      address = (n == 0) ? ADDR_TMAX : (n == 1) ? ADDR_WIRE_OFFSET + 20 : ADDR_DT_MASK + 12;
      old_value = config_read(sb.shadow, address);
      collide(address, 32'h0000_0155 + n, data, resp, same);
      if (!same) sb.fail("the slave did not take a colliding write and read in one cycle");
      else if (resp != RESP_OKAY || data != old_value)
        sb.fail($sformatf("colliding read of 0x%03h returned %0h, expected the old %0h", address, data,
                          old_value));
      check_register(address, "after a colliding write");
    end
    overlapping_accesses();
    check_register(ADDR_MATCH_GAIN, "after overlapping writes");
    held_read_case(ADDR_TMAX);
    check_register(ADDR_TMAX, "after a write under a held read");
    write_set(c);
    check_status("shadow restored", 4'b0110);

    // the timer seen through CROSSING at several phases
    for (int n = 0; n < 6; n++) begin
      wait_cycles($urandom_range(1, 40));
      check_register(ADDR_CROSSING, "CROSSING");
    end
    run_traffic(xing_seq + 2, 10, 30);
    checkpoint("registers");

    // counters during core reset, and LAG values below 2
    core_reset_start();
    wait_cycles(6);
    for (int address = ADDR_DT_COUNTERS; address <= ADDR_CROSSING; address += 4)
      if (region_of(address) == REGION_COUNTER && (address % 64 == 0 || address >= ADDR_BC0_ERRORS))
        check_register(address, "counter in core reset");
    write_register(ADDR_HISTORY_MISS, 9);
    check_register(ADDR_ID, "ID in core reset");
    check_register(ADDR_TMAX, "TMAX in core reset");
    check_status("in core reset", 4'b0001);
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
    realign();
    lag_case(1);
    lag_case(0);
    lag_case(4);
    lag_case(15);
  endtask

  // random traffic, settings and link stalls

  task automatic random_phase(int count, int latency);
    longint first;
    first = xing_seq + 6;
    for (longint s = first; s < first + count; s++) begin
      wait_seq(s - 6, 0);
      for (int k = 0; k < TILES; k++) begin
        if ($urandom_range(0, 9) < 6)
          st.traffic_muon(k, s, $urandom_range(0, 300), latency, $urandom_range(10, 110), $urandom_range(0, 1),
                       ($urandom_range(0, 3) == 0) ? 4'hF & ~(1 << $urandom_range(0, 3)) : 4'hF);
        if ($urandom_range(0, 9) == 0) begin
          int layer;
          int cell_number;
          layer = $urandom_range(0, 3);
          cell_number = $urandom_range(0, 127);
          if (st.room_for(k, layer, s)) begin
            st.occupancy[k][layer][s] = st.occupancy[k][layer].exists(s) ? st.occupancy[k][layer][s] + 1 : 1;
            st.send_hit(k, make_hit(st.crossing_ahead(s) * 32 + $urandom_range(0, 31), layer, cell_number, 0),
                     st.cycle_of(s) + 25 + $urandom_range(0, 10));
          end
        end
      end
      if ((s - first) % 40 == 20) begin
        config_t v;
        v = sb.shadow;
        v.chi2_cut = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 6000) : 65535;
        v.wire_offset[$urandom_range(0, 7)] = $urandom_range(0, 30000) - 25000;
        write_set(v);
        wait_phase($urandom_range(0, 24));
        commit();
      end
    end
  endtask

  task automatic test_random();
    config_t c;
    c = standard_config();
    c.lag = $urandom_range(5, 9);
    c.tmax = $urandom_range(430, 560);
    c.vdrift = (336 * 65536) / c.tmax;
    c.chi2_cut = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 4000) : 65535;
    c.match_window = $urandom_range(40, 700);
    c.match_gain = $urandom_range(0, 255);
    for (int k = 0; k < TILES; k++) c.wire_offset[k] = $urandom_range(0, 30000) - 25000;
    st.geometry_tmax = c.tmax;
    bring_up(c);
    sp_ready_mode = 2;
    sp_ready_percent = 70;
    random_phase(75, 30);
    sp_ready_mode = 1;
    checkpoint("random, first half", 0);
    sp_ready_mode = 2;
    random_phase(75, 30);
    sp_ready_mode = 1;
    checkpoint("random");
  endtask

  // the best segment of each fitted crossing

  function automatic int fitted_of(logic [63:0] data);
    return data[16:5];
  endfunction

  // superprimitives of tile k seen since index first, by fitted crossing
  function automatic void tally(int k, int first, ref int four[int], ref int three[int]);
    four.delete();
    three.delete();
    for (int i = first; i < sb.observed[k].size(); i++) begin
      int f;
      f = fitted_of(sb.observed[k][i].data);
      if (sb.observed[k][i].data[60]) four[f] = four.exists(f) ? four[f] + 1 : 1;
      else three[f] = three.exists(f) ? three[f] + 1 : 1;
    end
  endfunction

  function automatic void report_seen(int k, int first, string label);
    for (int i = first; i < sb.observed[k].size(); i++)
      $display("  %s: tile %0d seen at crossing %0d: fitted %0d, %s", label, k, sb.observed[k][i].seq,
               fitted_of(sb.observed[k][i].data), describe_superprimitive(sb.observed[k][i].data));
  endfunction

  // a segment leaves once batch F + 16 has been read and drained, and the bench allows four crossings
  // for the drain and the output
  function automatic void check_release(int k, int first, string label);
    bit late;
    late = 0;
    for (int i = first; i < sb.observed[k].size(); i++) begin
      int age;
      age = crossing_difference(st.crossing_ahead(sb.observed[k][i].seq), fitted_of(sb.observed[k][i].data));
      if (age < WINDOW_CROSSINGS - 1 + sb.lag || age > WINDOW_CROSSINGS + 3 + sb.lag) begin
        sb.fail($sformatf("%s: tile %0d sent the segment of crossing %0d %0d crossings after it (cycle %0d)",
                          label, k, fitted_of(sb.observed[k][i].data), age, sb.observed[k][i].cycle));
        late = 1;
      end
    end
    if (late) report_seen(k, first, label);
  endfunction

  // segments of tile k since index first whose fitted crossing is that of seq
  function automatic int seen_for(int k, int first, longint seq, output int four, output int index);
    int count;
    count = 0;
    four = 0;
    index = -1;
    for (int i = first; i < sb.observed[k].size(); i++)
      if (fitted_of(sb.observed[k][i].data) == st.crossing_ahead(seq)) begin
        count++;
        four += sb.observed[k][i].data[60];
        if (index < 0) index = i;
      end
    return count;
  endfunction

  // muon A crosses at crossing 100 with drift times of 3, 12, 5 and 10 crossings, muon B at 104 with
  // drift times of 8, so B's hits share batch 112 with A's layer 1 hit; A sits in cell 36 (class 0)
  // and B in cell 41 (class 1), within eight cells
  task automatic review_pair_case();
    int first[TILES];
    int four[int];
    int three[int];
    longint seq_a;
    if (xing_num > 96) begin
      sb.fail("test schedule: the review pair's crossing 100 has passed");
      return;
    end
    while (xing_num != 96) @(posedge core_clk);
    seq_a = xing_seq + 4;
    for (int k = 0; k < TILES; k++) begin
      first[k] = sb.observed[k].size();
      void'(st.send_muon(st.make_muon(k, seq_a, 16, 35552, 16, 4'hF), 30));
      void'(st.send_muon(st.make_muon(k, seq_a + 4, 16, 40590, 0, 4'hF), 30));
    end
    wait_seq(seq_a + 4 + 8 + WINDOW_CROSSINGS + sb.lag + 2, 0);
    drain();
    for (int k = 0; k < TILES; k++) begin
      bit good;
      tally(k, first[k], four, three);
      // the 3-hit lateralities of A's first three hits give one wrong-laterality segment elsewhere
      good = four.exists(100) && four[100] == 1 && four.exists(104) && four[104] == 1 &&
             four.num() == 2 && !three.exists(100) && !three.exists(104);
      if (!good) begin
        sb.fail($sformatf("review pair: tile %0d does not give one 4-hit segment for crossing 100 and one for 104", k));
        report_seen(k, first[k], "review pair");
      end
      check_release(k, first[k], "review pair");
    end
  endtask

  // a muon whose four hits all fall into batch seq + 8 (drift 246 on every layer)
  function automatic muon_t upright_muon(int tile, longint seq, int cell_number, int phase);
    return st.make_muon(tile, seq, phase, st.cell_x(cell_number, 246, 492), 0, 4'hF);
  endfunction

  // tile 0: two muons of class 1 in batch s + 8; tile 1: classes 1 and 2
  task automatic class_case();
    int first[TILES];
    longint s;
    int count[2];
    int four;
    int index;
    s = xing_seq + 2;
    for (int k = 0; k < 2; k++) begin
      first[k] = sb.observed[k].size();
      void'(st.send_muon(upright_muon(k, s, 8, 20), 30));
      void'(st.send_muon(upright_muon(k, s + 1, (k == 0) ? 13 : 17, 0), 30));
    end
    drain();
    for (int k = 0; k < 2; k++) begin
      count[k] = seen_for(k, first[k], s, four, index) + seen_for(k, first[k], s + 1, four, index);
      check_release(k, first[k], "cell classes");
    end
    if (count[0] != 1) begin
      sb.fail($sformatf("two muons of one class in one batch gave %0d segments", count[0]));
      report_seen(0, first[0], "one class");
    end
    if (count[1] != 2) begin
      sb.fail($sformatf("two muons of two classes in one batch gave %0d segments", count[1]));
      report_seen(1, first[1], "two classes");
    end
  endtask

  // tile 2: a 3-hit result in batch s + 6 and the 4-hit result in s + 15; tile 3: two 3-hit results
  // of crossing s with equal keys, in batches s + 6 (class 2) and s + 11 (class 3)
  task automatic replace_case();
    int first[TILES];
    longint s;
    longint batch;
    int four;
    int index;
    segment_t earlier;
    s = xing_seq + 2;
    for (int k = 2; k < 4; k++) first[k] = sb.observed[k].size();
    void'(st.send_muon(st.make_muon(2, s, 16, 18786, 66, 4'hF), 30));
    void'(st.send_muon(st.make_muon(3, s, 16, 18786, 66, 4'b1101), 30));
    void'(st.send_muon(st.make_muon(3, s, 16, 28663, 0, 4'b1110), 30));
    earlier = st.predict_isolated(st.make_muon(3, s, 16, 18786, 66, 4'b1101), 492, batch);
    drain();
    if (seen_for(2, first[2], s, four, index) != 1 || four != 1) begin
      sb.fail("a 3-hit result and a later 4-hit one did not give one 4-hit segment");
      report_seen(2, first[2], "later 4-hit");
    end
    if (seen_for(3, first[3], s, four, index) != 1 || four != 0 ||
        $signed(sb.observed[3][index].data[32:17]) != earlier.position) begin
      sb.fail($sformatf("equal keys of two batches did not keep the earlier result (position %0d)",
                        earlier.position));
      report_seen(3, first[3], "equal keys");
    end
    for (int k = 2; k < 4; k++) check_release(k, first[k], "replacement");
  endtask

  // nine fitted crossings live in every tile: the ninth is turned away
  task automatic table_full_case();
    int first[TILES];
    int unsigned start_value[TILES];
    int unsigned after;
    int resp;
    longint s;
    int four;
    int index;
    for (int k = 0; k < TILES; k++) begin
      first[k] = sb.observed[k].size();
      axi_read(ADDR_TILE_COUNTERS + 32 * k + 24, start_value[k], resp);
    end
    s = xing_seq + 2;
    for (int i = 0; i < 9; i++)
      for (int k = 0; k < TILES; k++) void'(st.send_muon(upright_muon(k, s + i, 6 + 13 * i, 20), 30));
    drain();
    for (int k = 0; k < TILES; k++) begin
      int count;
      count = 0;
      for (int i = 0; i < 8; i++) count += seen_for(k, first[k], s + i, four, index);
      axi_read(ADDR_TILE_COUNTERS + 32 * k + 24, after, resp);
      if (count != 8 || seen_for(k, first[k], s + 8, four, index) != 0 ||
          sb.observed[k].size() - first[k] != 8) begin
        sb.fail($sformatf("table full: tile %0d sent %0d segments of the first eight crossings", k, count));
        report_seen(k, first[k], "table full");
      end
      if (resp != RESP_OKAY || modulo(longint'(after) - start_value[k], 65536) != 1)
        sb.fail($sformatf("table full: SLOT_FULL[%0d] went from %0d to %0d", k, start_value[k], after));
      check_release(k, first[k], "table full");
    end
  endtask

  // the 3-hit result of crossing s takes the old set, the 4-hit one in s + 15 the new one
  task automatic commit_case();
    int first[TILES];
    longint s;
    longint batch;
    int four;
    int index;
    segment_t expected;
    s = xing_seq + 3;
    for (int k = 0; k < TILES; k++) begin
      first[k] = sb.observed[k].size();
      void'(st.send_muon(st.make_muon(k, s, 16, 18786, 66, 4'hF), 30));
      write_register(ADDR_WIRE_OFFSET + 4 * k, config_read(sb.shadow, ADDR_WIRE_OFFSET + 4 * k) + 1000);
    end
    wait_seq(s + sb.lag, 2);
    commit();
    drain();
    for (int k = 0; k < TILES; k++) begin
      expected = st.predict_isolated(st.make_muon(k, s, 16, 18786, 66, 4'hF), 492, batch);
      if (seen_for(k, first[k], s, four, index) != 1 || four != 1 ||
          sb.observed[k][index].data[32:17] !== 16'(expected.position)) begin
        sb.fail($sformatf("commit between batches: tile %0d has no 4-hit segment at position %0d", k,
                          expected.position));
        report_seen(k, first[k], "commit");
      end
    end
  endtask

  // entries live in the table at an unexpected bc0 are cleared, and the table works afterwards
  task automatic realign_case();
    int first[TILES];
    longint s;
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++) void'(st.send_muon(upright_muon(k, s, 50 + k, 20), 30));
    wait_seq(s + 8 + sb.lag + 2, 0);
    for (int k = 0; k < TILES; k++) first[k] = sb.observed[k].size();
    send_bc0(1, 7);
    wait_ready();
    wait_crossings(WINDOW_CROSSINGS + sb.lag + 2);
    for (int k = 0; k < TILES; k++)
      if (sb.observed[k].size() != first[k]) begin
        sb.fail($sformatf("realignment: tile %0d sent a segment of a cleared entry", k));
        report_seen(k, first[k], "realignment");
      end
    s = xing_seq + 2;
    for (int k = 0; k < TILES; k++) void'(st.send_muon(upright_muon(k, s, 70 - k, 3), 30));
    drain();
    for (int k = 0; k < TILES; k++)
      if (sb.observed[k].size() != first[k] + 1) begin
        sb.fail($sformatf("realignment: tile %0d sent %0d segments for one muon", k, sb.observed[k].size() - first[k]));
        report_seen(k, first[k], "after realignment");
      end
  endtask

  task automatic test_fitted();
    config_t c;
    c = standard_config();
    c.bc0_crossing = 62;
    bring_up(c);
    review_pair_case();
    checkpoint("review pair", 0);
    class_case();
    replace_case();
    checkpoint("classes and replacement", 0);
    table_full_case();
    checkpoint("table full");
    commit_case();
    checkpoint("commit between batches", 0);
    realign_case();
    checkpoint("fitted");
  endtask

  // write fifo wait, with words taken in cycles 5, 6 and 8 of one crossing and in cycle 0 of the
  // next, the last at the oldest age that the window check still accepts

  // the best segment of one batch of hits, alone in the window
  function automatic segment_t batch_segment(int tile, longint batch, int unsigned words[$]);
    tile_model t;
    crossing_table table_state;
    batch_result r;
    segment_t best;
    segment_t found[$];
    segment_t released[$];
    int unsigned none[$];
    t = new(sb.budget);
    table_state = new();
    best.valid = 0;
    for (longint s = batch; s <= batch + WINDOW_CROSSINGS; s++) begin
      r = t.take_batch(s, st.crossing_ahead(s), (s == batch) ? words : none);
      r.candidates(sb.in_force[tile], found);
      foreach (found[i]) void'(table_state.insert(found[i], s));
      table_state.release_after(st.crossing_ahead(s), released);
      foreach (released[i]) if (!best.valid || released[i].key < best.key) best = released[i];
    end
    return best;
  endfunction

  task automatic read_stream_counters(int address, output int unsigned values[4]);
    int resp;
    for (int f = 0; f < 4; f++) begin
      axi_read(address + 4 * f, values[f], resp);
      if (resp != RESP_OKAY) sb.fail($sformatf("counter 0x%03h answered %0d", address + 4 * f, resp));
    end
  endtask

  function automatic void check_stream_counters(string label, string name, int unsigned start_values[4],
                                                int unsigned end_values[4]);
    int accepted;
    int late;
    accepted = modulo(longint'(end_values[DT_ACCEPTED]) - start_values[DT_ACCEPTED], 65536);
    late = modulo(longint'(end_values[DT_DROP_LATE]) - start_values[DT_DROP_LATE], 65536);
    if (accepted != 4 || late != 0)
      sb.fail($sformatf("%s: %s_ACCEPTED rose by %0d and %s_DROP_LATE by %0d, expected 4 and 0", label, name,
                        accepted, name, late));
  endfunction

  function automatic void check_transfers(string label, string name, longint seen[$], longint planned[$]);
    bit same;
    string text;
    string planned_text;
    same = seen.size() == planned.size();
    foreach (seen[i]) if (same && seen[i] != planned[i]) same = 0;
    if (!same) begin
      text = "";
      foreach (seen[i]) text = {text, $sformatf(" %0d:%0d", st.seq_of(seen[i]) - st.seq_of(planned[0]),
                                                modulo(seen[i] - align_cycle, CYCLES_PER_CROSSING))};
      planned_text = "";
      foreach (planned[i]) planned_text = {planned_text, $sformatf(" %0d:%0d", st.seq_of(planned[i]) - st.seq_of(planned[0]),
                                                                  modulo(planned[i] - align_cycle, CYCLES_PER_CROSSING))};
      sb.fail($sformatf("test schedule: %s: %s words taken at crossing:cycle%s, planned%s", label, name, text,
                        planned_text));
    end
  endfunction

  task automatic fifo_wait_case(int tile, int stream);
    string label;
    int lag;
    longint arrival;
    longint s;
    longint fitted;
    int hit_time_value;
    int matched_time;
    int first;
    int seen;
    int four;
    int errors_before;
    int unsigned hits[$];
    int unsigned clusters[$];
    longint transfer_at[$];
    int unsigned dt_start[4];
    int unsigned dt_end[4];
    int unsigned rpc_start[4];
    int unsigned rpc_end[4];
    segment_t seg;
    lag = sb.lag;
    label = $sformatf("fifo wait, LAG %0d", lag);
    read_stream_counters(ADDR_DT_COUNTERS + 16 * tile, dt_start);
    read_stream_counters(ADDR_RPC_COUNTERS + 16 * stream, rpc_start);
    arrival = xing_seq + 2;
    s = arrival - (lag - 2);
    transfer_at = '{st.cycle_of(arrival) + 5, st.cycle_of(arrival) + 6, st.cycle_of(arrival) + 8,
                    st.cycle_of(arrival + 1)};

    // three hits at age L - 2, then the layer 1 hit at age L - 1
    hit_time_value = st.crossing_ahead(s) * 32 + 5;
    hits = '{make_hit(hit_time_value, 0, 40, 0), make_hit(hit_time_value, 2, 41, 0), make_hit(hit_time_value, 3, 41, 0),
             make_hit(hit_time_value, 1, 40, 0)};
    seg = batch_segment(tile, s, hits);
    if (!seg.valid || !seg.four_hit) sb.fail($sformatf("test schedule: %s: the model fits no 4-hit segment", label));
    fitted = s - crossing_difference(st.crossing_ahead(s), seg.t0 >> 5);
    if (fitted != s) sb.fail($sformatf("test schedule: %s: the segment is of crossing %0d, not %0d", label, fitted, s));

    // two clusters of s + 2 and one of s + 1 away from the segment, then one of s + 1 at age L - 2
    // on it, which the segment of crossing s takes as its later neighbour
    matched_time = st.crossing_ahead(s + 1) * 32 + 9;
    clusters = '{make_cluster(st.crossing_ahead(s + 2) * 32 + 3, (seg.position >>> 2) - 3000, 0),
                 make_cluster(st.crossing_ahead(s + 2) * 32 + 4, (seg.position >>> 2) - 2000, 0),
                 make_cluster(st.crossing_ahead(s + 1) * 32 + 3, (seg.position >>> 2) - 1000, 0),
                 make_cluster(matched_time, seg.position >>> 2, 0)};

    first = sb.observed[tile].size();
    watched_dt = tile;
    watched_rpc = stream;
    dt_transfers.delete();
    rpc_transfers.delete();
    foreach (hits[i]) st.send_hit(tile, hits[i], transfer_at[i]);
    foreach (clusters[i]) st.send_cluster(stream, clusters[i], transfer_at[i]);
    drain();
    watched_dt = -1;
    watched_rpc = -1;
    read_stream_counters(ADDR_DT_COUNTERS + 16 * tile, dt_end);
    read_stream_counters(ADDR_RPC_COUNTERS + 16 * stream, rpc_end);

    check_transfers(label, "DT", dt_transfers, transfer_at);
    check_transfers(label, "RPC", rpc_transfers, transfer_at);
    check_stream_counters(label, "DT", dt_start, dt_end);
    check_stream_counters(label, "RPC", rpc_start, rpc_end);
    errors_before = sb.errors;
    seen = sb.observed[tile].size() - first;
    four = 0;
    for (int i = first; i < sb.observed[tile].size(); i++) four += sb.observed[tile][i].data[60];
    if (seen != 1 || four != 1)
      sb.fail($sformatf("%s: tile %0d sent %0d superprimitives, %0d of them with 4 hits, expected one of 4 hits",
                        label, tile, seen, four));
    if (seen > 0 && (!sb.observed[tile][first].data[61] || sb.observed[tile][first].data[62] != stream[0] ||
                     sb.observed[tile][first].data[16:0] != 17'(matched_time)))
      sb.fail($sformatf("%s: the superprimitive of tile %0d is not matched to the cluster of stream %0d at time %0d",
                        label, tile, stream, matched_time));
    if (sb.errors != errors_before) report_seen(tile, first, label);
    checkpoint(label);
  endtask

  // a test that follows another in the same run loads its configuration in a core reset
  task automatic restart(config_t c);
    core_reset_start();
    wait_cycles(6);
    configure(c);
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
    realign();
  endtask

  task automatic test_fifo_wait();
    config_t c;
    c = default_config();
    c.lag = 8;
    if (aligned) restart(c);
    else bring_up(c);
    wait_crossings(WINDOW_CROSSINGS + 1);
    fifo_wait_case(4, 1);

    // the RPC window is one crossing shorter, so its late age is also tried at LAG 6
    c.lag = 6;
    restart(c);
    fifo_wait_case(4, 0);
  endtask

  // first bc0 after a core reset while the config bus forms a product word

  // the timer leaves core reset three edges after the pin (two synchronizer stages and the
  // distribution stage), so its free count shows cycle c of crossing n after edge 25 n + c + 3
  localparam int TIMER_RESET_EDGES = 3;

  // a core reset with every register at its default, committed before the reset ends; bc0 is high
  // at the given edge, counted from the first edge at which core_rst_n is high
  task automatic first_bc0_start(longint bc0_edge, output longint edge0, input bit stage = 0,
                                 input config_t staged = default_config());
    core_reset_start();
    wait_cycles(6);
    configure(default_config());
    // a set written and left uncommitted
    if (stage)
      for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
        if (region_of(address) == REGION_CONFIG && config_read(staged, address) != config_read(sb.shadow, address))
          write_register(address, config_read(staged, address));
    while (cycle - core_reset_fall < 16) @(posedge core_clk);
    core_release();
    while (release_edge < 0) @(posedge core_clk);
    // bc0 and a word are set at the edge before the one that takes them
    edge0 = release_edge - 1;
    bc0_cycle = edge0 + bc0_edge;
  endtask

  // the case's own sequence: DT hits of crossing 2 on stream 0 at given edges, and the one
  // superprimitive that they give with the products of VDRIFT 44734
  task automatic first_bc0_exact();
    string label;
    longint edge0;
    longint transfer_at[$];
    int unsigned hits[4] = '{32'hf4a00047, 32'h10a20047, 32'h18ac0047, 32'h80ae0047};
    int first;
    label = "first bc0 at edge 88, word 3 in hand";
    first_bc0_start(88, edge0);
    first = sb.observed[0].size();
    transfer_at = '{edge0 + 241, edge0 + 243, edge0 + 245, edge0 + 247};
    watched_dt = 0;
    dt_transfers.delete();
    foreach (hits[i]) st.send_hit(0, hits[i], transfer_at[i]);
    drain();
    watched_dt = -1;
    check_transfers(label, "DT", dt_transfers, transfer_at);
    if (sb.observed[0].size() - first != 1 || sb.observed[0][first].data != 64'h100006746ce00047) begin
      sb.fail($sformatf("%s: tile 0 sent %0d superprimitives, expected one, 0x100006746ce00047", label,
                        sb.observed[0].size() - first));
      report_seen(0, first, label);
    end
    checkpoint(label);
  endtask

  // in every crossing, one muon a tile through the wires of cells c, c, c + 1 and c + 1, every hit at
  // one time, with the layer sets that use each product: all four layers (VP(4), VS(20)), layers 0 to
  // 2 or 1 to 3 (VP(12), VS(4)) and layers 0, 1 and 3 or 0, 2 and 3 (VP(28), VS(28))
  task automatic run_product_muons(longint first, int count);
    int layer_sets[5] = '{4'hF, 4'h7, 4'hE, 4'hB, 4'hD};
    for (longint s = first; s < first + count; s++) begin
      int time_value;
      int cell_number;
      int layers;
      wait_seq(s, 0);
      time_value = st.crossing_ahead(s) * 32 + 7;
      cell_number = 10 + 6 * int'(s % 18);
      for (int k = 0; k < TILES; k++) begin
        layers = layer_sets[(k + int'(s)) % 5];
        for (int i = 0; i < LAYERS; i++)
          if (layers[i]) st.send_hit(k, make_hit(time_value, i, cell_number + i / 2, 0), st.moment_of(s, time_value) + 2 + i);
      end
    end
  endtask

  // the first bc0 while the timer's free count shows the given cycle in the crossing of one product
  // word, of the first pass or of the second; muons follow from the first crossing in which the
  // feeders are ready until two passes after the end of the pass that holds the bc0
  task automatic first_bc0_case(int pass, int word, int position);
    string label;
    longint edge0;
    longint crossing;
    int errors_before;
    crossing = PASS_WORDS * pass + word;
    label = $sformatf("first bc0 in cycle %0d of the crossing of word %0d, pass %0d", position, word, pass + 1);
    errors_before = sb.errors;
    first_bc0_start(crossing * CYCLES_PER_CROSSING + position + TIMER_RESET_EDGES, edge0);
    wait_ready();
    run_product_muons(xing_seq, 2 * PASS_WORDS + 4);
    checkpoint(label);
    if (sb.errors != errors_before) $display("%s: %0d errors", label, sb.errors - errors_before);
  endtask

  // the first bc0 in the crossing in which the bus sends word 8

  // a commit made at the start of crossing 1 of the free count restarts the pass, whose word 0
  // then goes out in crossing 2 and word 8 in crossing 10
  localparam int COMMIT_CROSSING = 1;
  localparam int LATER_WORD8_CROSSING = COMMIT_CROSSING + PASS_WORDS;
  // with the bc0 before the send of word 8, the feeders go ready this many edges after the send
  // in the resumed crossing; with the bc0 after it, this many edges after the bc0's edge
  localparam int READY_AFTER_SEND = 3;
  localparam int READY_AFTER_BC0 = 4;

  // the case's own sequence: DT hits of crossing 1 on stream 0 at given edges, and the one
  // superprimitive that they give with the products of VDRIFT 44734
  task automatic word8_bc0_exact();
    string label;
    longint edge0;
    longint transfer_at[$];
    int unsigned hits[4] = '{32'hf0a00027, 32'h94a20027, 32'h48ac0027, 32'h54ae0027};
    int first;
    label = "first bc0 at edge 225, two cycles after word 8 of the first pass";
    first_bc0_start(225, edge0);
    first = sb.observed[0].size();
    transfer_at = '{edge0 + 353, edge0 + 355, edge0 + 357, edge0 + 359};
    watched_dt = 0;
    dt_transfers.delete();
    foreach (hits[i]) st.send_hit(0, hits[i], transfer_at[i]);
    drain();
    watched_dt = -1;
    check_transfers(label, "DT", dt_transfers, transfer_at);
    if (sb.observed[0].size() - first != 1 || sb.observed[0][first].data != 64'h100006746ce00027) begin
      sb.fail($sformatf("%s: tile 0 sent %0d superprimitives, expected one, 0x100006746ce00027", label,
                        sb.observed[0].size() - first));
      report_seen(0, first, label);
    end
    checkpoint(label);
  endtask

  // the first bc0 while the free count shows the given cycle of the crossing in which the bus
  // sends word 8: of the first pass, or of the pass that a commit in crossing 1 starts with another
  // set. Muons follow from the first crossing in which the feeders are ready for a pass and four
  // crossings, and the edge at which the feeders go ready shows that the case is as planned.
  task automatic word8_bc0_case(bit later, int position);
    string label;
    longint edge0;
    longint crossing;
    longint bc0_edge;
    longint send_edge;
    longint ready_edge;
    int errors_before;
    config_t other;
    other = standard_config();
    other.tmax = 470;
    other.vdrift = 47000;
    crossing = later ? LATER_WORD8_CROSSING : PASS_WORDS - 1;
    label = $sformatf("first bc0 in cycle %0d of the crossing of word 8, %s", position,
                      later ? "pass after a commit" : "first pass");
    errors_before = sb.errors;
    bc0_edge = crossing * CYCLES_PER_CROSSING + position + TIMER_RESET_EDGES;
    first_bc0_start(bc0_edge, edge0, later, other);
    if (later) begin
      while (cycle < edge0 + COMMIT_CROSSING * CYCLES_PER_CROSSING + TIMER_RESET_EDGES) @(posedge core_clk);
      commit();
      sb.commit_before_alignment();
    end
    wait_ready();
    // the load resumes the count at cycle 2 in the cycle after the bc0 is seen
    send_edge = position < 20 ? bc0_edge + 1 + 18 : crossing * CYCLES_PER_CROSSING + 20 + TIMER_RESET_EDGES;
    ready_edge = position < 20 ? send_edge + READY_AFTER_SEND : bc0_edge + READY_AFTER_BC0;
    if (ready_rise - edge0 != ready_edge)
      sb.fail($sformatf("test schedule: %s: feeders ready at edge %0d, planned %0d", label,
                        ready_rise - edge0, ready_edge));
    run_product_muons(xing_seq, PASS_WORDS + 4);
    checkpoint(label, 0);
    if (sb.errors != errors_before) $display("%s: %0d errors", label, sb.errors - errors_before);
  endtask

  // a bc0 out of place while the free count shows the given cycle of a crossing in which the bus
  // sends word 8. The bench's crossing begins in the cycle in which the timer shows cycle 1, and,
  // after an alignment in that crossing, the bus sends word 8 in the crossing of the alignment
  // (where the load came before the send) or nine after it, and in every ninth from there.
  task automatic word8_realign_case(int position);
    string label;
    longint target;
    longint ready_edge;
    int errors_before;
    label = $sformatf("bc0 out of place in cycle %0d of the crossing of word 8", position);
    errors_before = sb.errors;
    target = align_seq + PASS_WORDS * ((xing_seq + 3 - align_seq + PASS_WORDS - 1) / PASS_WORDS);
    bc0_cycle = st.cycle_of(target) + position - 1;
    while (cycle <= bc0_cycle) @(posedge core_clk);
    wait_ready();
    // the flush ends within the crossing, and the first pass whose word 0 follows it is whole
    // nine crossings on
    ready_edge = st.cycle_of(align_seq + PASS_WORDS) + 19 + READY_AFTER_SEND;
    if (ready_rise != ready_edge)
      sb.fail($sformatf("test schedule: %s: feeders ready at cycle %0d, planned %0d", label, ready_rise,
                        ready_edge));
    run_product_muons(xing_seq, PASS_WORDS + 4);
    checkpoint(label, 0);
    if (sb.errors != errors_before) $display("%s: %0d errors", label, sb.errors - errors_before);
  endtask

  task automatic test_first_bc0();
    int positions[6] = '{0, 5, 10, 14, 17, 19};
    if (!aligned) bring_up(default_config());
    first_bc0_exact();
    for (int pass = 0; pass < 2; pass++)
      for (int word = 3; word <= 8; word++)
        first_bc0_case(pass, word, positions[pass == 0 ? word - 3 : 8 - word]);
    word8_bc0_exact();
    for (int later = 0; later < 2; later++)
      for (int position = 0; position < CYCLES_PER_CROSSING; position++)
        word8_bc0_case(later, position);
    for (int position = 0; position < CYCLES_PER_CROSSING; position++) word8_realign_case(position);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "stall": test_stall();
      "burst": test_burst();
      "review": test_review();
      "commit": test_commit();
      "orbit": test_orbit();
      "rpc": test_rpc();
      "axi": test_axi();
      "random": test_random();
      "fitted": test_fitted();
      "fifo_wait": test_fifo_wait();
      "first_bc0": test_first_bc0();
      default: sb.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    bc0 = 0;
    dt_valid = 0;
    dt_data = 0;
    rpc_valid = 0;
    rpc_data = 0;
    sp_ready = 1;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    release_edge = -1;
    aligned = 0;
    xing_seq = 0;
    xing_num = 0;
    xing_cycle = 0;
    align_cycle = 0;
    align_seq = 0;
    bc0_cycle = -1;
    readers_running = 0;
    flush_until = 0;
    flush_cycle = -1;
    last_hit_cycle = -100;
    core_reset_fall = 0;
    core_release_cycle = 0;
    not_ready_since = -1;
    ready_rise = -1;
    ready_earliest = -1;
    ready_latest = -1;
    sp_ready_mode = 1;
    sp_ready_percent = 100;
    sp_valid_first = 0;
    sp_wait_cycles = 0;
    sp_held = 0;
    sp_held_previous = 0;
    burst_phase = 0;
    axi_aw_position = 0;
    watched_dt = -1;
    watched_rpc = -1;
    hits_transferred = 0;
    last_sp_tile = TILES - 1;
    record_order = 0;
    checkpoints = 0;
    for (int k = 0; k < TILES; k++) tile_sp_count[k] = 0;
    sb = new();
    st = new(sb);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s seed %0d", test_name, seed);

    // a run may name several tests, separated by commas; only fifo_wait and first_bc0, which start
    // with a core reset of their own, can follow another
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    foreach (test_names[i]) begin
      if (i > 0 && test_names[i] != "fifo_wait" && test_names[i] != "first_bc0") begin
        sb.fail($sformatf("test %s cannot follow another test", test_names[i]));
        break;
      end
      run_test(test_names[i]);
    end
    if (checkpoints == 0) sb.fail("the test reached no checkpoint");
    $display("%0d hits, %0d superprimitives, %0d checkpoints, %0d cycles", hits_transferred,
             tile_sp_count.sum(), checkpoints, cycle);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", sb.errors);
    $finish;
  end

endmodule
