package spb_pkg;

  localparam int CROSSING_CYCLES = 25;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int ORBIT_TIME = 114048;
  localparam int BATCH_HITS = 16;
  localparam int TIME_SPAN = 543;
  localparam int QUEUE_ENTRIES = 8;
  localparam int CONFIG_WORDS = 9;
  localparam int CHI2_MAX = 65535;
  localparam int CELL_CLASSES = 4;
  localparam int TABLE_ENTRIES = 8;
  localparam int RELEASE_NEAREST = 16;
  localparam int RELEASE_FARTHEST = 1781;

  // value widths follow from the 16-bit VDRIFT register
  typedef struct packed {
    logic [9:0]  tmax;
    logic [15:0] chi2_cut;
    logic [15:0] wire_offset;
    logic [13:0] vp4;
    logic [12:0] vp12;
    logic [11:0] vp28;
    logic [16:0] vs4;
    logic [13:0] vs20;
    logic [13:0] vs28;
  } fit_config_t;

  typedef struct packed {
    logic [3:0]      present;
    logic [3:0][6:0] cell_number;
    logic [3:0][9:0] relative;
    logic [3:0]      side;
    logic [6:0]      number;
  } hypothesis_t;

  typedef struct packed {
    logic [19:0]      key;
    logic [6:0]       number;
    logic [9:0]       t0;
    logic [3:0]       present;
    logic [3:0][19:0] position;
  } fit_result_t;

  typedef struct packed {
    logic [7:0]  hypotheses;
    logic [15:0] drop4;
    logic [15:0] drop3;
  } batch_stats_t;

  typedef struct packed {
    logic [11:0] crossing;
    logic [4:0]  batch;
    logic        skip;
    logic [7:0]  hypotheses;
    logic [15:0] drop4;
    logic [15:0] drop3;
  } batch_info_t;

  function automatic logic [15:0] reciprocal(input int unsigned divisor);
    return 16'((131072 + divisor) / (2 * divisor));
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] above(input logic [3:0] index);
    return ~((16'd2 << index) - 16'd1);
  endfunction

  function automatic logic [15:0] at_or_above(input logic [4:0] index);
    return (index > 5'd15) ? 16'd0 : ~((16'd1 << index) - 16'd1);
  endfunction

  function automatic logic [15:0] rotate_down(input logic [15:0] bits, input logic [3:0] amount);
    return 16'({bits, bits} >> amount);
  endfunction

endpackage
