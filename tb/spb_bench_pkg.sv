package spb_bench_pkg;
  import spb_model_pkg::*;

  localparam int DT_ACCEPTED = 0;
  localparam int DT_MASKED = 1;
  localparam int DT_DROP_FULL = 2;
  localparam int DT_DROP_LATE = 3;

  localparam int TILE_HYPOTHESES = 0;
  localparam int TILE_DROP_4HIT = 1;
  localparam int TILE_DROP_3HIT = 2;
  localparam int TILE_WINDOW_OVERFLOW = 3;
  localparam int TILE_QUEUE_DROP = 4;
  localparam int TILE_SEGMENTS = 5;
  localparam int TILE_SLOT_FULL = 6;
  localparam int TILE_FIELDS = 7;

  // arrival classes at the feeder
  localparam int ARRIVAL_ACCEPTED = 0;
  localparam int ARRIVAL_MASKED = 1;
  localparam int ARRIVAL_FULL = 2;
  localparam int ARRIVAL_LATE = 3;
  localparam int ARRIVAL_UNCERTAIN = 4;

  typedef struct {
    logic [63:0] data;
    longint cycle;
    longint seq;
    int phase_cycle;
    int match_window;
    int match_gain;
  } observed_t;

  typedef struct {
    longint lo;
    longint hi;
    tile_set_t sets[TILES];
  } transition_t;

  class raw_batch;
    longint seq;
    int crossing;
    longint issue;
    int unsigned hits[$];
    bit droppable;
    bit lossable;
    int options;
    tile_set_t sets[2];
    int transition;
    bit clear_before;
    batch_result result;
    segment_t candidates[2][$];
  endclass

  class dp_state;
    int batch;
    int seen;
    int drops;
    int switched;
    dp_state parent;
    int actions[$];
    int option;
    int overflow_low;
    int overflow_high;
    int slot_full;
    crossing_table table_state;
  endclass

  // one way of accounting for the segments that a batch released: 1 seen, 2 dropped, 3 lost
  class dp_branch;
    int seen;
    int drops;
    int low;
    int high;
    int actions[$];
  endclass

  class scoreboard;
    config_t active;
    config_t shadow;
    int lag;
    int budget;
    int errors;
    int printed;
    int uncertain;
    tile_model tiles[TILES];
    crossing_table tables[TILES];
    bit clear_next[TILES];
    tile_set_t in_force[TILES];
    transition_t transitions[$];
    int transition_count;
    raw_batch pending[TILES][$];
    observed_t observed[TILES][$];
    int unsigned dt_slots[longint][$];
    cluster_t rpc_slots[longint][$];
    longint stall_lo;
    longint stall_hi;
    longint stall_lo_cycle;
    longint uncertain_until;
    longint watch_lo;
    longint watch_hi;
    string short_batches[$];
    int held[TILES];
    bit checking_enabled;
    bit external[TILES];
    int unsigned external_words[TILES][$];
    int external_kinds[TILES][$];
    longint dropped_issue[TILES][$];

    longint dt_count[TILES][4];
    longint rpc_count[RPC_STREAMS][4];
    longint tile_count[TILES][TILE_FIELDS];
    longint bc0_errors;
    longint sp_sent;
    longint matched;
    longint history_miss;
    longint overflow_low;
    longint overflow_high;
    longint evaluated_per_batch_min[TILES];
    longint batch_total[TILES];

    function new();
      active = default_config();
      shadow = default_config();
      lag = 6;
      budget = 0;
      errors = 0;
      printed = 0;
      uncertain = 0;
      transition_count = 0;
      stall_lo = -1;
      stall_hi = -1;
      stall_lo_cycle = -1;
      uncertain_until = -1;
      watch_lo = -1;
      watch_hi = -1;
      checking_enabled = 1;
      for (int k = 0; k < TILES; k++) begin
        tiles[k] = new(0);
        tables[k] = new();
        external[k] = 0;
      end
      bc0_errors = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 60) $display("MISMATCH %s", message);
      printed++;
    endfunction

    function void core_reset();
      for (int k = 0; k < TILES; k++) begin
        tiles[k].clear();
        tables[k].clear();
        clear_next[k] = 0;
        pending[k].delete();
        observed[k].delete();
        in_force[k] = tile_set_of(active, k);
        for (int i = 0; i < 4; i++) dt_count[k][i] = 0;
        for (int i = 0; i < TILE_FIELDS; i++) tile_count[k][i] = 0;
        evaluated_per_batch_min[k] = -1;
        batch_total[k] = 0;
      end
      for (int j = 0; j < RPC_STREAMS; j++) for (int i = 0; i < 4; i++) rpc_count[j][i] = 0;
      transitions.delete();
      dt_slots.delete();
      rpc_slots.delete();
      bc0_errors = 0;
      sp_sent = 0;
      matched = 0;
      history_miss = 0;
      overflow_low = 0;
      overflow_high = 0;
    endfunction

    // end of core reset: the lag is taken and the tiles start from the active set
    function void core_release();
      lag = effective_lag(active.lag);
      for (int k = 0; k < TILES; k++) in_force[k] = tile_set_of(active, k);
      transitions.delete();
      uncertain_until = -1;
    endfunction

    // a commit made after a core reset and before the first alignment: the feeders take no hit
    // until the pass that it starts is whole, so the tiles fit every hit with the committed set
    function void commit_before_alignment();
      for (int k = 0; k < TILES; k++) in_force[k] = tile_set_of(active, k);
      transitions.delete();
      uncertain_until = -1;
    endfunction

    function void set_budget(int value);
      budget = value;
      for (int k = 0; k < TILES; k++) tiles[k].budget = value;
    endfunction

    // the datapath state is lost; batches already read may or may not reach the output
    function void flush(longint seq);
      for (int k = 0; k < TILES; k++) begin
        // a batch that a tile may still be working on loses its statistics
        for (int i = 0; i < pending[k].size(); i++)
          if (pending[k][i].issue >= seq - 1 && pending[k][i].hits.size() > 0)
            fail("test schedule: a tile works on hits at the realignment");
        process_batches(k);
        for (int i = 0; i < pending[k].size(); i++)
          if (pending[k][i].issue >= seq - 4 || pending[k][i].droppable) pending[k][i].lossable = 1;
        tiles[k].clear();
        clear_next[k] = 1;
      end
      dt_slots.delete();
      rpc_slots.delete();
    endfunction

    // a new set reaches the tiles within this window of issue crossings: a pass restarted in
    // crossing c sends word 8 in c + 8 at the earliest, and the tiles take it at the next strobe
    function void tile_pass(longint first, longint last);
      transition_t t;
      longint gap;
      t.lo = first + PASS_WORDS;
      t.hi = last + PASS_WORDS + 3;
      for (int k = 0; k < TILES; k++) t.sets[k] = tile_set_of(active, k);
      while (transitions.size() > 0) begin
        gap = t.lo - transitions[$].lo;
        if (gap > PASS_WORDS + 1) break;
        // a pass that may or may not have completed must meet no hits
        if (gap >= PASS_WORDS - 1) uncertain_until = transitions[$].hi;
        void'(transitions.pop_back());
      end
      transitions.push_back(t);
    endfunction

    function void commit(longint seq);
      active = shadow;
      tile_pass(seq, seq);
    endfunction

    // feeders

    // a hit whose write may fall on either side of its slot's read is uncertain
    function int classify(longint seq, int crossing, int phase_cycle, int time_value, int late_age,
                          bit masked, bit strict, output longint hit_seq);
      int age;
      hit_seq = 0;
      if (masked) return ARRIVAL_MASKED;
      if (!time_valid(time_value)) return ARRIVAL_LATE;
      age = crossing_difference(crossing, time_value >> 5);
      if (age >= late_age + 1 || (age == late_age && phase_cycle >= 6)) return ARRIVAL_LATE;
      if (strict) return ARRIVAL_UNCERTAIN;
      if (age >= late_age || (age == late_age - 1 && phase_cycle > 10)) return ARRIVAL_UNCERTAIN;
      hit_seq = seq - age;
      return ARRIVAL_ACCEPTED;
    endfunction

    function int dt_transfer(int stream, int unsigned word, longint seq, int crossing, int phase_cycle);
      longint hit_seq;
      longint key;
      int kind;
      kind = classify(seq, crossing, phase_cycle, hit_time(word), lag, dt_masked(active, stream, word),
                      external[stream], hit_seq);
      if (external[stream]) begin
        external_words[stream].push_back(word);
        external_kinds[stream].push_back(kind);
        return kind;
      end
      if (kind == ARRIVAL_UNCERTAIN) begin
        uncertain++;
        return kind;
      end
      if (kind == ARRIVAL_ACCEPTED) begin
        key = hit_seq * TILES + stream;
        if (dt_slots.exists(key) && dt_slots[key].size() >= SLOT_HITS) kind = ARRIVAL_FULL;
        else dt_slots[key].push_back(word & 32'h03FF_FFFF);
      end
      dt_count[stream][kind]++;
      return kind;
    endfunction

    function int rpc_transfer(int stream, int unsigned word, longint seq, int crossing, int phase_cycle);
      longint hit_seq;
      longint key;
      int kind;
      cluster_t c;
      kind = classify(seq, crossing, phase_cycle, hit_time(word), lag - 1,
                      rpc_masked(active, stream, word), 0, hit_seq);
      if (kind == ARRIVAL_UNCERTAIN) begin
        uncertain++;
        return kind;
      end
      if (kind == ARRIVAL_ACCEPTED) begin
        key = hit_seq * RPC_STREAMS + stream;
        if (rpc_slots.exists(key) && rpc_slots[key].size() >= SLOT_CLUSTERS) kind = ARRIVAL_FULL;
        else begin
          c.stream = stream;
          c.cluster_time = hit_time(word);
          c.position = cluster_position(word);
          rpc_slots[key].push_back(c);
        end
      end
      rpc_count[stream][kind]++;
      return kind;
    endfunction

    // readers: at the start of crossing seq the batch of seq - lag goes to each tile
    function void reader_step(longint seq, int crossing);
      longint batch_seq;
      longint key;
      raw_batch b;
      batch_seq = seq - lag;
      for (int k = 0; k < TILES; k++) begin
        b = new();
        b.seq = batch_seq;
        b.crossing = modulo(longint'(crossing) - lag, CROSSINGS_PER_ORBIT);
        b.issue = seq;
        key = batch_seq * TILES + k;
        if (dt_slots.exists(key)) begin
          b.hits = dt_slots[key];
          dt_slots.delete(key);
          if (seq <= uncertain_until) fail("test schedule: hits meet a pass that may not have completed");
        end
        b.droppable = (stall_lo >= 0 && seq >= stall_lo && (stall_hi < 0 || seq <= stall_hi + 14));
        b.lossable = 0;
        b.clear_before = clear_next[k];
        clear_next[k] = 0;
        while (transitions.size() > 0 && transitions[0].hi < seq) begin
          in_force = transitions[0].sets;
          void'(transitions.pop_front());
        end
        b.sets[0] = in_force[k];
        b.options = 1;
        b.transition = -1;
        if (transitions.size() > 0 && transitions[0].lo <= seq) begin
          b.sets[1] = transitions[0].sets[k];
          b.options = 2;
          b.transition = int'(transitions[0].lo);
        end
        pending[k].push_back(b);
      end
    endfunction

    function void sp_observed(logic [63:0] data, longint cycle, longint seq, int phase_cycle);
      observed_t o;
      o.data = data;
      o.cycle = cycle;
      o.seq = seq;
      o.phase_cycle = phase_cycle;
      o.match_window = active.match_window;
      o.match_gain = active.match_gain;
      observed[data[59:57]].push_back(o);
    endfunction

    // matcher

    function bit visible(longint crossing_seq, longint newest);
      return crossing_seq <= newest && newest - crossing_seq <= HISTORY_CROSSINGS - 1;
    endfunction

    function void clusters_of(longint crossing_seq, longint newest, ref cluster_t list[$]);
      list.delete();
      if (!visible(crossing_seq, newest)) return;
      for (int j = 0; j < RPC_STREAMS; j++)
        if (rpc_slots.exists(crossing_seq * RPC_STREAMS + j))
          for (int i = 0; i < rpc_slots[crossing_seq * RPC_STREAMS + j].size(); i++)
            list.push_back(rpc_slots[crossing_seq * RPC_STREAMS + j][i]);
    endfunction

    function logic [63:0] predict(segment_t seg, raw_batch b, int k, longint newest, int window,
                                  int gain, output bit overflow);
      longint fitted_seq;
      longint age;
      cluster_t own[$];
      cluster_t earlier[$];
      cluster_t later[$];
      cluster_t selected[$];
      int qualified;
      match_t m;
      fitted_seq = b.seq - crossing_difference(b.crossing, seg.t0 >> 5);
      age = newest - fitted_seq;
      clusters_of(fitted_seq, newest, own);
      clusters_of(fitted_seq - 1, newest, earlier);
      clusters_of(fitted_seq + 1, newest, later);
      select_clusters(own, earlier, later, selected, qualified);
      m = match_segment(seg, (age < 0 || age > 3563) ? 3563 : int'(age), selected, qualified, window,
                        gain);
      overflow = m.overflow;
      return pack_superprimitive(seg, m, k);
    endfunction

    // tile processing and comparison at a quiet point

    function void process_batches(int k);
      for (int i = 0; i < pending[k].size(); i++) begin
        raw_batch b;
        b = pending[k][i];
        if (b.result != null) continue;
        b.result = tiles[k].take_batch(b.seq, b.crossing, b.hits);
        for (int o = 0; o < b.options; o++) b.result.candidates(b.sets[o], b.candidates[o]);
        tile_count[k][TILE_HYPOTHESES] += b.result.evaluated;
        if (b.issue >= watch_lo && b.issue <= watch_hi && b.result.evaluated < budget)
          short_batches.push_back($sformatf("tile %0d batch %0d: %0d hits, %0d hypotheses", k, b.seq,
                                            b.hits.size(), b.result.evaluated));
        tile_count[k][TILE_DROP_4HIT] += b.result.drop4;
        tile_count[k][TILE_DROP_3HIT] += b.result.drop3;
        tile_count[k][TILE_WINDOW_OVERFLOW] += b.result.overflow;
        batch_total[k]++;
      end
    endfunction

    function bit sp_matches(raw_batch b, segment_t seg, int k, int index, output int low,
                            output int high);
      observed_t o;
      longint newest_low;
      longint newest_high;
      bit overflow;
      bit found;
      o = observed[k][index];
      newest_high = o.seq - lag + 1;
      newest_low = b.seq + 1;
      if (index >= 3 && observed[k][index-3].seq - lag > newest_low)
        newest_low = observed[k][index-3].seq - lag;
      found = 0;
      low = 1;
      high = 0;
      for (longint h = newest_low; h <= newest_high; h++) begin
        if (predict(seg, b, k, h, o.match_window, o.match_gain, overflow) === o.data) begin
          found = 1;
          if (overflow) high = 1;
          else low = 0;
        end
      end
      if (!found) begin
        low = 0;
        high = 0;
      end
      return found;
    endfunction

    // finds an assignment of observed superprimitives to the segments that the batches release
    function bit align_tile(int k, int expected_drops, bit final_tail_lossable, output int drops,
                            output int overflow_low_sum, output int overflow_high_sum);
      dp_state frontier[$];
      dp_state next[$];
      dp_state accepted;
      bit seen_state[longint][longint];
      int n;
      int m;
      n = pending[k].size();
      m = observed[k].size();
      accepted = null;
      begin
        dp_state start;
        start = new();
        start.batch = 0;
        start.seen = 0;
        start.drops = 0;
        start.switched = 0;
        start.parent = null;
        start.overflow_low = 0;
        start.overflow_high = 0;
        start.slot_full = 0;
        start.table_state = tables[k];
        frontier.push_back(start);
      end
      while (frontier.size() > 0 && accepted == null) begin
        dp_state s;
        s = frontier.pop_front();
        if (s.batch == n) begin
          if (s.seen == m && (expected_drops < 0 || s.drops == expected_drops)) accepted = s;
          continue;
        end
        begin
          raw_batch b;
          int first_option;
          int last_option;
          b = pending[k][s.batch];
          first_option = (b.options == 2 && s.switched) ? 1 : 0;
          last_option = b.options - 1;
          for (int opt = first_option; opt <= last_option; opt++) begin
            crossing_table table_state;
            segment_t released[$];
            dp_branch branches[$];
            int switched;
            int full;
            switched = (b.options == 2) ? opt : 0;
            if (b.clear_before) table_state = new();
            else table_state = s.table_state.copy();
            full = 0;
            for (int i = 0; i < b.candidates[opt].size(); i++) if (!table_state.insert(b.candidates[opt][i], b.seq)) full++;
            table_state.release_after(b.crossing, released);
            begin
              dp_branch root;
              root = new();
              root.seen = s.seen;
              root.drops = s.drops;
              root.low = 0;
              root.high = 0;
              branches.push_back(root);
            end
            foreach (released[r]) begin
              dp_branch grown[$];
              foreach (branches[i]) begin
                dp_branch p;
                dp_branch q;
                p = branches[i];
                if (p.seen < m) begin
                  int low;
                  int high;
                  if (sp_matches(b, released[r], k, p.seen, low, high)) begin
                    q = grow(p, 1);
                    q.seen++;
                    q.low += low;
                    q.high += high;
                    grown.push_back(q);
                  end
                end
                if (b.droppable) begin
                  q = grow(p, 2);
                  q.drops++;
                  grown.push_back(q);
                end
                if (b.lossable || (final_tail_lossable && p.seen == m)) grown.push_back(grow(p, 3));
              end
              branches = grown;
            end
            foreach (branches[i])
              push_state(next, seen_state, s, s.batch + 1, branches[i], switched, opt, table_state, full, n);
          end
        end
        if (frontier.size() == 0) begin
          frontier = next;
          next.delete();
        end
      end
      drops = 0;
      overflow_low_sum = 0;
      overflow_high_sum = 0;
      if (accepted == null) return 0;
      drops = accepted.drops;
      tables[k] = accepted.table_state;
      tile_count[k][TILE_SLOT_FULL] += accepted.slot_full;
      dropped_issue[k].delete();
      held[k] = 0;
      for (dp_state s = accepted; s != null; s = s.parent) begin
        int index;
        index = s.seen;
        for (int a = s.actions.size() - 1; a >= 0; a--) begin
          if (s.actions[a] == 2) begin
            dropped_issue[k].push_front(pending[k][s.batch - 1].issue);
            held[k] = 0;
          end
          if (s.actions[a] == 1) begin
            index--;
            if (observed[k][index].cycle > stall_lo_cycle && stall_lo_cycle >= 0 && dropped_issue[k].size() > 0)
              held[k]++;
          end
        end
        overflow_low_sum += s.overflow_low;
        overflow_high_sum += s.overflow_high;
      end
      return 1;
    endfunction

    function dp_branch grow(dp_branch from, int action);
      dp_branch q;
      q = new();
      q.seen = from.seen;
      q.drops = from.drops;
      q.low = from.low;
      q.high = from.high;
      q.actions = from.actions;
      q.actions.push_back(action);
      return q;
    endfunction

    function void push_state(ref dp_state next[$], ref bit seen_state[longint][longint], input dp_state from,
                             input int batch, input dp_branch branch, input int switched, input int option,
                             input crossing_table table_state, input int full, input int n);
      longint key;
      longint digest;
      dp_state s;
      // the switch between sets ends with the transition
      if (batch < n && pending_transition(from.batch) != pending_transition(batch)) switched = 0;
      key = ((longint'(batch) * 4096 + branch.seen) * 256 + branch.drops) * 2 + switched;
      digest = table_state.digest();
      if (seen_state.exists(key) && seen_state[key].exists(digest)) return;
      seen_state[key][digest] = 1;
      s = new();
      s.batch = batch;
      s.seen = branch.seen;
      s.drops = branch.drops;
      s.switched = switched;
      s.parent = from;
      s.actions = branch.actions;
      s.option = option;
      s.overflow_low = branch.low;
      s.overflow_high = branch.high;
      s.slot_full = from.slot_full + full;
      s.table_state = table_state;
      next.push_back(s);
    endfunction

    int current_tile;

    function int pending_transition(int index);
      return pending[current_tile][index].transition;
    endfunction

    function void report_tile(int k);
      string text;
      $display("  tile %0d: %0d batches pending, %0d superprimitives seen", k, pending[k].size(),
               observed[k].size());
      // candidates of every set, releases with the first set throughout
      begin
        crossing_table table_state;
        int lines;
        lines = 0;
        table_state = tables[k].copy();
        for (int i = 0; i < pending[k].size(); i++) begin
          raw_batch b;
          segment_t released[$];
          b = pending[k][i];
          if (lines > 60) break;
          for (int o = 0; o < b.options; o++)
            for (int j = 0; j < b.candidates[o].size(); j++) begin
              lines++;
              $display("    candidate of batch %0d (issue %0d, set %0d: TMAX %0d CHI2_CUT %0d offset %0d VP %0d/%0d/%0d VS %0d/%0d/%0d%s%s): class %0d fitted %0d key %0h number %0d",
                       b.seq, b.issue, o, b.sets[o].tmax, b.sets[o].chi2_cut, b.sets[o].wire_offset,
                       b.sets[o].vp4, b.sets[o].vp12, b.sets[o].vp28, b.sets[o].vs4, b.sets[o].vs20,
                       b.sets[o].vs28, b.droppable ? ", droppable" : "", b.lossable ? ", lossable" : "",
                       b.candidates[o][j].cell_class, b.candidates[o][j].fitted, b.candidates[o][j].key,
                       b.candidates[o][j].number);
            end
          if (b.clear_before) table_state.clear();
          for (int j = 0; j < b.candidates[0].size(); j++) if (!table_state.insert(b.candidates[0][j], b.seq))
            $display("    batch %0d: candidate of class %0d turned away", b.seq, b.candidates[0][j].cell_class);
          table_state.release_after(b.crossing, released);
          foreach (released[j]) begin
            bit overflow;
            lines++;
            text = describe_superprimitive(predict(released[j], b, k, b.issue - lag + 2, active.match_window,
                                                   active.match_gain, overflow));
            $display("    expected after batch %0d (issue %0d), fitted %0d: %s", b.seq, b.issue,
                     released[j].fitted, text);
          end
        end
      end
      for (int i = 0; i < observed[k].size(); i++) begin
        $display("    seen at cycle %0d crossing %0d: %s", observed[k][i].cycle, observed[k][i].seq,
                 describe_superprimitive(observed[k][i].data));
        if (i > 40) break;
      end
    endfunction

    // compares all batches read so far with the superprimitives seen
    function void check(string label, bit tail_lossable, int queue_drops[TILES]);
      for (int k = 0; k < TILES; k++) begin
        int drops;
        int low;
        int high;
        current_tile = k;
        process_batches(k);
        if (!align_tile(k, queue_drops[k], tail_lossable, drops, low, high)) begin
          fail($sformatf("%s: superprimitives of tile %0d do not follow the model", label, k));
          if (printed < 60) report_tile(k);
        end
        tile_count[k][TILE_QUEUE_DROP] += drops;
        tile_count[k][TILE_SEGMENTS] += observed[k].size();
        for (int i = 0; i < observed[k].size(); i++) begin
          sp_sent++;
          if (observed[k][i].data[61]) matched++;
          if (observed[k][i].data[63]) history_miss++;
        end
        overflow_low += low;
        overflow_high += high;
        for (int i = 0; i < pending[k].size(); i++)
          if (evaluated_per_batch_min[k] < 0 ||
              pending[k][i].result.evaluated < evaluated_per_batch_min[k])
            evaluated_per_batch_min[k] = pending[k][i].result.evaluated;
        pending[k].delete();
        observed[k].delete();
      end
    endfunction

    // width of each counter register
    function int counter_width(int address);
      if (address >= ADDR_TILE_COUNTERS && address < ADDR_TILE_COUNTERS + 32 * TILES)
        return ((address & 31) < 12) ? 32 : 16;
      if (address == ADDR_LATENCY) return 8;
      if (address == ADDR_CROSSING) return 17;
      return 16;
    endfunction

    function longint expected_counter(int address, output bit ranged, output longint high);
      int k;
      int field;
      ranged = 0;
      high = 0;
      if (address >= ADDR_DT_COUNTERS && address < ADDR_RPC_COUNTERS) begin
        k = (address - ADDR_DT_COUNTERS) / 16;
        field = ((address - ADDR_DT_COUNTERS) % 16) / 4;
        return dt_count[k][field];
      end
      if (address >= ADDR_RPC_COUNTERS && address < ADDR_RPC_COUNTERS + 16 * RPC_STREAMS) begin
        k = (address - ADDR_RPC_COUNTERS) / 16;
        field = ((address - ADDR_RPC_COUNTERS) % 16) / 4;
        return rpc_count[k][field];
      end
      if (address >= ADDR_TILE_COUNTERS && address < ADDR_TILE_COUNTERS + 32 * TILES) begin
        k = (address - ADDR_TILE_COUNTERS) / 32;
        field = ((address - ADDR_TILE_COUNTERS) % 32) / 4;
        return tile_count[k][field];
      end
      case (address)
        ADDR_BC0_ERRORS: return bc0_errors;
        ADDR_SP_SENT: return sp_sent;
        ADDR_MATCHED: return matched;
        ADDR_HISTORY_MISS: return history_miss;
        ADDR_CLUSTER_OVERFLOW: begin
          ranged = 1;
          high = overflow_high;
          return overflow_low;
        end
        default: return 0;
      endcase
    endfunction

    function void compare_counter(string label, int address, int unsigned value);
      longint expected;
      longint high;
      longint mask;
      bit ranged;
      expected = expected_counter(address, ranged, high);
      mask = (longint'(1) << counter_width(address)) - 1;
      if (ranged) begin
        if (value < (expected & mask) || value > (high & mask))
          fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d to %0d", label, address, value,
                         expected, high));
      end else if (longint'(value) != (expected & mask))
        fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d", label, address, value,
                       expected & mask));
    endfunction
  endclass

  // tracks in the superlayer frame, in time units

  typedef struct {
    int tile;
    longint seq;
    int crossing;
    int phase;
    longint x0;
    int slope;
    int layers;
  } muon_t;

  typedef struct {
    int unsigned word;
    longint seq;
    int drift;
  } generated_hit_t;

  function automatic void muon_hits(muon_t m, int tmax, ref generated_hit_t hits[$]);
    /*verilator no_inline_task*/
    longint x;
    longint wire_position;
    int cell_number;
    int drift;
    int time_value;
    generated_hit_t h;
    hits.delete();
    for (int i = 0; i < LAYERS; i++) begin
      if (!m.layers[i]) continue;
      x = m.x0 + longint'(m.slope) * (2 * i - 3);
      cell_number = nearest_cell(x, i, tmax);
      if (cell_number < 0 || cell_number > 127) continue;
      wire_position = longint'(2 * cell_number + i % 2) * tmax;
      drift = int'((x > wire_position) ? x - wire_position : wire_position - x);
      if (drift >= tmax) drift = tmax - 1;
      time_value = modulo(longint'(m.crossing) * 32 + m.phase + drift, TIMES_PER_ORBIT);
      h.word = make_hit(time_value, i, cell_number, $urandom_range(0, 63));
      h.seq = m.seq + (m.phase + drift) / 32;
      h.drift = drift;
      hits.push_back(h);
    end
  endfunction

  // sector-frame position of a track, 1/4 mm, as the RPC sees it
  function automatic int muon_cluster_position(muon_t m, config_t c);
    /*verilator no_inline_task*/
    longint position;
    position = ((m.x0 * c.vdrift) >>> 16) + c.wire_offset[m.tile];
    return int'(position >>> 2);
  endfunction

  typedef struct {
    int unsigned word;
    longint cycle;
  } queued_word_t;

  // stream sources and the bench's view of time, shared by the tests
  class stimulus;
    scoreboard sb;
    longint cycle;
    longint xing_seq;
    int xing_num;
    int xing_cycle;
    longint align_cycle;
    longint align_seq;
    int geometry_tmax;
    queued_word_t dt_queue[TILES][$];
    queued_word_t rpc_queue[RPC_STREAMS][$];
    int occupancy[TILES][LAYERS][longint];
    longint last_at;

    function new(scoreboard board);
      sb = board;
      geometry_tmax = 492;
      last_at = 0;
    endfunction

    // the crossing that holds the given cycle
    function longint seq_of(longint at);
      return align_seq + (at - align_cycle) / CYCLES_PER_CROSSING;
    endfunction

    function longint cycle_of(longint seq);
      return align_cycle + (seq - align_seq) * CYCLES_PER_CROSSING;
    endfunction

    function void queue_word(ref queued_word_t q[$], input int unsigned word, input longint at);
      queued_word_t w;
      int position;
      if (at > last_at) last_at = at;
      w.word = word;
      w.cycle = at;
      position = q.size();
      while (position > 0 && q[position-1].cycle > at) position--;
      q.insert(position, w);
    endfunction

    function void send_hit(int stream, int unsigned word, longint at);
      queue_word(dt_queue[stream], word, at);
    endfunction

    function void send_cluster(int stream, int unsigned word, longint at);
      queue_word(rpc_queue[stream], word, at);
    endfunction

    // a hit's moment at the pin, before the front-end latency
    function longint moment_of(longint seq, int time_value);
      return cycle_of(seq) + ((time_value & 31) * CYCLES_PER_CROSSING) / 32;
    endfunction

    function muon_t make_muon(int tile, longint seq, int phase, longint x0, int slope, int layers);
      muon_t m;
      m.tile = tile;
      m.seq = seq;
      m.crossing = modulo(longint'(xing_num) + (seq - xing_seq), CROSSINGS_PER_ORBIT);
      m.phase = phase;
      m.x0 = x0;
      m.slope = slope;
      m.layers = layers;
      return m;
    endfunction

    function longint send_muon(muon_t m, int latency, int tmax = 0);
      generated_hit_t hits[$];
      longint newest;
      muon_hits(m, (tmax == 0) ? geometry_tmax : tmax, hits);
      newest = m.seq;
      foreach (hits[i]) begin
        send_hit(m.tile, hits[i].word, moment_of(hits[i].seq, hit_time(hits[i].word)) + latency);
        if (hits[i].seq > newest) newest = hits[i].seq;
      end
      return newest;
    endfunction

    function void send_muon_cluster(muon_t m, int stream, int latency, int offset = 0);
      int position;
      position = muon_cluster_position(m, sb.active) + offset;
      send_cluster(stream, make_cluster(m.crossing * 32 + m.phase, position, $urandom_range(0, 1)),
                   moment_of(m.seq, m.phase) + latency);
    endfunction

    // x at the middle plane for a track near cell c of layer 0
    function longint cell_x(int cell_number, int offset, int tmax = 0);
      return longint'(2 * cell_number) * ((tmax == 0) ? geometry_tmax : tmax) + offset;
    endfunction

    function bit room_for(int tile, int layer, longint batch, int limit = WINDOW_DEPTH);
      for (longint w = batch; w <= batch + WINDOW_CROSSINGS; w++) begin
        int total;
        total = 0;
        for (longint u = w - WINDOW_CROSSINGS; u <= w; u++)
          if (occupancy[tile][layer].exists(u)) total += occupancy[tile][layer][u];
        if (total + 1 > limit) return 0;
      end
      return 1;
    endfunction

    function void traffic_muon(int tile, longint seq, int spread, int latency, int center_cell,
                                         bit with_anchor, int layers);
      muon_t m;
      generated_hit_t hits[$];
      int anchor_layer;
      longint x;
      int slope;
      slope = $urandom_range(0, 2 * spread) - spread;
      anchor_layer = $urandom_range(0, 3);
      while (!layers[anchor_layer]) anchor_layer = (anchor_layer + 1) % 4;
      if (with_anchor)
        for (int i = 0; i < LAYERS; i++)
          if (layers[i] && room_for(tile, i, seq, WINDOW_DEPTH - 1) &&
              !room_for(tile, anchor_layer, seq, WINDOW_DEPTH - 1))
            anchor_layer = i;
      if (with_anchor)
        x = longint'(2 * (center_cell + $urandom_range(0, 2) - 1) + anchor_layer % 2) * geometry_tmax +
            $urandom_range(0, 30) - 15 - longint'(slope) * (2 * anchor_layer - 3);
      else x = cell_x(center_cell, $urandom_range(0, 3000) - 1500, geometry_tmax);
      m = make_muon(tile, seq, with_anchor ? $urandom_range(0, 10) : $urandom_range(0, 31), x, slope, layers);
      muon_hits(m, geometry_tmax, hits);
      foreach (hits[i]) begin
        int layer;
        layer = hit_layer(hits[i].word);
        // the anchor of the muon's own crossing keeps its room, so that every crossing has one
        if (!room_for(tile, layer, hits[i].seq, (with_anchor && layer == anchor_layer) ? WINDOW_DEPTH :
                      WINDOW_DEPTH - 3))
          continue;
        if (!occupancy[tile][layer].exists(hits[i].seq)) occupancy[tile][layer][hits[i].seq] = 0;
        occupancy[tile][layer][hits[i].seq]++;
        send_hit(tile, hits[i].word, moment_of(hits[i].seq, hit_time(hits[i].word)) + latency);
      end
      if ($urandom_range(0, 3) == 0)
        send_muon_cluster(m, $urandom_range(0, 1), latency / 3, $urandom_range(0, 40) - 20);
    endfunction

    // a clean track, its best segment predicted by a window that holds nothing else
    function segment_t predict_isolated(muon_t m, int tmax, output longint batch_seq);
      generated_hit_t hits[$];
      tile_model t;
      crossing_table table_state;
      batch_result r;
      segment_t best;
      segment_t found[$];
      segment_t released[$];
      longint newest;
      int unsigned words[$];
      muon_hits(m, tmax, hits);
      t = new(sb.budget);
      table_state = new();
      newest = m.seq;
      foreach (hits[i]) if (hits[i].seq > newest) newest = hits[i].seq;
      best.valid = 0;
      batch_seq = newest;
      for (longint s = m.seq; s <= newest + WINDOW_CROSSINGS; s++) begin
        int crossing;
        crossing = modulo(longint'(m.crossing) + (s - m.seq), CROSSINGS_PER_ORBIT);
        words.delete();
        foreach (hits[i]) if (hits[i].seq == s) words.push_back(hits[i].word);
        r = t.take_batch(s, crossing, words);
        r.candidates(sb.in_force[m.tile], found);
        foreach (found[i]) void'(table_state.insert(found[i], s));
        table_state.release_after(crossing, released);
        foreach (released[i])
          if (!best.valid || released[i].key < best.key) begin
            best = released[i];
            batch_seq = s;
          end
      end
      return best;
    endfunction

    function int crossing_ahead(longint seq);
      return modulo(longint'(xing_num) + (seq - xing_seq), CROSSINGS_PER_ORBIT);
    endfunction

  endclass

endpackage
