`timescale 1ns/1ps
module fit_tile_tb;
  import spb_model_pkg::*;

  localparam int BUDGET = 75;
  localparam int RESET_CYCLES = 16;
  localparam int WINDOW_SPAN = 19;
  localparam int WINDOW_LIMIT = 15;
  localparam int GEOMETRY_TMAX = 492;

  // a take lands within the 15 cycles of a busy bank plus the input and take registers
  localparam int LAND = 20;

  logic        core_clk;
  logic        core_rst_n;
  logic        hit_valid;
  logic        hit_end;
  logic [25:0] hit_data;
  logic        seg_valid;
  logic        seg_ready;
  logic [61:0] seg_data;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [16:0] cfg_data;
  logic        xing_strobe;
  logic        stat_valid;
  logic [7:0]  stat_hypotheses;
  logic [15:0] stat_drop4;
  logic [15:0] stat_drop3;
  logic [4:0]  stat_overflow;
  logic        stat_queue_drop;
  logic        stat_segment;
  logic [1:0]  scan_out;

  fit_tile dut (
    .core_clk,
    .core_rst_n,
    .hit_valid,
    .hit_end,
    .hit_data,
    .seg_valid,
    .seg_ready,
    .seg_data,
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .xing_strobe,
    .stat_valid,
    .stat_hypotheses,
    .stat_drop4,
    .stat_drop3,
    .stat_overflow,
    .stat_queue_drop,
    .stat_segment,
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out
  );

  // clock and watchdog
  real   period_ns;
  string test_name;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    #(limit * period_ns);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", limit, test_name);
    $error("watchdog");
    $finish;
  end

  // batches and their judgement

  class batch_record;
    longint        seq;
    int            crossing;
    longint        marker_edge;
    int unsigned   words[$];
    batch_result   result;
  endclass

  class decision;
    batch_record b;
    longint      report_edge;
    bit          found;
    bit          queued;
    int          candidates[$];
  endclass

  tile_set_t     sets[$];
  longint        take_edges[$];
  batch_record   unreported[$];
  decision       undecided[$];
  decision       awaiting[$];
  logic [61:0]   delivered[$];

  int     errors;
  int     reports;
  int     segments;
  int     set_checks;
  int     open_decisions;
  int     queue_drops;
  longint edge_count;
  longint reset_edge;
  longint ready_high_since;
  int     floor_set;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  function automatic string describe(logic [61:0] w);
    return $sformatf("t0=%0d pos=%0d slope=%0d chi2=%0d four=%0d", w[16:0], $signed(w[32:17]),
                     $signed(w[44:33]), w[60:45], w[61]);
  endfunction

  function automatic segment_t best_of(batch_record b, int index);
    return b.result.best(sets[index]);
  endfunction

  // the set in force for a crossing is the newest one taken before its first row, which follows
  // its end marker; takes after its report are too late
  function automatic void judge_report(longint report_edge);
    decision     d;
    batch_record b;
    int          low;
    int          high;
    b = unreported.pop_front();
    d = new();
    d.b = b;
    d.report_edge = report_edge;
    d.found = stat_segment || stat_queue_drop;
    d.queued = stat_segment;
    reports++;

    if (stat_hypotheses !== 8'(b.result.evaluated) || stat_drop4 !== 16'(b.result.drop4) ||
        stat_drop3 !== 16'(b.result.drop3) || stat_overflow !== 5'(b.result.overflow))
      fail($sformatf("crossing %0d (batch %0d, %0d hits): statistics %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d",
                     b.crossing, b.seq, b.words.size(), stat_hypotheses, stat_drop4, stat_drop3,
                     stat_overflow, b.result.evaluated, b.result.drop4, b.result.drop3, b.result.overflow));
    if (stat_segment && stat_queue_drop)
      fail($sformatf("crossing %0d: segment both queued and dropped", b.crossing));
    if (stat_queue_drop) begin
      queue_drops++;
      if (ready_high_since + 100 < report_edge)
        fail($sformatf("crossing %0d: segment dropped at a queue that was drained every cycle", b.crossing));
    end

    low = -1;
    high = -1;
    foreach (take_edges[i]) begin
      if (take_edges[i] + LAND <= b.marker_edge) low = i;
      if (take_edges[i] < report_edge) high = i;
    end
    if (low < floor_set) low = floor_set;
    if (low < 0) low = 0;
    for (int i = low; i <= high; i++)
      if (best_of(b, i).valid == d.found) d.candidates.push_back(i);
    if (d.candidates.size() == 0)
      fail($sformatf("crossing %0d: %s, which no set from %0d to %0d gives", b.crossing,
                     d.found ? "a segment" : "no segment", low, high));
    undecided.push_back(d);
    if (d.queued) awaiting.push_back(d);
  endfunction

  function automatic void match_segments();
    while (awaiting.size() > 0 && delivered.size() > 0) begin
      decision     d;
      logic [61:0] w;
      int          kept[$];
      d = awaiting.pop_front();
      w = delivered.pop_front();
      segments++;
      foreach (d.candidates[i])
        if (pack_segment(best_of(d.b, d.candidates[i])) === w) kept.push_back(d.candidates[i]);
      if (kept.size() == 0 && d.candidates.size() > 0)
        fail($sformatf("crossing %0d: segment %s, expected %s (set %0d)", d.b.crossing, describe(w),
                       describe(pack_segment(best_of(d.b, d.candidates[0]))), d.candidates[0]));
      if (d.candidates.size() > 1) open_decisions++;
      d.candidates = kept;
      d.queued = 0;
    end
  endfunction

  // sets move forward in crossing order
  function automatic void settle();
    while (undecided.size() > 0 && !undecided[0].queued) begin
      decision d;
      d = undecided.pop_front();
      set_checks++;
      if (d.candidates.size() > 0 && d.candidates[0] > floor_set) floor_set = d.candidates[0];
    end
  endfunction

  // outputs, sampled before each rising edge
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (edge_count >= reset_edge + 2 && (stat_valid !== 1'b0 || seg_valid !== 1'b0))
        fail($sformatf("stat_valid %b, seg_valid %b %0d cycles into reset", stat_valid, seg_valid,
                       edge_count - reset_edge));
    end else if (edge_count >= reset_edge + 2) begin
      if ($isunknown(stat_valid) || $isunknown(seg_valid))
        fail("unknown stat_valid or seg_valid after reset");
      if (seg_valid && seg_ready) delivered.push_back(seg_data);
      if (stat_valid === 1'b1) begin
        if (unreported.size() == 0) fail("a report with no batch outstanding");
        else judge_report(edge_count);
      end
      match_segments();
      settle();
    end
    if (seg_ready !== 1'b1) ready_high_since = edge_count + 1;
    edge_count = edge_count + 1;
  end

  // stimulus of one episode, built ahead: per-cycle inputs and the model's batches

  int unsigned hit_kind[longint];
  int unsigned hit_word[longint];
  int unsigned cfg_word[longint];
  bit          stall[longint];
  longint      strobe_edges[$];
  tile_set_t   planned_sets[$];
  longint      planned_takes[$];
  batch_record planned[$];
  int          occupancy[$][4];
  int          capacity[$];

  function automatic tile_set_t make_set(int tmax, int chi2_cut, int wire_offset);
    config_t c;
    c = default_config();
    c.tmax = tmax;
    c.vdrift = (336 * 65536 + tmax / 2) / tmax;
    c.chi2_cut = chi2_cut;
    c.wire_offset[0] = wire_offset;
    return tile_set_of(c, 0);
  endfunction

  // offsets that keep most regions clear of the position's saturation
  function automatic int random_offset();
    return int'($urandom_range(0, 16000)) - 24000;
  endfunction

  function automatic tile_set_t random_set();
    int tmax;
    int cut;
    tmax = $urandom_range(430, 540);
    case ($urandom_range(0, 3))
      0: cut = 65535;
      1: cut = $urandom_range(2000, 20000);
      2: cut = $urandom_range(50, 600);
      default: cut = $urandom_range(0, 20);
    endcase
    return make_set(tmax, cut, random_offset());
  endfunction

  function automatic int unsigned set_word(tile_set_t s, int address);
    case (address)
      0: return 32'(s.tmax);
      1: return 32'(s.chi2_cut);
      2: return 32'(s.wire_offset) & 32'hffff;
      3: return 32'(s.vp4);
      4: return 32'(s.vp12);
      5: return 32'(s.vp28);
      6: return 32'(s.vs4);
      7: return 32'(s.vs20);
      default: return 32'(s.vs28);
    endcase
  endfunction

  // words 0 to 8 from the given cycle, spaced by step; the take follows at the next strobe
  function automatic void plan_pass(tile_set_t s, longint first, int step);
    longint last;
    for (int a = 0; a < PASS_WORDS; a++) cfg_word[first + a * step] = (a << 17) | set_word(s, a);
    last = first + (PASS_WORDS - 1) * step;
    foreach (strobe_edges[i])
      if (strobe_edges[i] > last + 1) begin
        int place;
        place = planned_takes.size();
        while (place > 0 && planned_takes[place - 1] > strobe_edges[i]) place--;
        planned_sets.insert(place, s);
        planned_takes.insert(place, strobe_edges[i]);
        break;
      end
  endfunction

  function automatic bit room(int batch, int layer);
    for (int w = batch - WINDOW_SPAN + 1; w <= batch; w++) begin
      int total;
      total = 0;
      for (int u = w; u < w + WINDOW_SPAN; u++)
        if (u >= 0 && u < occupancy.size()) total += occupancy[u][layer];
      if (total + 1 > WINDOW_LIMIT) return 0;
    end
    return 1;
  endfunction

  // a straight track through the given layers, its hits in the batches of their drift times
  function automatic void add_track(int batch, longint x0, int slope, int phase, int layers);
    for (int i = 0; i < LAYERS; i++) begin
      longint x;
      longint wire_position;
      int     cell_number;
      int     drift;
      int     total;
      int     target;
      if (!layers[i]) continue;
      x = x0 + longint'(slope) * (2 * i - 3);
      cell_number = nearest_cell(x, i, GEOMETRY_TMAX);
      if (cell_number < 0 || cell_number > 127) continue;
      wire_position = longint'(2 * cell_number + i % 2) * GEOMETRY_TMAX;
      drift = int'((x > wire_position) ? x - wire_position : wire_position - x);
      if (drift >= GEOMETRY_TMAX) drift = GEOMETRY_TMAX - 1;
      total = phase + drift;
      target = batch + total / 32;
      if (target >= planned.size() || planned[target].words.size() >= capacity[target] || !room(target, i))
        continue;
      occupancy[target][i]++;
      planned[target].words.push_back(make_hit(planned[target].crossing * 32 + total % 32, i, cell_number,
                                               $urandom_range(0, 63)));
    end
  endfunction

  // tracks spread over fourteen cell regions, so that few combinations meet and budgets vary
  function automatic longint region_x(int region);
    return longint'(2 * (6 + 9 * region)) * GEOMETRY_TMAX;
  endfunction

  function automatic void add_sparse_track(int batch);
    longint x0;
    x0 = region_x($urandom_range(0, 13)) + $urandom_range(0, 2 * GEOMETRY_TMAX) - GEOMETRY_TMAX;
    add_track(batch, x0, $urandom_range(0, 300) - 150, $urandom_range(0, 31), random_layers());
  endfunction

  // layer 0 right of its wire and layers 1 to 3 left: the track is hypothesis 1 of its combination,
  // whose anchor is the layer 3 hit of the given batch; the layer 2 hit comes two or three batches
  // earlier, so the anchor's batch gets the combination and its three 3-hit subsets alone
  function automatic void add_second_hypothesis_track(int batch, int region);
    int right;
    int left;
    int slope;
    int phase;
    int first;
    right = $urandom_range(32, 45);
    left = $urandom_range(32, 45);
    slope = (GEOMETRY_TMAX - left - right) / 2;
    phase = $urandom_range(0, 31);
    first = batch - (phase + 3 * GEOMETRY_TMAX - right - 6 * slope) / 32;
    if (first >= 0) add_track(first, region_x(region) + right + 3 * slope, slope, phase, 4'b1111);
  endfunction

  function automatic int random_layers();
    int skipped;
    if ($urandom_range(0, 2) == 0) return 4'b1111;
    skipped = $urandom_range(0, 3);
    return 4'b1111 & ~(1 << skipped);
  endfunction

  function automatic void new_plan(int batches, int first_crossing);
    hit_kind.delete();
    hit_word.delete();
    cfg_word.delete();
    stall.delete();
    strobe_edges.delete();
    planned_sets.delete();
    planned_takes.delete();
    planned.delete();
    occupancy.delete();
    capacity.delete();
    for (int k = 0; k < batches; k++) begin
      batch_record b;
      b = new();
      b.seq = k;
      b.crossing = modulo(longint'(first_crossing) + k, CROSSINGS_PER_ORBIT);
      planned.push_back(b);
      occupancy.push_back('{0, 0, 0, 0});
      capacity.push_back(16);
    end
  endfunction

  // markers and hits: each batch ends at its marker, its hits in the cycles just before
  function automatic void place_batches(longint markers[$]);
    tile_model model;
    model = new(BUDGET);
    foreach (planned[k]) begin
      planned[k].words.shuffle();
      planned[k].marker_edge = markers[k];
      foreach (planned[k].words[i]) begin
        hit_kind[markers[k] - planned[k].words.size() + i] = 1;
        hit_word[markers[k] - planned[k].words.size() + i] = planned[k].words[i];
      end
      hit_kind[markers[k]] = 2;
      hit_word[markers[k]] = 32'(planned[k].crossing);
      planned[k].result = model.take_batch(planned[k].seq, planned[k].crossing, planned[k].words);
      if (planned[k].result.overflow != 0) fail($sformatf("the plan overflows the window in batch %0d", k));
    end
  endfunction

  // driving

  task automatic idle_inputs();
    hit_valid = 1'b0;
    hit_end = 1'b0;
    hit_data = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    xing_strobe = 1'b0;
  endtask

  task automatic hold_reset(int cycles);
    @(negedge core_clk);
    idle_inputs();
    if (core_rst_n !== 1'b0) begin
      core_rst_n = 1'b0;
      reset_edge = edge_count;
      foreach (unreported[i])
        if (unreported[i].marker_edge + 200 < edge_count)
          fail($sformatf("crossing %0d (marker at edge %0d) was never reported", unreported[i].crossing,
                         unreported[i].marker_edge));
      if (delivered.size() > 0) fail($sformatf("%0d segments without a report", delivered.size()));
      unreported.delete();
      undecided.delete();
      awaiting.delete();
      delivered.delete();
    end
    repeat (cycles) @(negedge core_clk);
  endtask

  // runs the plan from the edge after release; the plan's times count from that edge
  task automatic run_plan(longint span, longint reset_at);
    longint origin;
    int     next_batch;
    int     next_take;
    @(negedge core_clk);
    idle_inputs();
    core_rst_n = 1'b1;
    origin = edge_count;
    sets.delete();
    take_edges.delete();
    floor_set = 0;
    foreach (planned_takes[i]) begin
      sets.push_back(planned_sets[i]);
      take_edges.push_back(origin + planned_takes[i]);
    end
    foreach (planned[k]) planned[k].marker_edge += origin;
    next_batch = 0;
    for (longint t = 0; t < span; t++) begin
      if (t == reset_at) begin
        hold_reset(RESET_CYCLES);
        return;
      end
      idle_inputs();
      foreach (strobe_edges[i]) if (strobe_edges[i] == t) xing_strobe = 1'b1;
      if (cfg_word.exists(t)) begin
        cfg_addr = cfg_word[t][20:17];
        cfg_data = cfg_word[t][16:0];
        cfg_valid = 1'b1;
      end
      if (hit_kind.exists(t)) begin
        hit_valid = (hit_kind[t] == 1);
        hit_end = (hit_kind[t] == 2);
        hit_data = hit_word[t][25:0];
        if (hit_kind[t] == 2) begin
          unreported.push_back(planned[next_batch]);
          next_batch++;
        end
      end
      seg_ready = !stall.exists(t);
      @(negedge core_clk);
    end
    hold_reset(RESET_CYCLES);
  endtask

  // tests

  // sparse tracks, markers alternately late and early in the crossing, takes alone and in pairs
  // one crossing apart, a pass of one word a crossing, a segment port held off long enough to fill the queue, and a reset while
  // reports are in flight
  task automatic takes_test();
    int pass_strobes[5] = '{12, 13, 26, 27, 32};
    for (int e = 0; e < 25; e++) begin
      int     batches;
      int     phase[2];
      longint markers[$];
      batches = 40;
      phase[0] = 12 + (e * 7) % 13;
      phase[1] = 4 + (e * 3) % 5;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        markers.push_back(strobe_edges[k + 1] + phase[k % 2]);
        capacity[k] = phase[k % 2];
      end
      plan_pass(random_set(), 7, 1);
      foreach (planned[k])
        if (k >= 2 && k < batches - 6) begin
          if ($urandom_range(0, 9) < 5) add_sparse_track(k);
          if (k % 2 == 1 && $urandom_range(0, 2) == 0) add_second_hypothesis_track(k, $urandom_range(0, 13));
        end
      foreach (pass_strobes[i]) plan_pass(random_set(), strobe_edges[pass_strobes[i]] + 2, 1);
      plan_pass(random_set(), strobe_edges[14] + 2, 25);
      if (e % 4 == 3)
        for (longint t = strobe_edges[16]; t < strobe_edges[30]; t++) stall[t] = 1;
      place_batches(markers);
      run_plan(markers[batches - 1] + 60, markers[batches - 4] + e);
    end
  endtask

  // pairs of crossings whose boundary falls inside a row of lanes: one of 40 hypotheses with its
  // marker late in its crossing, then one with its marker early, each from a lone track in a region
  // of its own; a take falls while the first is issued, and sets alternate between a strict and a
  // loose chi-square cut
  task automatic rows_test();
    for (int e = 0; e < 35; e++) begin
      int     batches;
      int     late;
      int     early;
      int     region;
      longint markers[$];
      batches = 48;
      late = 13 + e % 7;
      early = 1 + e / 7;
      region = 0;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        int phase;
        phase = (k % 4 == 0) ? late : ((k % 4 == 1) ? early : 12);
        markers.push_back(strobe_edges[k + 1] + phase);
        capacity[k] = phase;
      end
      plan_pass(random_set(), 7, 1);
      for (int k = 8; k + 8 < batches; k += 4) begin
        add_second_hypothesis_track(k, region);
        add_second_hypothesis_track(k + 1, (region + 1) % 14);
        region = (region + 2) % 14;
        plan_pass(make_set($urandom_range(0, 1) ? $urandom_range(430, 480) : $urandom_range(505, 540),
                           (k % 8 == 0) ? 65535 : $urandom_range(0, 20), random_offset()),
                  strobe_edges[k + 1] + 2, 1);
      end
      place_batches(markers);
      run_plan(markers[batches - 1] + 60, markers[batches - 4] + e % 25);
    end
  endtask

  initial begin
    test_name = "takes";
    void'($value$plusargs("test=%s", test_name));
    edge_count = 0;
    reset_edge = 0;
    ready_high_since = 0;
    core_rst_n = 1'b0;
    seg_ready = 1'b1;
    idle_inputs();
    repeat (RESET_CYCLES) @(negedge core_clk);

    case (test_name)
      "takes": takes_test();
      "rows": rows_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d reports, %0d segments, %0d set decisions (%0d open between two sets), %0d queue drops",
             test_name, reports, segments, set_checks, open_decisions, queue_drops);
    if (reports < 100 || segments < 20) fail("too few reports or segments to judge the tile");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("tile bench failed");
    end
    $finish;
  end

endmodule
