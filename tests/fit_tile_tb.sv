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

  // from a marker whose batch starts at once to its first row of hypotheses, less the two
  // cycles of the strobe's input and take registers
  localparam int BANK_ROW = 8;

  // a full budget, the lanes, four candidates and eight releases take about 75 cycles after the
  // marker; a stopped clock shows as a report that waits for the next batch
  localparam int REPORT_LIMIT = 100;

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
  logic [3:0]  stat_queue_drop;
  logic [3:0]  stat_segment;
  logic [7:0]  stat_slot_full;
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
    .stat_slot_full,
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
    bit            ordered;
    int unsigned   words[$];
    batch_result   result;
  endclass

  // one reading of the sets that the batches so far were fitted with: the table it leaves and
  // the segments it has released but the port has not yet delivered
  class reading;
    crossing_table crossings;
    int            floor_set;
    int            matched;
    segment_t      pending[$];
    bit            droppable[$];
    longint        not_before[$];
    string         trouble;

    function new();
      crossings = new();
      floor_set = 0;
      matched = 0;
      trouble = "";
    endfunction

    function reading copy();
      reading other;
      other = new();
      other.crossings = crossings.copy();
      other.floor_set = floor_set;
      other.matched = matched;
      other.pending = pending;
      other.droppable = droppable;
      other.not_before = not_before;
      return other;
    endfunction

    function string signature();
      string text;
      text = $sformatf("%0d/%0d/%s", floor_set, matched, crossings.signature());
      foreach (pending[i]) text = {text, $sformatf("|%0h%0d", pack_segment(pending[i]), droppable[i])};
      return text;
    endfunction
  endclass

  tile_set_t     sets[$];
  longint        take_edges[$];
  batch_record   unreported[$];
  reading        readings[$];
  logic [61:0]   delivered[$];
  longint        delivered_edge[$];
  longint        delivered_base;

  int     errors;
  int     reports;
  int     segments;
  int     open_reports;
  int     most_readings;
  int     queue_drops;
  int     turned_away;
  longint edge_count;
  longint reset_edge;
  longint ready_high_since;
  longint last_report_edge;
  longint hypotheses_total[longint];
  longint report_edge_of[longint];
  int     releases_of[longint];
  int     fitted_count[int];
  bit     show_segments;
  longint slowest_report;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  function automatic string describe(logic [61:0] w);
    return $sformatf("fitted=%0d t0=%0d pos=%0d slope=%0d chi2=%0d four=%0d", w[16:5], w[16:0],
                     $signed(w[32:17]), $signed(w[44:33]), w[60:45], w[61]);
  endfunction

  function automatic void restart_readings();
    reading w;
    w = new();
    readings.delete();
    readings.push_back(w);
  endfunction

  // a batch's candidates enter the table, then every entry 16 or more crossings back leaves it
  function automatic reading advance(reading from, batch_record b, int set_index, output int turned,
                                   output int released);
    reading   w;
    segment_t list[$];
    segment_t out[$];
    w = from.copy();
    w.floor_set = set_index;
    b.result.candidates(sets[set_index], list);
    turned = 0;
    foreach (list[i]) if (!w.crossings.insert(list[i], b.seq)) turned++;
    w.crossings.release_after(b.crossing, out);
    released = out.size();
    // a report that says every release was dropped leaves nothing to deliver
    if (stat_segment != 0)
      foreach (out[i]) begin
        w.pending.push_back(out[i]);
        w.droppable.push_back(stat_queue_drop != 0);
        w.not_before.push_back(last_report_edge);
      end
    return w;
  endfunction

  // the delivered segments that a reading has not yet accounted for, in order
  function automatic void match_reading(reading w);
    while (w.trouble == "" && w.matched < delivered_base + delivered.size() && w.pending.size() > 0) begin
      logic [61:0] got;
      longint      at;
      got = delivered[w.matched - delivered_base];
      at = delivered_edge[w.matched - delivered_base];
      if (pack_segment(w.pending[0]) === got && at > w.not_before[0]) begin
        w.matched++;
        void'(w.pending.pop_front());
        void'(w.droppable.pop_front());
        void'(w.not_before.pop_front());
      end else if (w.droppable[0]) begin
        void'(w.pending.pop_front());
        void'(w.droppable.pop_front());
        void'(w.not_before.pop_front());
      end else if (pack_segment(w.pending[0]) === got)
        w.trouble = $sformatf("segment %s delivered at edge %0d, before the batch that releases it had drained",
                              describe(got), at);
      else
        w.trouble = $sformatf("segment %s, expected %s", describe(got), describe(pack_segment(w.pending[0])));
    end
  endfunction

  // readings that disagree with the port drop out; when none is left, the first one's complaint is
  // reported and it goes on from the delivered segment
  function automatic void match_segments(longint overdue_edge);
    reading kept[$];
    reading first;
    first = readings[0];
    foreach (readings[i]) begin
      match_reading(readings[i]);
      if (readings[i].trouble == "" && readings[i].matched < delivered_base + delivered.size() &&
          delivered_edge[readings[i].matched - delivered_base] < overdue_edge)
        readings[i].trouble = $sformatf("segment %s delivered at edge %0d, which no release gave",
                                        describe(delivered[readings[i].matched - delivered_base]),
                                        delivered_edge[readings[i].matched - delivered_base]);
      if (readings[i].trouble == "") kept.push_back(readings[i]);
    end
    if (kept.size() == 0) begin
      fail(first.trouble);
      first.trouble = "";
      first.pending.delete();
      first.droppable.delete();
      first.not_before.delete();
      first.matched = delivered_base + delivered.size();
      kept.push_back(first);
    end
    readings = kept;
    begin
      longint least;
      least = readings[0].matched;
      foreach (readings[i]) if (readings[i].matched < least) least = readings[i].matched;
      while (delivered_base < least) begin
        void'(delivered.pop_front());
        void'(delivered_edge.pop_front());
        delivered_base++;
      end
    end
  endfunction

  // the set in force for a crossing is the newest one taken before its first row, which follows
  // its end marker; takes after its report are too late
  function automatic void judge_report(longint report_edge);
    batch_record b;
    reading      next[$];
    string       seen[string];
    string       complaint;
    int          low;
    int          high;
    b = unreported.pop_front();
    reports++;
    if (report_edge - b.marker_edge > slowest_report) slowest_report = report_edge - b.marker_edge;
    hypotheses_total[b.seq] = stat_hypotheses;
    report_edge_of[b.seq] = report_edge;
    releases_of[b.seq] = int'(stat_segment) + int'(stat_queue_drop);

    if (stat_hypotheses !== 8'(b.result.evaluated) || stat_drop4 !== 16'(b.result.drop4) ||
        stat_drop3 !== 16'(b.result.drop3) || stat_overflow !== 5'(b.result.overflow))
      fail($sformatf("crossing %0d (batch %0d, %0d hits): statistics %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d",
                     b.crossing, b.seq, b.words.size(), stat_hypotheses, stat_drop4, stat_drop3,
                     stat_overflow, b.result.evaluated, b.result.drop4, b.result.drop3, b.result.overflow));
    if ($isunknown({stat_segment, stat_queue_drop, stat_slot_full}))
      fail($sformatf("crossing %0d: unknown report bits", b.crossing));
    if (stat_queue_drop != 0) begin
      queue_drops += stat_queue_drop;
      if (ready_high_since + 100 < report_edge)
        fail($sformatf("crossing %0d: segment dropped at a queue that was drained every cycle", b.crossing));
    end
    turned_away += stat_slot_full;

    low = -1;
    high = -1;
    foreach (take_edges[i]) begin
      if (take_edges[i] + LAND <= b.marker_edge) low = i;
      if (take_edges[i] < report_edge) high = i;
    end
    if (low < 0) low = 0;

    complaint = "";
    foreach (readings[w])
      for (int i = (low > readings[w].floor_set) ? low : readings[w].floor_set; i <= high; i++) begin
        reading n;
        int     turned;
        int     released;
        string  key;
        n = advance(readings[w], b, i, turned, released);
        if (stat_slot_full !== 8'(turned)) begin
          if (complaint == "")
            complaint = $sformatf("slot_full %0d, expected %0d (set %0d)", stat_slot_full, turned, i);
          continue;
        end
        // each release is counted once, as delivered or as dropped at a full queue
        if (int'(stat_segment) + int'(stat_queue_drop) != released) begin
          if (complaint == "")
            complaint = $sformatf("segment %0d and queue drop %0d, expected %0d releases (set %0d)", stat_segment,
                                  stat_queue_drop, released, i);
          continue;
        end
        key = n.signature();
        if (seen.exists(key)) continue;
        seen[key] = "";
        next.push_back(n);
      end
    if (next.size() == 0) begin
      int turned;
      int released;
      if (complaint == "") complaint = $sformatf("no set from %0d to %0d", low, high);
      fail($sformatf("crossing %0d (batch %0d): %s", b.crossing, b.seq, complaint));
      next.push_back(advance(readings[0], b, (low > readings[0].floor_set) ? low : readings[0].floor_set, turned,
                             released));
    end
    readings = next;
    if (readings.size() > 1) open_reports++;
    if (readings.size() > most_readings) most_readings = readings.size();
    if (readings.size() > 1024) begin
      fail($sformatf("crossing %0d: %0d readings of the sets left open", b.crossing, readings.size()));
      readings = '{readings[0]};
    end
    match_segments(last_report_edge - 2);
    last_report_edge = report_edge;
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
      if (seg_valid && seg_ready) begin
        delivered.push_back(seg_data);
        delivered_edge.push_back(edge_count);
        segments++;
        if (show_segments) $display("%s: segment %s at edge %0d", test_name, describe(seg_data), edge_count);
        if (!$isunknown(seg_data[16:5])) begin
          if (!fitted_count.exists(int'(seg_data[16:5]))) fitted_count[int'(seg_data[16:5])] = 0;
          fitted_count[int'(seg_data[16:5])]++;
        end
      end
      if (stat_valid === 1'b1) begin
        if (unreported.size() == 0) fail("a report with no batch outstanding");
        else judge_report(edge_count);
      end
      if (unreported.size() > 0 && edge_count == unreported[0].marker_edge + REPORT_LIMIT)
        fail($sformatf("crossing %0d not reported %0d cycles after its marker", unreported[0].crossing,
                       REPORT_LIMIT));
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

  function automatic bit room(int batch, int layer, int limit = WINDOW_LIMIT);
    for (int w = batch - WINDOW_SPAN + 1; w <= batch; w++) begin
      int total;
      total = 0;
      for (int u = w; u < w + WINDOW_SPAN; u++)
        if (u >= 0 && u < occupancy.size()) total += occupancy[u][layer];
      if (total + 1 > limit) return 0;
    end
    return 1;
  endfunction

  // a straight track through the given layers, its hits in the batches of their drift times
  function automatic void add_track(int batch, longint x0, int slope, int phase, int layers, int anchor = -1);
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
      if (target >= planned.size() || planned[target].words.size() >= capacity[target] ||
          !room(target, i, (anchor < 0 || i == anchor) ? WINDOW_LIMIT : WINDOW_LIMIT - 3))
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
  // earlier, so the anchor's batch gets the combination and its three 3-hit subsets alone; without
  // layer 1 or 2 the track stays hypothesis 1 of a 3-hit combination
  function automatic void add_second_hypothesis_track(int batch, int region, int layers = 4'b1111);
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
    if (first >= 0) add_track(first, region_x(region) + right + 3 * slope, slope, phase, layers);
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
      if (!planned[k].ordered) planned[k].words.shuffle();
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
      match_segments(edge_count);
      if (ready_high_since + 40 < edge_count && last_report_edge + 20 < edge_count)
        foreach (readings[0].pending[i])
          if (!readings[0].droppable[i]) begin
            fail($sformatf("segment %s released and never delivered", describe(pack_segment(readings[0].pending[i]))));
            break;
          end
      unreported.delete();
      delivered.delete();
      delivered_edge.delete();
      delivered_base = 0;
      restart_readings();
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
    restart_readings();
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
    for (int e = 0; e < 40; e++) begin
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
      run_plan(markers[batches - 1] + 160, markers[batches - 4] + e);
    end
  endtask

  // pairs of crossings whose boundary falls inside a row of lanes: one of 40 hypotheses with its
  // marker late in its crossing, then one with its marker early, each from a lone track in a region
  // of its own, the second one with three layers in every other episode and the first one too in
  // every fourth, so that the second batch starts in the row's last lane; a take falls while the
  // first is issued, and sets alternate between a strict and a loose chi-square cut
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
        add_second_hypothesis_track(k, region, (e % 4 == 3) ? 4'b1011 : 4'b1111);
        add_second_hypothesis_track(k + 1, (region + 1) % 14, (e % 2 == 1) ? 4'b1111 & ~(1 << (1 + k / 4 % 2)) : 4'b1111);
        region = (region + 2) % 14;
        plan_pass(make_set($urandom_range(0, 1) ? $urandom_range(430, 480) : $urandom_range(505, 540),
                           (k % 8 == 0) ? 65535 : $urandom_range(0, 20), random_offset()),
                  strobe_edges[k + 1] + 2, 1);
      end
      place_batches(markers);
      run_plan(markers[batches - 1] + 160, markers[batches - 4] + e % 25);
    end
  endtask

  // a strobe of its own after a pass, so that the take falls in a chosen cycle
  function automatic void add_strobe(longint at);
    int place;
    place = strobe_edges.size();
    while (place > 0 && strobe_edges[place - 1] > at) place--;
    strobe_edges.insert(place, at);
  endfunction

  // four takes around a pair of crossings of 40 hypotheses: the first set goes to a lone track,
  // the second to the pair's first crossing, whose marker comes late, and the third to the second
  // crossing, whose marker comes early so that it starts in the row that ends the first one; the
  // fourth take is swept across that row. The first crossing holds its bank until its merge, so
  // a take there must wait: a set that entered the bank as the marker is issued would reach the
  // merge of the first crossing, whose lanes fitted it with the second set
  task automatic banks_test();
    for (int e = 0; e < 16; e++) begin
      int     batches;
      int     lone;
      int     late;
      longint third;
      longint markers[$];
      batches = 40;
      lone = 8;
      late = 16;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int k = 0; k < batches; k++) begin
        int phase;
        phase = (k == late) ? 20 : ((k == late + 1) ? 2 : 12);
        markers.push_back(5 + 25 * (k + 1) + phase);
        capacity[k] = phase;
      end
      // near the pair only the takes' own strobes
      for (int j = 0; j < batches + 4; j++)
        if (5 + 25 * j < markers[late] - 15 || 5 + 25 * j > markers[late] + 45) strobe_edges.push_back(5 + 25 * j);
      plan_pass(random_set(), 7, 1);
      third = markers[late] + BANK_ROW + e / 2;
      add_strobe(markers[late] - 12);
      add_strobe(third);
      add_strobe(third + 12 + e % 2);
      plan_pass(make_set($urandom_range(430, 540), 65535, random_offset()), markers[late] - 23, 1);
      plan_pass(make_set($urandom_range(430, 540), 65535, random_offset()), third - 11, 1);
      plan_pass(make_set($urandom_range(430, 540), 65535, random_offset()), third + 1, 1);
      add_second_hypothesis_track(lone, 0);
      add_second_hypothesis_track(late, 3);
      add_second_hypothesis_track(late + 1, 7);
      place_batches(markers);
      run_plan(markers[batches - 1] + 160, -1);
    end
  endtask

  // full load: a three-layer muon in every crossing near cell 40, whose anchor layer lies close
  // to its wire so that every batch has an anchor of its own, while the window keeps room for it
  task automatic workload_test();
    int     batches;
    int     first;
    int     span;
    longint markers[$];
    longint sum;
    real    figure;
    batches = 72;
    first = 24;
    span = 30;
    new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
    for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
    for (int k = 0; k < batches; k++) begin
      markers.push_back(strobe_edges[k + 1] + 14);
      capacity[k] = 14;
    end
    plan_pass(make_set(GEOMETRY_TMAX, 65535, random_offset()), 7, 1);
    for (int k = 0; k < batches - 2; k++) begin
      int     missing;
      int     anchor;
      int     slope;
      longint x;
      missing = $urandom_range(0, 3);
      anchor = (missing + 1 + $urandom_range(0, 2)) % 4;
      for (int i = 0; i < 4 && (anchor == missing || !room(k, anchor)); i++) anchor = (anchor + 1) % 4;
      slope = $urandom_range(0, 80) - 40;
      x = longint'(2 * (40 + $urandom_range(0, 2) - 1) + anchor % 2) * GEOMETRY_TMAX + $urandom_range(0, 30) -
          15 - longint'(slope) * (2 * anchor - 3);
      add_track(k, x, slope, $urandom_range(0, 10), 4'b1111 & ~(1 << missing), anchor);
    end
    place_batches(markers);
    for (int k = first; k < first + span; k++)
      if (planned[k].result.total4 + planned[k].result.total3 < BUDGET)
        fail($sformatf("workload: batch %0d offers %0d hypotheses, under the budget", k,
                       planned[k].result.total4 + planned[k].result.total3));
    hypotheses_total.delete();
    run_plan(markers[batches - 1] + 160, -1);
    sum = 0;
    for (int k = first; k < first + span; k++) begin
      if (!hypotheses_total.exists(k)) fail($sformatf("workload: batch %0d was not reported", k));
      else sum += hypotheses_total[k];
    end
    figure = real'(sum) / span;
    $display("workload: %0.2f hypotheses a crossing over batches %0d to %0d, %0d candidates turned away by a full table",
             figure, first, first + span - 1, turned_away);
    if (figure < BUDGET) fail($sformatf("the tile evaluated %0.2f hypotheses a crossing under full load", figure));
    if (figure == real'(int'(figure))) $display("FIGURE hypotheses_per_crossing %0d", int'(figure));
    else $display("FIGURE hypotheses_per_crossing %0.2f", figure);
  endtask

  // the design review's case: muon A crosses at crossing F with drift times of 3, 12, 5 and 10
  // crossings, muon B at F + 4 with all four at 8, so that B's hits share batch F + 12 with A's
  // last hit, which arrives first; B lies six cells from A, in the next cell class and outside
  // A's combination window, and once more across the orbit's end. A's 3-hit subset of batch F + 10
  // keeps its lowest valid laterality, which is a wrong one and points to F + 1, so the model
  // expects a third segment there, a limit of the design
  task automatic fitted_test();
    int starts[2] = '{100, 3560};
    foreach (starts[e]) begin
      int     batches;
      int     a_crossing;
      int     b_crossing;
      longint markers[$];
      batches = 40;
      a_crossing = starts[e];
      b_crossing = modulo(longint'(a_crossing) + 4, CROSSINGS_PER_ORBIT);
      new_plan(batches, modulo(longint'(a_crossing) - 8, CROSSINGS_PER_ORBIT));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        markers.push_back(strobe_edges[k + 1] + 12);
        capacity[k] = 12;
      end
      plan_pass(make_set(GEOMETRY_TMAX, 65535, 0), 7, 1);
      add_track(8, longint'(24 * GEOMETRY_TMAX + 134), 16, 16, 4'b1111);
      add_track(12, longint'(36 * GEOMETRY_TMAX + 246), 0, 20, 4'b1111);
      planned[20].ordered = 1;
      place_batches(markers);
      fitted_count.delete();
      show_segments = 1;
      run_plan(markers[batches - 1] + 160, -1);
      show_segments = 0;
      foreach (fitted_count[f]) $display("fitted: crossing %0d got %0d segments", f, fitted_count[f]);
      for (int i = 0; i < 2; i++) begin
        int f;
        f = i ? b_crossing : a_crossing;
        if (!fitted_count.exists(f) || fitted_count[f] != 1)
          fail($sformatf("fitted crossing %0d: %0d segments, expected one", f,
                         fitted_count.exists(f) ? fitted_count[f] : 0));
      end
    end
  endtask

  // a muon in every crossing and a second one in a quarter of them, in cell regions of different
  // classes; in some episodes the marker numbers step back by 564 three times, so that the entries
  // left ahead of the new numbers are never due and the table fills, and in others they jump by
  // 1,000, so that every entry is due at once, while the segment port is held off; every other
  // episode pauses its markers for 150 cycles halfway
  task automatic table_test();
    for (int e = 0; e < 12; e++) begin
      int     batches;
      longint markers[$];
      batches = 48;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int k = 0; k < batches; k++) begin
        int jump;
        jump = 0;
        if (e % 3 == 1) jump = 3000 * ((k >= 12) + (k >= 20) + (k >= 28));
        if (e % 3 == 2 && k >= 30) jump = 1000;
        planned[k].crossing = modulo(longint'(planned[k].crossing) + jump, CROSSINGS_PER_ORBIT);
      end
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        markers.push_back(strobe_edges[k + 1] + 14 + ((e % 2 == 0 && k >= 24) ? 150 : 0));
        capacity[k] = 14;
      end
      plan_pass(make_set(GEOMETRY_TMAX, (e % 4 == 3) ? $urandom_range(0, 20) : 65535, random_offset()), 7, 1);
      if (e % 4 == 2) plan_pass(random_set(), strobe_edges[20] + 2, 1);
      for (int k = 0; k + 16 < batches; k++) begin
        int first_region;
        first_region = $urandom_range(0, 13);
        for (int m = 0; m < (($urandom_range(0, 3) == 0) ? 2 : 1); m++)
          add_track(k, region_x((first_region + 5 * m) % 14) + $urandom_range(0, 2 * GEOMETRY_TMAX) - GEOMETRY_TMAX,
                    $urandom_range(0, 200) - 100, $urandom_range(0, 31), random_layers());
      end
      if (e % 2 == 1)
        for (longint t = strobe_edges[20]; t < strobe_edges[40]; t++) stall[t] = 1;
      place_batches(markers);
      run_plan(markers[batches - 1] + 160, -1);
    end
  endtask

  // loose hits, up to five a batch crowded into twelve cells or up to three spread over 28, with
  // markers anywhere from early to late in their crossings and two takes an episode: enumerations
  // that step every layer's index, 3-hit passes, budgets cut in mid-combination and rows that hold
  // the ends of two batches
  task automatic dense_test();
    for (int e = 0; e < 16; e++) begin
      int     batches;
      int     base;
      longint markers[$];
      batches = 40;
      base = $urandom_range(0, 100);
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        int phase;
        phase = $urandom_range(4, 24);
        markers.push_back(strobe_edges[k + 1] + phase);
        capacity[k] = phase;
      end
      plan_pass(random_set(), 7, 1);
      plan_pass(random_set(), strobe_edges[$urandom_range(8, 16)] + 2, 1);
      plan_pass(random_set(), strobe_edges[$urandom_range(20, 30)] + 2, 1);
      for (int k = 0; k + 4 < batches; k++)
        for (int n = $urandom_range(1, (e % 2 == 0) ? 5 : 3); n > 0; n--) begin
          int layer;
          layer = $urandom_range(0, 3);
          if (planned[k].words.size() >= capacity[k] || !room(k, layer)) continue;
          occupancy[k][layer]++;
          planned[k].words.push_back(make_hit(planned[k].crossing * 32 + $urandom_range(0, 31), layer,
                                              base + $urandom_range(0, (e % 2 == 0) ? 11 : 27), $urandom_range(0, 63)));
        end
      place_batches(markers);
      run_plan(markers[batches - 1] + 160, (e % 3 == 2) ? markers[batches - 6] + e : -1);
    end
  endtask

  // a vertical track whose four hits share one batch, the layer 3 hit last; in one of layers 0
  // to 2 a hit within the anchor's reach comes earlier and a number of hits out of its reach come
  // between the track's own and the anchor, so that the former steps that layer's index from
  // position 14 - F to 15 - F of its partner mask, for each of the three layers and every F that
  // the batch's 16 hits allow
  task automatic steps_test();
    for (int layer = 0; layer < 3; layer++)
      for (int far = 0; far <= 12; far++) begin
        int     batches;
        int     home;
        longint markers[$];
        batches = 36;
        home = $urandom_range(8, 100);
        new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
        for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
        for (int k = 0; k < batches; k++) begin
          markers.push_back(strobe_edges[k + 1] + 24);
          capacity[k] = 24;
        end
        plan_pass(make_set(GEOMETRY_TMAX, 65535, random_offset()), 7, 1);
        planned[3].words.push_back(make_hit(planned[3].crossing * 32 + $urandom_range(0, 31), layer, home - 3,
                                            $urandom_range(0, 63)));
        add_track(8, longint'(2 * home) * GEOMETRY_TMAX + 246, 0, $urandom_range(10, 31), 4'b1111);
        for (int n = 0; n < far; n++)
          planned[16].words.insert(layer + 1, make_hit(planned[16].crossing * 32 + $urandom_range(0, 31), layer,
                                                       home + 12 + n % 4, $urandom_range(0, 63)));
        planned[16].ordered = 1;
        place_batches(markers);
        run_plan(markers[batches - 1] + 160, -1);
      end
  endtask

  function automatic void put_hit(int batch, int layer, int cell_number, int phase);
    occupancy[batch][layer]++;
    planned[batch].words.push_back(make_hit(planned[batch].crossing * 32 + phase, layer, cell_number,
                                            $urandom_range(0, 63)));
  endfunction

  // a straight track whose newest hit falls into the given batch, its hits in layer order
  function automatic void put_track(int newest, longint x0, int slope, int phase, int layers);
    int cell_number[LAYERS];
    int total[LAYERS];
    int latest;
    latest = 0;
    for (int i = 0; i < LAYERS; i++) begin
      longint x;
      longint wire_position;
      int     drift;
      if (!layers[i]) continue;
      x = x0 + longint'(slope) * (2 * i - 3);
      cell_number[i] = nearest_cell(x, i, GEOMETRY_TMAX);
      wire_position = longint'(2 * cell_number[i] + i % 2) * GEOMETRY_TMAX;
      drift = int'((x > wire_position) ? x - wire_position : wire_position - x);
      total[i] = phase + drift;
      if (total[i] > latest) latest = total[i];
    end
    for (int i = 0; i < LAYERS; i++)
      if (layers[i]) put_hit(newest - latest / 32 + total[i] / 32, i, cell_number[i], total[i] % 32);
  endfunction

  // a 3-hit track whose layer 1 hit lies at its wire and whose layer 3 hit, the anchor, lies at the
  // edge of the cell 16 batches later; thirteen lone hits fill layer 1's ring ahead of the partner,
  // and anchors with a 3-hit combination each arrive ahead of the track's in its batch, so that its
  // partners are found after the batch's first combinations were read
  task automatic window_test();
    for (int e = 0; e < 12; e++) begin
      int     batches;
      int     newest;
      int     home;
      longint wire_position;
      longint markers[$];
      batches = 30;
      newest = 20;
      home = 12 + e % 4;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        markers.push_back(strobe_edges[k + 1] + 24);
        capacity[k] = 24;
      end
      plan_pass(make_set(GEOMETRY_TMAX, 65535, random_offset()), 7, 1);
      for (int n = 0; n < 13; n++) put_hit(n / 4, 1, 124 - n % 4 * 40, $urandom_range(0, 31));
      put_hit(newest - 1, 0, home, $urandom_range(0, 31));
      put_hit(newest - 1, 1, home, $urandom_range(0, 31));
      for (int n = 0; n < 2 + e % 6; n++) put_hit(newest, 2, home, $urandom_range(0, 31));
      wire_position = longint'(2 * (96 + e % 8) + 1) * GEOMETRY_TMAX;
      put_track(newest, wire_position + 3 + 121, 121, 25 + e % 4, 4'b1110);
      planned[newest].ordered = 1;
      place_batches(markers);
      if (planned[newest].result.total3 != 8 * (3 + e % 6))
        fail($sformatf("window: batch %0d offers %0d 3-hit hypotheses", newest, planned[newest].result.total3));
      run_plan(markers[batches - 1] + 160, -1);
    end
  endtask

  // four 3-hit combinations of cell class 3 late in one crossing, and early in the next one a 3-hit
  // track of class 3 that is hypothesis 1 of its combination; the first batch ends in lane 1, so
  // that lane 0 takes hypothesis 1 in the cycle that its slots restart, while its class 3 slot
  // still holds a result of the first batch
  task automatic restart_test();
    int runs;
    int tried;
    runs = 0;
    tried = 0;
    for (int e = 0; e < 40 && runs < 12; e++) begin
      int     batches;
      int     heavy;
      bit     usable;
      longint markers[$];
      tile_set_t set;
      batches = 32;
      heavy = 20;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        int phase;
        phase = (k == heavy) ? 24 : ((k == heavy + 1) ? 1 : 12);
        markers.push_back(strobe_edges[k + 1] + phase);
        capacity[k] = phase;
      end
      set = make_set(GEOMETRY_TMAX, 65535, random_offset());
      plan_pass(set, 7, 1);
      for (int i = 0; i < 3; i++) put_hit(heavy - 12, i, 58 + $urandom_range(0, 3), $urandom_range(0, 31));
      put_track(heavy, longint'(2 * 60) * GEOMETRY_TMAX + $urandom_range(0, 400) - 200, $urandom_range(0, 100) - 50,
                $urandom_range(0, 31), 4'b0111);
      put_track(heavy + 1, longint'(2 * (88 + e % 6)) * GEOMETRY_TMAX + 40 + 3 * 150, 150, $urandom_range(0, 20),
                4'b0111);
      place_batches(markers);
      tried++;
      usable = planned[heavy].result.evaluated == 32 && planned[heavy + 1].result.evaluated == 8;
      if (usable) begin
        combination_t c;
        bit lane_zero;
        lane_zero = 0;
        foreach (planned[heavy].result.combinations[i]) begin
          c = planned[heavy].result.combinations[i];
          for (int k = 0; k < c.hypotheses; k++)
            if ((c.first_number + k) % 3 == 0 && fit_hypothesis(c, k, set, planned[heavy].crossing).valid) lane_zero = 1;
        end
        c = planned[heavy + 1].result.combinations[0];
        usable = lane_zero && fit_hypothesis(c, 1, set, planned[heavy + 1].crossing).valid;
      end
      if (!usable) continue;
      runs++;
      run_plan(markers[batches - 1] + 160, -1);
    end
    $display("restart: %0d episodes of the intended shape in %0d tried", runs, tried);
    if (runs < 12) fail($sformatf("restart: %0d episodes of the intended shape", runs));
  endtask

  // a crossing of four 3-hit combinations with its marker late, and early in the next crossing a
  // track of 40 hypotheses, which starts in the last lane of the row that ends the first batch.
  // The former keeps every lane busy across the boundary, so the second batch's marker leaves in
  // the row of its last hypotheses, and its report follows the first one's by the rows of both
  // batches less those of the first, and by the difference of their releases
  task automatic lanes_test();
    int runs;
    int tried;
    runs = 0;
    tried = 0;
    for (int e = 0; e < 40 && runs < 10; e++) begin
      int     batches;
      int     heavy;
      int     shared;
      int     expected;
      longint markers[$];
      batches = 32;
      heavy = 20;
      new_plan(batches, $urandom_range(0, CROSSINGS_PER_ORBIT - 1));
      for (int j = 0; j < batches + 4; j++) strobe_edges.push_back(5 + 25 * j);
      for (int k = 0; k < batches; k++) begin
        int phase;
        phase = (k == heavy) ? 24 : ((k == heavy + 1) ? 2 : 12);
        markers.push_back(strobe_edges[k + 1] + phase);
        capacity[k] = phase;
      end
      plan_pass(make_set(GEOMETRY_TMAX, 65535, random_offset()), 7, 1);
      for (int i = 0; i < 3; i++) put_hit(heavy - 12, i, 58 + $urandom_range(0, 3), $urandom_range(0, 31));
      put_track(heavy, longint'(2 * 60) * GEOMETRY_TMAX + $urandom_range(0, 400) - 200, $urandom_range(0, 100) - 50,
                $urandom_range(0, 31), 4'b0111);
      add_second_hypothesis_track(heavy + 1, 10);
      place_batches(markers);
      tried++;
      if (planned[heavy].result.evaluated != 32 || planned[heavy + 1].result.evaluated != 40) continue;
      runs++;
      report_edge_of.delete();
      releases_of.delete();
      run_plan(markers[batches - 1] + 160, -1);
      if (!report_edge_of.exists(heavy) || !report_edge_of.exists(heavy + 1)) begin
        fail($sformatf("lanes: batch %0d or %0d was not reported", heavy, heavy + 1));
        continue;
      end
      // a release takes a cycle, and a batch without one still takes one
      shared = planned[heavy].result.evaluated + planned[heavy + 1].result.evaluated;
      expected = (shared + 2) / 3 - (planned[heavy].result.evaluated + 2) / 3;
      expected += (releases_of[heavy + 1] > 1) ? releases_of[heavy + 1] : 1;
      expected -= (releases_of[heavy] > 1) ? releases_of[heavy] : 1;
      if (report_edge_of[heavy + 1] - report_edge_of[heavy] != expected)
        fail($sformatf("lanes: batch %0d reported %0d cycles after batch %0d, expected %0d", heavy + 1,
                       report_edge_of[heavy + 1] - report_edge_of[heavy], heavy, expected));
    end
    $display("lanes: %0d episodes of the intended shape in %0d tried", runs, tried);
    if (runs < 10) fail($sformatf("lanes: %0d episodes of the intended shape", runs));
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
      "banks": banks_test();
      "lanes": lanes_test();
      "workload": workload_test();
      "fitted": fitted_test();
      "table": table_test();
      "dense": dense_test();
      "steps": steps_test();
      "window": window_test();
      "restart": restart_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d reports, %0d segments, %0d reports open between sets (at most %0d readings), %0d queue drops, %0d turned away, slowest report %0d cycles after its marker",
             test_name, reports, segments, open_reports, most_readings, queue_drops, turned_away, slowest_report);
    if (reports < 60 || segments < 2) fail("too few reports or segments to judge the tile");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("tile bench failed");
    end
    $finish;
  end

endmodule
