module candidate_former
  import spb_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       stored,
  input  logic [1:0]                 stored_layer,
  input  logic [3:0]                 stored_position,
  input  logic [6:0]                 stored_cell,
  input  logic [4:0]                 stored_batch,
  input  logic                       batch_end,
  input  logic [11:0]                batch_crossing,
  input  logic [4:0]                 batch_sequence,

  input  logic [3:0][15:0]           entry_valid,
  input  logic [3:0][15:0][6:0]      entry_cell,
  input  logic [3:0][15:0][4:0]      entry_phase,
  input  logic [3:0][15:0][4:0]      entry_batch,
  input  logic [3:0][15:0][3:0]      entry_index,
  input  logic [3:0][3:0]            head,

  output logic                       remove,
  output logic [4:0]                 remove_batch,

  input  logic                       take,
  input  logic                       end_hold,

  output logic [LANES-1:0]           slot_valid,
  output logic [LANES-1:0]           slot_end,
  output logic [LANES-1:0]           slot_end_after,
  output logic [LANES-1:0]           slot_load,
  output hypothesis_t [LANES-1:0]    slot_hypothesis,
  output logic                       slot_bank,
  output logic                       slot_end_bank,
  output logic                       set_issue,
  output logic                       set_bank,

  output batch_info_t                report_info,
  input  logic                       report_taken,

  output logic                       busy
);

  localparam int BUDGET = CROSSING_CYCLES * LANES;
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [1:0] layer;
    logic [3:0] position;
    logic       has4;
    logic       has3;
  } anchor_t;

  // eligibility of every window entry as a partner of an anchor
  function automatic logic [3:0][15:0] partners(input logic [4:0] batch, input logic [6:0] anchor_cell,
                                               input logic [3:0] index, input logic ordered,
                                               input logic [3:0][15:0] valid,
                                               input logic [3:0][15:0][6:0] cells,
                                               input logic [3:0][15:0][4:0] batches,
                                               input logic [3:0][15:0][3:0] indices);
    logic [3:0][15:0] result;
    for (int l = 0; l < 4; l++) begin
      for (int e = 0; e < 16; e++) begin
        logic [4:0] age;
        logic [7:0] offset;
        age    = batch - batches[l][e];
        offset = {1'b0, cells[l][e]} - {1'b0, anchor_cell} + 8'd4;
        result[l][e] = valid[l][e] && (age <= 5'd16) && (offset < 8'd8) &&
                       (!ordered || (age != 5'd0) || (indices[l][e] < index));
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] other_layer(input logic [1:0] anchor, input logic [1:0] j);
    return j + ((2'(j) >= anchor) ? 2'd1 : 2'd0);
  endfunction

  // batch slots: report, table and anchor count
  batch_info_t [SLOTS-1:0]          info;
  logic [SLOTS-1:0][4:0]            anchors;
  anchor_t [SLOTS-1:0][15:0]        table_entry;
  logic [2:0]                       write_pointer;
  logic [2:0]                       pick_pointer;
  logic [2:0]                       issue_pointer;
  logic [2:0]                       report_pointer;
  logic [2:0]                       occupancy;
  logic [2:0]                       pending;

  assign occupancy = write_pointer - report_pointer;
  assign pending   = write_pointer - issue_pointer;

  // arrival stage: the partner masks of each stored hit, registered with it
  logic [3:0][15:0] arrival_partners;
  logic             arrived;
  logic [1:0]       arrived_layer;
  logic [3:0]       arrived_position;
  logic [2:0][15:0] arrival_mask;
  logic             arrived_end;
  logic [11:0]      arrived_crossing;
  logic [4:0]       arrived_sequence;

  assign arrival_partners = partners(stored_batch, stored_cell, 4'd0, 1'b0, entry_valid, entry_cell,
                                     entry_batch, entry_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived     <= 1'b0;
      arrived_end <= 1'b0;
    end else begin
      arrived     <= stored;
      arrived_end <= batch_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stored) begin
      arrived_layer    <= stored_layer;
      arrived_position <= stored_position;
      for (int j = 0; j < 3; j++) begin
        arrival_mask[j] <= arrival_partners[other_layer(stored_layer, 2'(j))];
      end
    end
    if (batch_end) begin
      arrived_crossing <= batch_crossing;
      arrived_sequence <= batch_sequence;
    end
  end

  // counting, one anchor per arriving hit
  logic [2:0][4:0]  arrival_count;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      arrival_count[j] = '0;
      for (int e = 0; e < 16; e++) begin
        arrival_count[j] = arrival_count[j] + {4'd0, arrival_mask[j][e]};
      end
    end
  end

  logic             count_valid;
  logic [2:0][4:0]  count_partners;
  logic [16:0]      sum4;
  logic [13:0]      sum3;
  logic             finalize;
  logic [4:0]       arriving_anchors;
  logic             arriving_torn;
  logic [16:0]      carry4;
  logic [16:0]      carry3;
  logic [11:0]      finalize_crossing;
  logic [4:0]       finalize_batch;
  logic             full;
  logic [1:0]       arrival_slot;
  logic             arrival_room;

  assign full         = (occupancy == 3'(SLOTS));
  assign arrival_slot = finalize ? 2'(write_pointer + 3'd1) : write_pointer[1:0];
  assign arrival_room = finalize ? (occupancy < 3'(SLOTS - 1)) : !full;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid      <= 1'b0;
      finalize         <= 1'b0;
      sum4             <= '0;
      sum3             <= '0;
      arriving_anchors <= '0;
      arriving_torn    <= 1'b0;
    end else begin
      count_valid <= arrived;
      finalize    <= arrived_end;
      if (finalize) begin
        sum4 <= '0;
        sum3 <= '0;
      end else if (count_valid) begin
        sum4 <= sum4 + 17'(count_partners[0] * count_partners[1] * count_partners[2]);
        sum3 <= sum3 + 14'(count_partners[0] * count_partners[1] + count_partners[0] * count_partners[2] +
                           count_partners[1] * count_partners[2]);
      end
      if (finalize) begin
        arriving_anchors <= {4'd0, arrived};
        arriving_torn    <= arrived && !arrival_room;
      end else if (arrived) begin
        arriving_anchors <= arriving_anchors + 5'd1;
        arriving_torn    <= arriving_torn || !arrival_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      count_partners <= arrival_count;
    end
    if (arrived_end) begin
      finalize_crossing <= arrived_crossing;
      finalize_batch    <= arrived_sequence;
    end
  end

  // anchor records, written as the hits arrive
  logic [SLOTS-1:0] table_clk;
  logic [3:0]       record_index;
  anchor_t          arrival_record;
  logic [2:0]       arrival_nonzero;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      arrival_nonzero[j] = |arrival_mask[j];
    end
  end

  assign record_index          = finalize ? 4'd0 : arriving_anchors[3:0];
  assign arrival_record.layer    = arrived_layer;
  assign arrival_record.position = arrived_position;
  assign arrival_record.has4     = &arrival_nonzero;
  assign arrival_record.has3     = (arrival_nonzero[0] && arrival_nonzero[1]) || (arrival_nonzero[0] && arrival_nonzero[2]) ||
                                   (arrival_nonzero[1] && arrival_nonzero[2]);

  for (genvar s = 0; s < SLOTS; s++) begin : g_table
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrived && arrival_room && (arrival_slot == 2'(s))) || rst),
      .test_enable (scan_en),
      .gated_clock (table_clk[s])
    );

    anchor_t [15:0] records;

    always_ff @(posedge table_clk[s]) begin
      records[record_index] <= arrival_record;
    end

    assign table_entry[s] = records;
  end

  // batch report at the end of counting
  logic [20:0] total4;
  logic [16:0] total3;
  logic [20:0] evaluated4;
  logic [16:0] evaluated3;
  logic        skip;
  logic [20:0] dropped4;
  logic [16:0] dropped3;
  batch_info_t finalized;

  assign total4     = {sum4, 4'd0};
  assign total3     = {sum3, 3'd0};
  assign skip       = arriving_torn || (pending >= 3'd2);
  assign evaluated4 = skip ? 21'd0 : ((total4 < 21'(BUDGET)) ? total4 : 21'(BUDGET));
  assign evaluated3 = skip ? 17'd0 :
                      ((total3 < 17'(21'(BUDGET) - evaluated4)) ? total3 : 17'(21'(BUDGET) - evaluated4));
  assign dropped4   = total4 - evaluated4 + 21'(carry4);
  assign dropped3   = total3 - evaluated3 + carry3;

  always_comb begin
    finalized.crossing   = finalize_crossing;
    finalized.batch      = finalize_batch;
    finalized.skip       = skip;
    finalized.hypotheses = 8'(evaluated4 + 21'(evaluated3));
    finalized.drop4      = (dropped4 > 21'd65535) ? 16'hffff : dropped4[15:0];
    finalized.drop3      = (dropped3 > 17'd65535) ? 16'hffff : dropped3[15:0];
  end

  // a batch that finds every slot taken is not kept; its hypotheses join the next report as dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      carry4 <= '0;
      carry3 <= '0;
    end else if (finalize) begin
      if (full) begin
        carry4 <= (dropped4 > 21'd65535) ? 17'd65535 : dropped4[16:0];
        carry3 <= (dropped3 > 17'd65535) ? 17'd65535 : dropped3;
      end else begin
        carry4 <= '0;
        carry3 <= '0;
      end
    end
  end

  logic [SLOTS-1:0] info_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_info
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((finalize && !full && (write_pointer[1:0] == 2'(s))) || rst),
      .test_enable (scan_en),
      .gated_clock (info_clk[s])
    );

    batch_info_t slot_info;
    logic [4:0]  slot_anchors;

    always_ff @(posedge info_clk[s]) begin
      slot_info    <= finalized;
      slot_anchors <= arriving_anchors;
    end

    assign info[s]    = slot_info;
    assign anchors[s] = slot_anchors;
  end

  assign report_info  = info[report_pointer[1:0]];

  // pick: anchors of pass 1, then of pass 2, then the end of the batch
  logic        pick_pass2;
  logic [4:0]  pick_next;
  logic        pick_flush;
  logic [1:0]  pick_slot;
  logic        pick_available;
  logic [15:0] below_count;
  logic [15:0] has4_flags;
  logic [15:0] has3_flags;
  logic [15:0] candidates4;
  logic [15:0] candidates3;
  logic        found4;
  logic        found3;
  logic [3:0]  choice;
  logic        choice_pass2;
  logic        choice_end;
  logic [1:0]  chosen_layer;
  logic [3:0]  chosen_position;

  assign pick_slot      = pick_pointer[1:0];
  assign pick_available = (pick_pointer != write_pointer);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      below_count[k] = (5'(k) < anchors[pick_slot]);
      has4_flags[k]  = table_entry[pick_slot][k].has4;
      has3_flags[k]  = table_entry[pick_slot][k].has3;
    end
  end

  assign candidates4  = has4_flags & below_count & at_or_above(pick_next) & {16{!pick_pass2}};
  assign candidates3  = has3_flags & below_count & at_or_above(pick_pass2 ? pick_next : 5'd0);
  assign found4       = |candidates4;
  assign found3       = |candidates3;
  assign choice       = found4 ? lowest_set(candidates4) : lowest_set(candidates3);
  assign choice_pass2 = !found4;
  assign choice_end   = info[pick_slot].skip || pick_flush || (!found4 && !found3);
  assign chosen_layer    = table_entry[pick_slot][choice].layer;
  assign chosen_position = table_entry[pick_slot][choice].position;

  // token register between pick and the partner masks
  logic       token_valid;
  logic       token_end;
  logic [1:0] token_slot;
  logic       token_pass2;
  logic [1:0] token_layer;
  logic [3:0] token_position;
  logic [6:0] token_cell;
  logic [3:0] token_index;
  logic [4:0] token_batch;
  logic       token_move;
  logic       pick_move;
  logic       anchor_room;
  logic       flush_request;
  logic [1:0] flush_slot;

  assign token_move = token_valid && anchor_room;
  assign pick_move  = pick_available && (!token_valid || token_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid  <= 1'b0;
      pick_pointer <= '0;
      pick_pass2   <= 1'b0;
      pick_next    <= '0;
      pick_flush   <= 1'b0;
    end else begin
      if (pick_move) begin
        token_valid <= 1'b1;
      end else if (token_move) begin
        token_valid <= 1'b0;
      end
      if (pick_move && choice_end) begin
        pick_pointer <= pick_pointer + 3'd1;
        pick_pass2   <= 1'b0;
        pick_next    <= '0;
        pick_flush   <= 1'b0;
      end else begin
        if (pick_move) begin
          pick_pass2 <= choice_pass2;
          pick_next  <= {1'b0, choice} + 5'd1;
        end
        if (flush_request && pick_available && (flush_slot == pick_slot)) begin
          pick_flush <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      token_end      <= choice_end;
      token_slot     <= pick_slot;
      token_pass2    <= choice_pass2;
      token_layer    <= chosen_layer;
      token_position <= chosen_position;
      token_cell     <= entry_cell[chosen_layer][chosen_position];
      token_index    <= entry_index[chosen_layer][chosen_position];
      token_batch    <= info[pick_slot].batch;
    end
  end

  // partner masks in arrival order, from the oldest possible entry at each layer's head
  typedef struct packed {
    logic [1:0]       slot;
    logic             pass2;
    logic [1:0]       layer;
    logic [3:0]       position;
    logic [2:0][15:0] mask;
    logic [2:0][3:0]  origin;
    logic [2:0][3:0]  first;
  } anchor_set_t;

  logic [3:0][15:0] token_partners;
  anchor_set_t      token_set;

  assign token_partners = partners(token_batch, token_cell, token_index, 1'b1, entry_valid, entry_cell,
                                   entry_batch, entry_index);

  always_comb begin
    token_set.slot     = token_slot;
    token_set.pass2    = token_pass2;
    token_set.layer    = token_layer;
    token_set.position = token_position;
    for (int j = 0; j < 3; j++) begin
      token_set.origin[j] = head[other_layer(token_layer, 2'(j))];
      token_set.mask[j]   = rotate_down(token_partners[other_layer(token_layer, 2'(j))], token_set.origin[j]);
      token_set.first[j]  = lowest_set(token_set.mask[j]);
    end
  end

  // anchor queue of two
  anchor_set_t [1:0] anchor_queue;
  logic [1:0]        anchor_fill;
  logic              anchor_pop;
  anchor_set_t       anchor_head;
  logic [1:0]        anchor_end_queue;
  logic              anchor_head_end;

  assign anchor_room = (anchor_fill != 2'd2) || anchor_pop;
  assign anchor_head     = anchor_queue[0];
  assign anchor_head_end = anchor_end_queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      anchor_fill <= '0;
    end else begin
      anchor_fill <= anchor_fill + {1'b0, token_move} - {1'b0, anchor_pop};
    end
  end

  logic [1:0] anchor_clk;

  for (genvar q = 0; q < 2; q++) begin : g_anchor_queue
    logic write_here;

    if (q == 0) begin : g_front
      assign write_here = token_move && ((anchor_fill == 2'd0) || ((anchor_fill == 2'd1) && anchor_pop));
    end else begin : g_back
      assign write_here = token_move && ((anchor_fill == 2'd1 && !anchor_pop) || (anchor_fill == 2'd2));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here || (anchor_pop && q == 0) || rst),
      .test_enable (scan_en),
      .gated_clock (anchor_clk[q])
    );

    anchor_set_t set_value;
    logic        end_value;

    if (q == 0) begin : g_front_entry
      always_ff @(posedge anchor_clk[q]) begin
        set_value <= write_here ? token_set : anchor_queue[1];
        end_value <= write_here ? token_end : anchor_end_queue[1];
      end
    end else begin : g_back_entry
      always_ff @(posedge anchor_clk[q]) begin
        set_value <= token_set;
        end_value <= token_end;
      end
    end

    assign anchor_queue[q]     = set_value;
    assign anchor_end_queue[q] = end_value;
  end

  // combination iterator
  anchor_set_t current;
  logic        current_valid;
  logic [2:0][3:0] index;
  logic [1:0]  pair;
  logic [6:0]  remaining;
  logic        discard;
  logic [1:0]  discard_slot;
  logic        request_valid;
  logic        can_emit;
  logic [2:0]  combo_fill;

  logic [2:0][15:0] later;
  logic [2:0]       has_later;
  logic [2:0][3:0]  next_index;
  logic [2:0]       nonzero;
  logic [2:1]       pair_ok;
  logic [2:0][3:0]  index_next;
  logic [1:0]       pair_next;
  logic             anchor_done;
  logic [4:0]       combo_size;
  logic [4:0]       combo_count;
  logic             budget_out;

  assign can_emit = ({1'b0, combo_fill} + {3'd0, request_valid}) < 4'd4;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      later[j]      = current.mask[j] & above(index[j]);
      has_later[j]  = |later[j];
      next_index[j] = lowest_set(later[j]);
      nonzero[j]    = |current.mask[j];
    end
    pair_ok = {nonzero[1] && nonzero[2], nonzero[0] && nonzero[2]};
  end

  function automatic logic [1:0] pair_outer(input logic [1:0] p);
    return (p == 2'd2) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] pair_inner(input logic [1:0] p);
    return (p == 2'd0) ? 2'd1 : 2'd2;
  endfunction

  always_comb begin
    index_next  = index;
    pair_next   = pair;
    anchor_done = 1'b0;
    if (!current.pass2) begin
      if (has_later[2]) begin
        index_next[2] = next_index[2];
      end else if (has_later[1]) begin
        index_next[1] = next_index[1];
        index_next[2] = current.first[2];
      end else if (has_later[0]) begin
        index_next    = {current.first[2], current.first[1], next_index[0]};
      end else begin
        anchor_done = 1'b1;
      end
    end else begin
      if (has_later[pair_inner(pair)]) begin
        index_next[pair_inner(pair)] = next_index[pair_inner(pair)];
      end else if (has_later[pair_outer(pair)]) begin
        index_next[pair_outer(pair)] = next_index[pair_outer(pair)];
        index_next[pair_inner(pair)] = current.first[pair_inner(pair)];
      end else if (pair == 2'd0 && pair_ok[1]) begin
        pair_next  = 2'd1;
        index_next = current.first;
      end else if (pair != 2'd2 && pair_ok[2]) begin
        pair_next  = 2'd2;
        index_next = current.first;
      end else begin
        anchor_done = 1'b1;
      end
    end
  end

  assign combo_size  = current.pass2 ? 5'd8 : 5'd16;
  assign combo_count = (remaining < 7'(combo_size)) ? remaining[4:0] : combo_size;
  assign budget_out  = ({2'd0, combo_count} == remaining);

  logic       emit_combo;
  logic       emit_end;
  logic       load_head;
  logic [2:0] head_nonzero;
  logic [1:0] head_first_pair;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      head_nonzero[j] = |anchor_head.mask[j];
    end
  end

  assign head_first_pair = (head_nonzero[0] && head_nonzero[1]) ? 2'd0 : ((head_nonzero[0] && head_nonzero[2]) ? 2'd1 : 2'd2);

  always_comb begin
    emit_combo = 1'b0;
    emit_end   = 1'b0;
    load_head  = 1'b0;
    anchor_pop = 1'b0;
    if (current_valid) begin
      emit_combo = can_emit;
      if (can_emit && !budget_out && anchor_done && anchor_fill != 2'd0 && !anchor_head_end) begin
        load_head  = 1'b1;
        anchor_pop = 1'b1;
      end
    end else if (anchor_fill != 2'd0) begin
      if (anchor_head_end) begin
        emit_end   = can_emit;
        anchor_pop = can_emit;
      end else if (discard && anchor_head.slot == discard_slot) begin
        anchor_pop = 1'b1;
      end else begin
        load_head  = 1'b1;
        anchor_pop = 1'b1;
      end
    end
  end

  assign flush_request = emit_combo && budget_out;
  assign flush_slot    = current.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      remaining     <= 7'(BUDGET);
      discard       <= 1'b0;
    end else begin
      if (load_head) begin
        current_valid <= 1'b1;
      end else if (emit_combo && (budget_out || anchor_done)) begin
        current_valid <= 1'b0;
      end
      if (emit_end) begin
        remaining <= 7'(BUDGET);
        discard   <= 1'b0;
      end else if (emit_combo) begin
        remaining <= remaining - {2'd0, combo_count};
        if (budget_out) begin
          discard <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      current <= anchor_head;
      index   <= anchor_head.first;
      pair    <= head_first_pair;
    end else if (emit_combo) begin
      index <= index_next;
      pair  <= pair_next;
    end
    if (emit_combo && budget_out) begin
      discard_slot <= current.slot;
    end
  end

  // combination request: physical entry of each layer
  logic             request_end;
  logic [1:0]       request_slot;
  logic [3:0]       request_present;
  logic [3:0][3:0]  request_position;
  logic [4:0]       request_count;
  logic [3:0][3:0]  emit_position;
  logic [3:0]       emit_present;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      emit_position[l] = current.position;
    end
    for (int j = 0; j < 3; j++) begin
      emit_position[other_layer(current.layer, 2'(j))] = index[j] + current.origin[j];
    end
    if (!current.pass2) begin
      emit_present = 4'b1111;
    end else begin
      emit_present = 4'b0001 << current.layer;
      emit_present[other_layer(current.layer, pair_outer(pair))] = 1'b1;
      emit_present[other_layer(current.layer, pair_inner(pair))] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= emit_combo || emit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_combo || emit_end) begin
      request_end      <= emit_end;
      request_slot     <= emit_end ? anchor_head.slot : current.slot;
      request_present  <= emit_present;
      request_position <= emit_position;
      request_count    <= combo_count;
    end
  end

  // read the hits of the combination and form their relative times
  typedef struct packed {
    logic            is_end;
    logic [3:0]      present;
    logic [3:0][6:0] cell_number;
    logic [3:0][9:0] relative;
    logic [4:0]      count;
  } combination_t;

  combination_t read_combination;
  logic [4:0]   request_batch;

  assign request_batch = info[request_slot].batch;

  always_comb begin
    read_combination.is_end  = request_end;
    read_combination.present = request_present;
    read_combination.count   = request_count;
    for (int l = 0; l < 4; l++) begin
      logic [4:0] age;
      age = request_batch - entry_batch[l][request_position[l]];
      read_combination.cell_number[l] = entry_cell[l][request_position[l]];
      read_combination.relative[l]    = {5'd16 - age, entry_phase[l][request_position[l]]};
    end
  end

  assign remove       = request_valid && request_end;
  assign remove_batch = request_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      report_pointer <= '0;
    end else begin
      if (finalize && !full) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (remove) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (report_taken) begin
        report_pointer <= report_pointer + 3'd1;
      end
    end
  end

  // combination queue of four, read three deep by the issuer
  typedef struct packed {
    logic [3:0]      present;
    logic [3:0][6:0] cell_number;
    logic [3:0][9:0] relative;
  } payload_t;

  logic [3:0]         combo_end;
  logic [3:0][4:0]    queued_count;
  payload_t [3:0]     combo_payload;
  logic [1:0]         combo_head;
  logic [1:0]         combo_tail;
  logic [1:0]         combo_pops;
  logic [3:0]         combo_clk;

  for (genvar q = 0; q < 4; q++) begin : g_combo_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((request_valid && combo_tail == 2'(q)) || rst),
      .test_enable (scan_en),
      .gated_clock (combo_clk[q])
    );

    logic       end_value;
    logic [4:0] count_value;
    payload_t   payload_value;

    always_ff @(posedge combo_clk[q]) begin
      end_value     <= read_combination.is_end;
      count_value   <= read_combination.count;
      payload_value <= '{present: read_combination.present, cell_number: read_combination.cell_number,
                         relative: read_combination.relative};
    end

    assign combo_end[q]     = end_value;
    assign queued_count[q]   = count_value;
    assign combo_payload[q] = payload_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      combo_head <= '0;
      combo_tail <= '0;
      combo_fill <= '0;
    end else begin
      combo_head <= combo_head + combo_pops;
      combo_tail <= combo_tail + {1'b0, request_valid};
      combo_fill <= combo_fill + {2'd0, request_valid} - {1'b0, combo_pops};
    end
  end

  // issue decision: one row of LANES slots a cycle, at most one crossing boundary a row; while
  // end_hold is set a row stops short of the next end marker
  logic [2:0]            look_end;
  logic [2:0][LANES-1:0] look_last;
  logic [1:0]            available;
  logic [4:0]            head_offset;
  logic [6:0]            hypothesis_number;
  logic                  started;
  logic                  load_pending;
  logic [LANES-1:0]      load_later;

  assign available = (combo_fill > 3'd3) ? 2'd3 : combo_fill[1:0];

  // look_last[i][m]: the m-th lane taken from look entry i in this row takes its last hypothesis
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] entry;
      entry       = combo_head + 2'(i);
      look_end[i] = combo_end[entry];
      for (int m = 0; m < LANES; m++) begin
        look_last[i][m] = (queued_count[entry] == ((i == 0) ? head_offset : 5'd0) + 5'(m + 1));
      end
    end
  end

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][1:0] lane_entry;
  logic [LANES-1:0][3:0] lane_k;
  logic                  boundary;
  logic [2:0]            boundary_position;
  logic [4:0]            offset_next;
  logic [1:0]            pops;

  always_comb begin
    logic [1:0] entry;
    logic [4:0] offset;
    logic [1:0] taken;
    logic       stop;
    entry             = '0;
    offset            = head_offset;
    taken             = '0;
    stop              = 1'b0;
    boundary          = 1'b0;
    boundary_position = 3'(LANES);
    lane_valid        = '0;
    lane_entry        = '0;
    lane_k            = '0;
    for (int j = 0; j <= LANES; j++) begin
      if (!stop && (entry < available) && look_end[entry]) begin
        if (boundary || end_hold) begin
          stop = 1'b1;
        end else begin
          boundary          = 1'b1;
          boundary_position = 3'(j);
          entry             = entry + 2'd1;
        end
      end
      if (j < LANES && !stop && (entry < available) && !look_end[entry]) begin
        lane_valid[j] = 1'b1;
        lane_entry[j] = entry;
        lane_k[j]     = offset[3:0];
        if (look_last[entry][taken]) begin
          entry  = entry + 2'd1;
          offset = '0;
          taken  = '0;
        end else begin
          offset = offset + 5'd1;
          taken  = taken + 2'd1;
        end
      end
    end
    pops        = entry;
    offset_next = offset;
  end

  assign combo_pops = pops;

  logic [LANES-1:0] segment_new;
  logic             old_has;
  logic             new_has;
  logic             use_all;
  logic             use_new;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      segment_new[j] = boundary && (3'(j) >= boundary_position);
    end
  end

  assign old_has = |(lane_valid & ~segment_new);
  assign new_has = |(lane_valid & segment_new);
  assign use_all = load_pending && !started && old_has;
  assign use_new = load_pending && !use_all && new_has;

  // first row of a new set, a cycle ahead of its slots; the set's bank is the other one
  assign set_issue = use_all || use_new;

  logic [LANES-1:0][6:0] lane_number;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [6:0] earlier;
      earlier = '0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j && lane_valid[i] && (segment_new[i] == segment_new[j])) begin
          earlier = earlier + 7'd1;
        end
      end
      lane_number[j] = (segment_new[j] ? 7'd0 : hypothesis_number) + earlier;
    end
  end

  logic [6:0] issued_old;
  logic [6:0] issued_new;

  always_comb begin
    issued_old = '0;
    issued_new = '0;
    for (int j = 0; j < LANES; j++) begin
      issued_old = issued_old + {6'd0, lane_valid[j] && !segment_new[j]};
      issued_new = issued_new + {6'd0, lane_valid[j] && segment_new[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_offset       <= '0;
      hypothesis_number <= '0;
      started           <= 1'b0;
      load_pending      <= 1'b0;
      load_later        <= '0;
      set_bank          <= 1'b0;
    end else begin
      head_offset       <= offset_next;
      hypothesis_number <= boundary ? issued_new : hypothesis_number + issued_old;
      started           <= boundary ? new_has : (started || old_has);
      load_pending      <= take || (load_pending && !use_all && !use_new);
      load_later        <= use_new ? ~segment_new : '0;
      set_bank          <= set_bank ^ set_issue;
    end
  end

  // issue register: the row is read from the queue a cycle after its decision; a popped entry is
  // rewritten no earlier than the end of that cycle, because the writer only fills free entries
  logic [LANES-1:0]      issue_valid;
  logic                  issue_end;
  logic [LANES-1:0]      issue_end_after;
  logic [LANES-1:0]      issue_load;
  logic                  issue_bank;
  logic                  issue_end_bank;
  logic [LANES-1:0][1:0] issue_index;
  logic [LANES-1:0][3:0] issue_k;
  logic [LANES-1:0][6:0] issue_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid     <= '0;
      issue_end       <= 1'b0;
      issue_end_after <= '0;
      issue_load      <= '0;
    end else begin
      issue_valid     <= lane_valid;
      issue_end       <= boundary;
      issue_end_after <= {LANES{boundary}} & ~segment_new;
      issue_load      <= load_later | {LANES{use_all}} | ({LANES{use_new}} & segment_new);
    end
  end

  // bank bits: loads always take the newest set, a marker the bank of the crossing it ends
  always_ff @(posedge clk) begin
    issue_bank     <= set_bank ^ set_issue;
    issue_end_bank <= set_bank ^ use_all;
  end

  assign slot_bank     = issue_bank;
  assign slot_end_bank = issue_end_bank;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      issue_index[j]  <= combo_head + lane_entry[j];
      issue_k[j]      <= lane_k[j];
      issue_number[j] <= lane_number[j];
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [1:0]   rank;
      payload_t   issued;
      issued            = combo_payload[issue_index[j]];
      slot_valid[j]     = issue_valid[j];
      slot_end[j]       = issue_end;
      slot_end_after[j] = issue_end_after[j];
      slot_load[j]      = issue_load[j];
      slot_hypothesis[j].present     = issued.present;
      slot_hypothesis[j].cell_number = issued.cell_number;
      slot_hypothesis[j].relative    = issued.relative;
      slot_hypothesis[j].number      = issue_number[j];
      rank = '0;
      for (int l = 0; l < 4; l++) begin
        slot_hypothesis[j].side[l] = issued.present[l] && issue_k[j][rank];
        rank = rank + {1'b0, issued.present[l]};
      end
    end
  end

  // a batch waiting for its report needs no clock here until the report is taken
  assign busy = stored || batch_end || arrived || arrived_end || count_valid || finalize || (pending != 3'd0) ||
                report_taken || token_valid ||
                (anchor_fill != 2'd0) || current_valid || request_valid || (combo_fill != 3'd0) ||
                (|load_later) || (|issue_valid) || issue_end;

endmodule
