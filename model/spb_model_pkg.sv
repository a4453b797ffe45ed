package spb_model_pkg;

  localparam int CYCLES_PER_CROSSING = 25;
  localparam int CROSSINGS_PER_ORBIT = 3564;
  localparam int TIMES_PER_ORBIT = 114048;
  localparam int TILES = 8;
  localparam int RPC_STREAMS = 2;
  localparam int LAYERS = 4;
  localparam int WINDOW_CROSSINGS = 17;
  localparam int WINDOW_DEPTH = 16;
  localparam int SLOT_HITS = 16;
  localparam int SLOT_CLUSTERS = 2;
  localparam int HISTORY_CROSSINGS = 36;
  localparam int HISTORY_REACH = 34;
  localparam int QUEUE_DEPTH = 8;
  localparam int CELL_CLASSES = 4;
  localparam int TABLE_ENTRIES = 8;
  localparam int RELEASE_AGE_FIRST = 16;
  localparam int RELEASE_AGE_LAST = 1781;
  localparam int PASS_WORDS = 9;
  localparam int SELECTED_CLUSTERS = 4;
  localparam int ID_VALUE = 'h53504231;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_LAG = 'h00C;
  localparam int ADDR_VDRIFT = 'h010;
  localparam int ADDR_TMAX = 'h014;
  localparam int ADDR_CHI2_CUT = 'h018;
  localparam int ADDR_MATCH_WINDOW = 'h01C;
  localparam int ADDR_MATCH_GAIN = 'h020;
  localparam int ADDR_BC0_CROSSING = 'h024;
  localparam int ADDR_WIRE_OFFSET = 'h040;
  localparam int ADDR_DT_MASK = 'h080;
  localparam int ADDR_RPC_MASK = 'h0A0;
  localparam int ADDR_DT_COUNTERS = 'h100;
  localparam int ADDR_RPC_COUNTERS = 'h180;
  localparam int ADDR_TILE_COUNTERS = 'h200;
  localparam int ADDR_BC0_ERRORS = 'h300;
  localparam int ADDR_SP_SENT = 'h304;
  localparam int ADDR_MATCHED = 'h308;
  localparam int ADDR_HISTORY_MISS = 'h30C;
  localparam int ADDR_CLUSTER_OVERFLOW = 'h310;
  localparam int ADDR_LATENCY = 'h314;
  localparam int ADDR_CROSSING = 'h318;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  typedef enum int {
    REGION_CONFIG,
    REGION_READ_ONLY,
    REGION_CONTROL,
    REGION_COUNTER,
    REGION_UNMAPPED
  } region_t;

  typedef struct {
    int lag;
    int vdrift;
    int tmax;
    int chi2_cut;
    int match_window;
    int match_gain;
    int bc0_crossing;
    int wire_offset[TILES];
    int unsigned dt_mask[TILES];
    int unsigned rpc_mask[RPC_STREAMS];
  } config_t;

  typedef struct {
    int tmax;
    int chi2_cut;
    int wire_offset;
    int vp4;
    int vp12;
    int vp28;
    int vs4;
    int vs20;
    int vs28;
  } tile_set_t;

  typedef struct {
    bit valid;
    int t0;
    int position;
    int slope;
    int chi2;
    bit four_hit;
    int key;
    int number;
    int fitted;
    int cell_class;
  } segment_t;

  typedef struct {
    int count;
    int layer[LAYERS];
    int cell_number[LAYERS];
    int r[LAYERS];
    int hypotheses;
    int first_number;
  } combination_t;

  typedef struct {
    int stream;
    int cluster_time;
    int position;
  } cluster_t;

  typedef struct {
    bit history_miss;
    bit matched;
    int stream;
    int cluster_time;
    int slope;
    bit overflow;
  } match_t;

  typedef struct {
    int cell_number;
    int phase;
    int layer;
    longint batch;
    longint order;
  } window_entry_t;

  // fixed-point helpers

  function automatic longint floor_shift(longint value, int bits);
    /*verilator no_inline_task*/
    return value >>> bits;
  endfunction

  function automatic int saturate(longint value, int bits);
    /*verilator no_inline_task*/
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int modulo(longint value, longint base);
    /*verilator no_inline_task*/
    longint m;
    m = value % base;
    if (m < 0) m += base;
    return int'(m);
  endfunction

  function automatic int sign_extend(int unsigned value, int bits);
    /*verilator no_inline_task*/
    int unsigned mask;
    mask = (bits >= 32) ? 32'hFFFF_FFFF : ((32'd1 << bits) - 1);
    value &= mask;
    if (bits < 32 && value[bits-1]) return int'(value | ~mask);
    return int'(value);
  endfunction

  function automatic int crossing_difference(int newer, int older);
    /*verilator no_inline_task*/
    return modulo(longint'(newer) - longint'(older), CROSSINGS_PER_ORBIT);
  endfunction

  // configuration

  function automatic config_t default_config();
    /*verilator no_inline_task*/
    config_t c;
    c.lag = 6;
    c.vdrift = 44734;
    c.tmax = 492;
    c.chi2_cut = 65535;
    c.match_window = 160;
    c.match_gain = 16;
    c.bc0_crossing = 0;
    for (int k = 0; k < TILES; k++) begin
      c.wire_offset[k] = 0;
      c.dt_mask[k] = 0;
    end
    for (int j = 0; j < RPC_STREAMS; j++) c.rpc_mask[j] = 0;
    return c;
  endfunction

  function automatic int effective_lag(int lag_register);
    /*verilator no_inline_task*/
    return (lag_register < 2) ? 2 : lag_register;
  endfunction

  function automatic int derived_constant(int vdrift, int factor);
    /*verilator no_inline_task*/
    return int'((longint'(vdrift) * longint'(factor)) >>> 16);
  endfunction

  function automatic tile_set_t tile_set_of(config_t c, int k);
    /*verilator no_inline_task*/
    tile_set_t s;
    s.tmax = c.tmax;
    s.chi2_cut = c.chi2_cut;
    s.wire_offset = c.wire_offset[k];
    s.vp4 = derived_constant(c.vdrift, 16384);
    s.vp12 = derived_constant(c.vdrift, 5461);
    s.vp28 = derived_constant(c.vdrift, 2341);
    s.vs4 = derived_constant(c.vdrift, 80660);
    s.vs20 = derived_constant(c.vdrift, 16132);
    s.vs28 = derived_constant(c.vdrift, 11523);
    return s;
  endfunction

  function automatic bit same_tile_set(tile_set_t a, tile_set_t b);
    /*verilator no_inline_task*/
    return a.tmax == b.tmax && a.chi2_cut == b.chi2_cut && a.wire_offset == b.wire_offset &&
           a.vp4 == b.vp4 && a.vp12 == b.vp12 && a.vp28 == b.vp28 &&
           a.vs4 == b.vs4 && a.vs20 == b.vs20 && a.vs28 == b.vs28;
  endfunction

  // register map decoding

  function automatic region_t region_of(int address);
    /*verilator no_inline_task*/
    int a;
    a = address & 12'hFFC;
    if (a == ADDR_ID || a == ADDR_STATUS) return REGION_READ_ONLY;
    if (a == ADDR_CONTROL) return REGION_CONTROL;
    if (a >= ADDR_LAG && a <= ADDR_BC0_CROSSING) return REGION_CONFIG;
    if (a >= ADDR_WIRE_OFFSET && a < ADDR_WIRE_OFFSET + 4 * TILES) return REGION_CONFIG;
    if (a >= ADDR_DT_MASK && a < ADDR_DT_MASK + 4 * TILES) return REGION_CONFIG;
    if (a >= ADDR_RPC_MASK && a < ADDR_RPC_MASK + 4 * RPC_STREAMS) return REGION_CONFIG;
    if (a >= ADDR_DT_COUNTERS && a < ADDR_RPC_COUNTERS + 16 * RPC_STREAMS) return REGION_COUNTER;
    if (a >= ADDR_TILE_COUNTERS && a < ADDR_TILE_COUNTERS + 32 * TILES && (a & 31) < 28)
      return REGION_COUNTER;
    if (a >= ADDR_BC0_ERRORS && a <= ADDR_CROSSING) return REGION_COUNTER;
    return REGION_UNMAPPED;
  endfunction

  function automatic int unsigned config_field_mask(int address);
    /*verilator no_inline_task*/
    int a;
    a = address & 12'hFFC;
    case (a)
      ADDR_LAG: return 32'h0000_000F;
      ADDR_VDRIFT: return 32'h0000_FFFF;
      ADDR_TMAX: return 32'h0000_03FF;
      ADDR_CHI2_CUT: return 32'h0000_FFFF;
      ADDR_MATCH_WINDOW: return 32'h0000_FFFF;
      ADDR_MATCH_GAIN: return 32'h0000_00FF;
      ADDR_BC0_CROSSING: return 32'h0000_0FFF;
      default: ;
    endcase
    if (a >= ADDR_WIRE_OFFSET && a < ADDR_WIRE_OFFSET + 4 * TILES) return 32'h0000_FFFF;
    if (a >= ADDR_DT_MASK && a < ADDR_DT_MASK + 4 * TILES) return 32'hFFFF_FFFF;
    if (a >= ADDR_RPC_MASK && a < ADDR_RPC_MASK + 4 * RPC_STREAMS) return 32'hFFFF_FFFF;
    return 0;
  endfunction

  function automatic int unsigned config_read(config_t c, int address);
    /*verilator no_inline_task*/
    int a;
    a = address & 12'hFFC;
    case (a)
      ADDR_LAG: return c.lag;
      ADDR_VDRIFT: return c.vdrift;
      ADDR_TMAX: return c.tmax;
      ADDR_CHI2_CUT: return c.chi2_cut;
      ADDR_MATCH_WINDOW: return c.match_window;
      ADDR_MATCH_GAIN: return c.match_gain;
      ADDR_BC0_CROSSING: return c.bc0_crossing;
      default: ;
    endcase
    if (a >= ADDR_WIRE_OFFSET && a < ADDR_WIRE_OFFSET + 4 * TILES)
      return c.wire_offset[(a - ADDR_WIRE_OFFSET) / 4] & 32'hFFFF;
    if (a >= ADDR_DT_MASK && a < ADDR_DT_MASK + 4 * TILES) return c.dt_mask[(a - ADDR_DT_MASK) / 4];
    if (a >= ADDR_RPC_MASK && a < ADDR_RPC_MASK + 4 * RPC_STREAMS)
      return c.rpc_mask[(a - ADDR_RPC_MASK) / 4];
    return 0;
  endfunction

  function automatic config_t config_write(config_t c, int address, int unsigned data, int strobes);
    /*verilator no_inline_task*/
    int a;
    int unsigned mask;
    int unsigned byte_mask;
    int unsigned value;
    a = address & 12'hFFC;
    mask = config_field_mask(a);
    byte_mask = 0;
    for (int b = 0; b < 4; b++) if (strobes[b]) byte_mask |= 32'hFF << (8 * b);
    value = (config_read(c, a) & ~byte_mask) | (data & byte_mask);
    value &= mask;
    case (a)
      ADDR_LAG: c.lag = value;
      ADDR_VDRIFT: c.vdrift = value;
      ADDR_TMAX: c.tmax = value;
      ADDR_CHI2_CUT: c.chi2_cut = value;
      ADDR_MATCH_WINDOW: c.match_window = value;
      ADDR_MATCH_GAIN: c.match_gain = value;
      ADDR_BC0_CROSSING: c.bc0_crossing = value;
      default: ;
    endcase
    if (a >= ADDR_WIRE_OFFSET && a < ADDR_WIRE_OFFSET + 4 * TILES)
      c.wire_offset[(a - ADDR_WIRE_OFFSET) / 4] = sign_extend(value, 16);
    if (a >= ADDR_DT_MASK && a < ADDR_DT_MASK + 4 * TILES) c.dt_mask[(a - ADDR_DT_MASK) / 4] = value;
    if (a >= ADDR_RPC_MASK && a < ADDR_RPC_MASK + 4 * RPC_STREAMS)
      c.rpc_mask[(a - ADDR_RPC_MASK) / 4] = value;
    return c;
  endfunction

  function automatic bit same_config(config_t a, config_t b);
    /*verilator no_inline_task*/
    for (int address = ADDR_LAG; address < ADDR_RPC_MASK + 4 * RPC_STREAMS; address += 4)
      if (region_of(address) == REGION_CONFIG && config_read(a, address) != config_read(b, address))
        return 0;
    return 1;
  endfunction

  // word formats

  function automatic int hit_time(int unsigned word);
    /*verilator no_inline_task*/
    return word & 32'h1FFFF;
  endfunction

  function automatic int hit_layer(int unsigned word);
    /*verilator no_inline_task*/
    return (word >> 17) & 3;
  endfunction

  function automatic int hit_cell(int unsigned word);
    /*verilator no_inline_task*/
    return (word >> 19) & 127;
  endfunction

  function automatic int unsigned make_hit(int time_value, int layer, int cell_number, int spare);
    /*verilator no_inline_task*/
    return (int'(time_value) & 32'h1FFFF) | ((layer & 3) << 17) | ((cell_number & 127) << 19) |
           ((spare & 63) << 26);
  endfunction

  function automatic int cluster_position(int unsigned word);
    /*verilator no_inline_task*/
    return sign_extend(word >> 17, 14);
  endfunction

  function automatic int unsigned make_cluster(int time_value, int position, int spare);
    /*verilator no_inline_task*/
    return (int'(time_value) & 32'h1FFFF) | ((position & 16'h3FFF) << 17) | ((spare & 1) << 31);
  endfunction

  function automatic bit time_valid(int time_value);
    /*verilator no_inline_task*/
    return (time_value >> 5) < CROSSINGS_PER_ORBIT;
  endfunction

  function automatic bit dt_masked(config_t c, int stream, int unsigned word);
    /*verilator no_inline_task*/
    int bit_number;
    bit_number = hit_layer(word) * 8 + (hit_cell(word) >> 4);
    return c.dt_mask[stream][bit_number];
  endfunction

  function automatic bit rpc_masked(config_t c, int stream, int unsigned word);
    /*verilator no_inline_task*/
    int bit_number;
    bit_number = (cluster_position(word) >> 9) & 31;
    return c.rpc_mask[stream][bit_number];
  endfunction

  function automatic logic [61:0] pack_segment(segment_t s);
    /*verilator no_inline_task*/
    logic [61:0] w;
    w[16:0] = s.t0[16:0];
    w[32:17] = s.position[15:0];
    w[44:33] = s.slope[11:0];
    w[60:45] = s.chi2[15:0];
    w[61] = s.four_hit;
    return w;
  endfunction

  function automatic logic [63:0] pack_superprimitive(segment_t s, match_t m, int superlayer);
    /*verilator no_inline_task*/
    logic [63:0] w;
    int chi2_field;
    chi2_field = s.chi2 >> 4;
    if (chi2_field > 4095) chi2_field = 4095;
    w[16:0] = m.matched ? m.cluster_time[16:0] : s.t0[16:0];
    w[32:17] = s.position[15:0];
    w[44:33] = m.matched ? m.slope[11:0] : s.slope[11:0];
    w[56:45] = chi2_field[11:0];
    w[59:57] = superlayer[2:0];
    w[60] = s.four_hit;
    w[61] = m.matched;
    w[62] = m.matched ? m.stream[0] : 1'b0;
    w[63] = m.history_miss;
    return w;
  endfunction

  function automatic string describe_superprimitive(logic [63:0] w);
    /*verilator no_inline_task*/
    return $sformatf("sl=%0d t=%0d pos=%0d slope=%0d chi2=%0d four=%0d matched=%0d stream=%0d miss=%0d",
                     w[59:57], w[16:0], $signed(w[32:17]), $signed(w[44:33]), w[56:45], w[60],
                     w[61], w[62], w[63]);
  endfunction

  // fit of one hypothesis

  function automatic int layer_set_of(combination_t c);
    /*verilator no_inline_task*/
    int set;
    set = 0;
    for (int j = 0; j < c.count; j++) set |= 1 << c.layer[j];
    return set;
  endfunction

  function automatic segment_t fit_hypothesis(combination_t c, int k, tile_set_t cfg, int crossing);
    /*verilator no_inline_task*/
    segment_t seg;
    int set;
    int z[LAYERS];
    int s[LAYERS];
    int e[LAYERS];
    int w0[LAYERS];
    int w1[LAYERS];
    longint wire_position[LAYERS];
    longint y[LAYERS];
    longint x[LAYERS];
    longint n;
    longint d;
    longint a;
    longint b;
    longint e1y;
    longint e2y;
    longint reciprocal;
    longint t0;
    longint delta;
    longint s0;
    longint s1;
    longint q;
    longint sum_squares;
    longint p0;
    longint p1;
    longint vp;
    longint vs;
    longint base;
    bit too_wide;
    int chi2;
    seg.valid = 0;
    seg.t0 = 0;
    seg.position = 0;
    seg.slope = 0;
    seg.chi2 = 0;
    seg.four_hit = (c.count == 4);
    seg.key = 0;
    seg.number = c.first_number + k;
    seg.fitted = 0;
    seg.cell_class = (c.cell_number[0] >> 3) & 3;
    set = layer_set_of(c);

    for (int j = 0; j < c.count; j++) begin
      z[j] = 2 * c.layer[j] - 3;
      s[j] = k[j] ? 1 : -1;
      wire_position[j] = longint'(2 * c.cell_number[j] + (c.layer[j] % 2)) * cfg.tmax;
      y[j] = wire_position[j] + s[j] * c.r[j];
    end

    // weights of the layer set
    case (set)
      4'b1111: begin
        w0 = '{1, 1, 1, 1};
        w1 = '{-3, -1, 1, 3};
        vp = cfg.vp4;
        vs = cfg.vs20;
      end
      4'b0111: begin
        e = '{1, -2, 1, 0};
        w0 = '{1, 4, 7, 0};
        w1 = '{-1, 0, 1, 0};
        vp = cfg.vp12;
        vs = cfg.vs4;
      end
      4'b1110: begin
        e = '{1, -2, 1, 0};
        w0 = '{7, 4, 1, 0};
        w1 = '{-1, 0, 1, 0};
        vp = cfg.vp12;
        vs = cfg.vs4;
      end
      4'b1011: begin
        e = '{2, -3, 1, 0};
        w0 = '{8, 9, 11, 0};
        w1 = '{-4, -1, 5, 0};
        vp = cfg.vp28;
        vs = cfg.vs28;
      end
      4'b1101: begin
        e = '{1, -3, 2, 0};
        w0 = '{11, 9, 8, 0};
        w1 = '{-5, 1, 4, 0};
        vp = cfg.vp28;
        vs = cfg.vs28;
      end
      default: return seg;
    endcase

    // crossing time
    if (c.count == 4) begin
      int e1[LAYERS];
      int e2[LAYERS];
      e1 = '{1, -1, -1, 1};
      e2 = '{-1, 3, -3, 1};
      a = 0;
      b = 0;
      e1y = 0;
      e2y = 0;
      for (int j = 0; j < 4; j++) begin
        a += e1[j] * s[j];
        b += e2[j] * s[j];
        e1y += e1[j] * y[j];
        e2y += e2[j] * y[j];
      end
      n = 5 * a * e1y + b * e2y;
      d = 5 * a * a + b * b;
    end else begin
      n = 0;
      d = 0;
      for (int j = 0; j < 3; j++) begin
        n += e[j] * y[j];
        d += e[j] * s[j];
      end
    end
    if (d < 0) begin
      n = -n;
      d = -d;
    end
    if (d == 0) return seg;
    reciprocal = ((longint'(1) <<< 17) + d) / (2 * d);
    t0 = floor_shift(n * reciprocal, 16);

    // drift times and positions
    for (int j = 0; j < c.count; j++) begin
      delta = c.r[j] - t0;
      if (delta < -16 || delta > cfg.tmax + 16) return seg;
      x[j] = wire_position[j] + s[j] * delta;
    end
    if (t0 < 0 || t0 > 543) return seg;

    // chi-square
    chi2 = 0;
    if (c.count == 4) begin
      s0 = 0;
      s1 = 0;
      for (int j = 0; j < 4; j++) begin
        s0 += x[j];
        s1 += z[j] * x[j];
      end
      too_wide = 0;
      sum_squares = 0;
      for (int j = 0; j < 4; j++) begin
        q = 20 * x[j] - 5 * s0 - z[j] * s1;
        if (q > 4095 || q < -4095) too_wide = 1;
        sum_squares += q * q;
      end
      if (too_wide) chi2 = 65535;
      else begin
        sum_squares = sum_squares >>> 8;
        chi2 = (sum_squares > 65535) ? 65535 : int'(sum_squares);
      end
      if (chi2 > cfg.chi2_cut) return seg;
    end

    // outputs
    p0 = 0;
    p1 = 0;
    for (int j = 0; j < c.count; j++) begin
      p0 += w0[j] * x[j];
      p1 += w1[j] * x[j];
    end
    base = modulo(32 * (longint'(crossing) - 16), TIMES_PER_ORBIT);
    seg.valid = 1;
    seg.t0 = modulo(base + t0, TIMES_PER_ORBIT);
    seg.position = saturate(floor_shift(p0 * vp, 16) + cfg.wire_offset, 16);
    seg.slope = saturate(floor_shift(p1 * vs, 16), 12);
    seg.chi2 = chi2;
    seg.key = (c.count == 4) ? chi2 : ((1 << 16) | chi2);
    seg.fitted = modulo(longint'(crossing) - 16 + (t0 >>> 5), CROSSINGS_PER_ORBIT);
    return seg;
  endfunction

  // one crossing of a tile: the enumerated hypotheses and its statistics

  class batch_result;
    longint seq;
    int crossing;
    int hits;
    int evaluated;
    longint total4;
    longint total3;
    int drop4;
    int drop3;
    int overflow;
    combination_t combinations[$];

    // the best result of each cell class, class 0 first; canonical order keeps the lowest number
    function void candidates(tile_set_t cfg, ref segment_t list[$]);
      segment_t winner[CELL_CLASSES];
      segment_t result;
      for (int j = 0; j < CELL_CLASSES; j++) winner[j].valid = 0;
      foreach (combinations[i]) begin
        for (int k = 0; k < combinations[i].hypotheses; k++) begin
          result = fit_hypothesis(combinations[i], k, cfg, crossing);
          if (result.valid && (!winner[result.cell_class].valid || result.key < winner[result.cell_class].key))
            winner[result.cell_class] = result;
        end
      end
      list.delete();
      for (int j = 0; j < CELL_CLASSES; j++) if (winner[j].valid) list.push_back(winner[j]);
    endfunction
  endclass

  // crossing table: the best segment of each fitted crossing until its last batch has drained

  typedef struct {
    bit valid;
    segment_t segment;
    longint batch;
  } table_entry_t;

  class crossing_table;
    table_entry_t entry[TABLE_ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < TABLE_ENTRIES; i++) entry[i].valid = 0;
    endfunction

    function crossing_table copy();
      crossing_table other;
      other = new();
      other.entry = entry;
      return other;
    endfunction

    function int used();
      int n;
      n = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++) n += entry[i].valid;
      return n;
    endfunction

    // returns 0 when the candidate is turned away by a full table
    function bit insert(segment_t candidate, longint batch);
      int free;
      free = -1;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (entry[i].valid && entry[i].segment.fitted == candidate.fitted) begin
          if (entry[i].batch == batch ?
              (candidate.key < entry[i].segment.key ||
               (candidate.key == entry[i].segment.key && candidate.number < entry[i].segment.number)) :
              candidate.key < entry[i].segment.key) begin
            entry[i].segment = candidate;
            entry[i].batch = batch;
          end
          return 1;
        end
        if (!entry[i].valid && free < 0) free = i;
      end
      if (free < 0) return 0;
      entry[free].valid = 1;
      entry[free].segment = candidate;
      entry[free].batch = batch;
      return 1;
    endfunction

    // after batch crossing has drained: every entry 16 to 1781 crossings older, the oldest first
    function void release_after(int crossing, ref segment_t out[$]);
      int age[TABLE_ENTRIES];
      int oldest;
      out.delete();
      for (int i = 0; i < TABLE_ENTRIES; i++)
        age[i] = entry[i].valid ? crossing_difference(crossing, entry[i].segment.fitted) : -1;
      do begin
        oldest = -1;
        for (int i = 0; i < TABLE_ENTRIES; i++)
          if (age[i] >= RELEASE_AGE_FIRST && age[i] <= RELEASE_AGE_LAST && (oldest < 0 || age[i] > age[oldest]))
            oldest = i;
        if (oldest >= 0) begin
          out.push_back(entry[oldest].segment);
          entry[oldest].valid = 0;
          age[oldest] = -1;
        end
      end while (oldest >= 0);
    endfunction

    function string signature();
      string text;
      text = "";
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (entry[i].valid)
          text = {text, $sformatf("%0d:%0d/%0d/%0d/%0d/%0d/%0d/%0d;", i, entry[i].segment.fitted,
                                  entry[i].segment.key, entry[i].segment.number, entry[i].batch,
                                  entry[i].segment.t0, entry[i].segment.position, entry[i].segment.slope)};
      return text;
    endfunction

    // a digest of the live entries, for telling table states apart
    function longint digest();
      longint value;
      value = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (entry[i].valid) begin
          value = value * 1000003 + i + 1;
          value = value * 1000003 + entry[i].segment.fitted;
          value = value * 1000003 + entry[i].segment.key;
          value = value * 1000003 + entry[i].segment.number;
          value = value * 1000003 + entry[i].batch;
          value = value * 1000003 + entry[i].segment.t0;
          value = value * 1000003 + entry[i].segment.position;
          value = value * 1000003 + entry[i].segment.slope;
        end
      return value;
    endfunction
  endclass

  function automatic int saturate16_unsigned(longint value);
    /*verilator no_inline_task*/
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  // hit window, candidate former and hypothesis budget of one tile

  class tile_model;
    int budget;
    longint arrivals;
    window_entry_t window[LAYERS][$];

    function new(int budget_value);
      budget = budget_value;
      clear();
    endfunction

    function void clear();
      arrivals = 0;
      for (int i = 0; i < LAYERS; i++) window[i].delete();
    endfunction

    function tile_model copy();
      tile_model other;
      other = new(budget);
      other.arrivals = arrivals;
      for (int i = 0; i < LAYERS; i++) other.window[i] = window[i];
      return other;
    endfunction

    function int occupancy(int layer);
      return window[layer].size();
    endfunction

    // hits are given as 26-bit hit words in arrival order
    function batch_result take_batch(longint seq, int crossing, int unsigned hits[$]);
      batch_result result;
      window_entry_t anchors[$];
      window_entry_t eligible[LAYERS][$];
      window_entry_t entry;
      int others[3];
      int emitted;
      int n;
      longint count;
      result = new();
      result.seq = seq;
      result.crossing = crossing;
      result.hits = hits.size();
      result.overflow = 0;
      result.total4 = 0;
      result.total3 = 0;

      // window insertion
      foreach (hits[i]) begin
        entry.layer = hit_layer(hits[i]);
        entry.cell_number = hit_cell(hits[i]);
        entry.phase = hit_time(hits[i]) & 31;
        entry.batch = seq;
        entry.order = arrivals;
        arrivals++;
        if (window[entry.layer].size() >= WINDOW_DEPTH) result.overflow++;
        else begin
          window[entry.layer].push_back(entry);
          anchors.push_back(entry);
        end
      end

      // pass 1: four-hit combinations
      emitted = 0;
      foreach (anchors[a]) begin
        gather(anchors[a], eligible);
        n = 0;
        for (int i = 0; i < LAYERS; i++) if (i != anchors[a].layer) others[n++] = i;
        count = longint'(eligible[others[0]].size()) * eligible[others[1]].size() *
                eligible[others[2]].size();
        result.total4 += 16 * count;
        for (int i0 = 0; i0 < eligible[others[0]].size() && emitted < budget; i0++)
          for (int i1 = 0; i1 < eligible[others[1]].size() && emitted < budget; i1++)
            for (int i2 = 0; i2 < eligible[others[2]].size() && emitted < budget; i2++) begin
              window_entry_t members[$];
              members = '{anchors[a], eligible[others[0]][i0], eligible[others[1]][i1],
                          eligible[others[2]][i2]};
              add_combination(result, members, seq, 16, emitted);
            end
      end

      // pass 2: three-hit combinations
      foreach (anchors[a]) begin
        gather(anchors[a], eligible);
        n = 0;
        for (int i = 0; i < LAYERS; i++) if (i != anchors[a].layer) others[n++] = i;
        for (int p = 0; p < 3; p++) begin
          int first;
          int second;
          first = (p == 2) ? others[1] : others[0];
          second = (p == 0) ? others[1] : others[2];
          count = longint'(eligible[first].size()) * eligible[second].size();
          result.total3 += 8 * count;
          for (int i0 = 0; i0 < eligible[first].size() && emitted < budget; i0++)
            for (int i1 = 0; i1 < eligible[second].size() && emitted < budget; i1++) begin
              window_entry_t members[$];
              members = '{anchors[a], eligible[first][i0], eligible[second][i1]};
              add_combination(result, members, seq, 8, emitted);
            end
        end
      end

      result.evaluated = emitted;
      begin
        longint evaluated4;
        longint evaluated3;
        evaluated4 = (result.total4 < budget) ? result.total4 : budget;
        evaluated3 = result.evaluated - evaluated4;
        result.drop4 = saturate16_unsigned(result.total4 - evaluated4);
        result.drop3 = saturate16_unsigned(result.total3 - evaluated3);
      end

      // batch X - 16 leaves when batch X is complete
      for (int i = 0; i < LAYERS; i++)
        while (window[i].size() > 0 && window[i][0].batch <= seq - (WINDOW_CROSSINGS - 1))
          void'(window[i].pop_front());
      return result;
    endfunction

    function void gather(window_entry_t anchor, ref window_entry_t eligible[LAYERS][$]);
      for (int i = 0; i < LAYERS; i++) begin
        eligible[i].delete();
        if (i == anchor.layer) continue;
        for (int e = 0; e < window[i].size(); e++)
          if (window[i][e].order < anchor.order && window[i][e].cell_number >= anchor.cell_number - 4 &&
              window[i][e].cell_number <= anchor.cell_number + 3)
            eligible[i].push_back(window[i][e]);
      end
    endfunction

    function void add_combination(input batch_result result, input window_entry_t members[$],
                                  input longint seq, input int size, ref int emitted);
      combination_t c;
      window_entry_t sorted[$];
      int age;
      sorted = members;
      sorted.sort(m) with (m.layer);
      c.count = sorted.size();
      for (int j = 0; j < LAYERS; j++) begin
        c.layer[j] = 0;
        c.cell_number[j] = 0;
        c.r[j] = 0;
      end
      foreach (sorted[j]) begin
        age = int'(seq - sorted[j].batch);
        c.layer[j] = sorted[j].layer;
        c.cell_number[j] = sorted[j].cell_number;
        c.r[j] = 32 * (16 - age) + sorted[j].phase;
      end
      c.first_number = emitted;
      c.hypotheses = (budget - emitted < size) ? budget - emitted : size;
      emitted += c.hypotheses;
      result.combinations.push_back(c);
    endfunction
  endclass

  // RPC matcher: selection and refinement

  function automatic void select_clusters(cluster_t own[$], cluster_t earlier[$], cluster_t later[$],
                                          output cluster_t selected[$], output int qualified);
    /*verilator no_inline_task*/
    cluster_t candidates[$];
    candidates = own;
    foreach (earlier[i]) candidates.push_back(earlier[i]);
    foreach (later[i]) candidates.push_back(later[i]);
    qualified = candidates.size();
    selected.delete();
    foreach (candidates[i]) if (i < SELECTED_CLUSTERS) selected.push_back(candidates[i]);
  endfunction

  function automatic match_t match_segment(segment_t seg, int age, cluster_t selected[$], int qualified,
                                           int match_window, int match_gain);
    /*verilator no_inline_task*/
    match_t m;
    int best;
    int best_distance;
    int dpos;
    int distance;
    m.history_miss = 0;
    m.matched = 0;
    m.stream = 0;
    m.cluster_time = 0;
    m.slope = seg.slope;
    m.overflow = 0;
    if (age > HISTORY_REACH) begin
      m.history_miss = 1;
      return m;
    end
    m.overflow = qualified > SELECTED_CLUSTERS;
    best = -1;
    best_distance = 0;
    foreach (selected[i]) begin
      dpos = 4 * selected[i].position - seg.position;
      distance = (dpos < 0) ? -dpos : dpos;
      if (distance <= match_window && (best < 0 || distance < best_distance)) begin
        best = i;
        best_distance = distance;
      end
    end
    if (best >= 0) begin
      dpos = 4 * selected[best].position - seg.position;
      m.matched = 1;
      m.stream = selected[best].stream;
      m.cluster_time = selected[best].cluster_time;
      m.slope = saturate(longint'(seg.slope) + floor_shift(longint'(dpos) * match_gain, 10), 12);
    end
    return m;
  endfunction

  // track geometry in time units: the wire of cell c in layer i sits at (2c + i mod 2) * TMAX

  function automatic int nearest_cell(longint x, int layer, int tmax);
    /*verilator no_inline_task*/
    longint twice;
    twice = x - longint'(layer % 2) * tmax;
    if (twice < 0) return -1;
    return int'((twice + tmax) / (2 * tmax));
  endfunction

endpackage
