module crossing_table
  import spb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         candidate_valid,
  input  logic         candidate_found,
  input  logic         candidate_last,
  input  logic [61:0]  candidate_segment,
  input  logic [6:0]   candidate_number,
  input  logic [4:0]   candidate_batch,
  input  logic [11:0]  candidate_crossing,
  input  batch_stats_t candidate_stats,

  output logic         push,
  output logic [61:0]  push_data,
  input  logic         queue_full,

  output logic         report_valid,
  output batch_stats_t report_stats,
  output logic [7:0]   report_slot_full,
  output logic [3:0]   report_segment,
  output logic [3:0]   report_queue_drop,

  output logic         busy
);

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int JOBS = 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // the key from a segment's four_hit and chi2 fields
  function automatic logic [16:0] key_of(input logic [16:0] fields);
    return {!fields[16], fields[15:0]};
  endfunction

  // pair (i, j) with i < j
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][61:0] entry_segment;
  logic [ENTRIES-1:0][6:0]  entry_number;
  logic [ENTRIES-1:0][4:0]  entry_batch;

  // update: the entry of the candidate's fitted crossing, else the lowest free one; the entry that
  // a release empties in the same cycle counts as free, so that a batch's releases, which start no
  // later than the next batch's first candidate and go on one a cycle, always come first
  logic [ENTRIES-1:0] in_use;
  logic [11:0]        fitted;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] better;
  logic               hit;
  logic [ENTRIES-1:0] free;
  logic               accept;
  logic [ENTRIES-1:0] write;
  logic               turned_away;

  assign fitted = candidate_segment[16:5];

  // within the entry's own batch the lower hypothesis number wins a tie, a later batch needs a lower
  // key; every entry is compared, so that no select stands between the equalities and the compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e]  = entry_valid[e] && (entry_segment[e][16:5] == fitted);
      better[e] = {key_of(candidate_segment[61:45]), candidate_number} <
                  {key_of(entry_segment[e][61:45]), (entry_batch[e] == candidate_batch) ? entry_number[e] : 7'd0};
    end
  end

  assign hit    = |match;
  assign free   = ~in_use & (in_use + 8'd1);
  assign accept = candidate_valid && candidate_found;
  assign write  = {ENTRIES{accept}} & (hit ? (match & better) : free);

  assign turned_away = accept && !hit && (&in_use);

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clock (data_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [61:0] segment;
    logic [6:0]  number;
    logic [4:0]  batch;

    always_ff @(posedge data_clk) begin
      if (write[e]) begin
        segment <= candidate_segment;
        number  <= candidate_number;
        batch   <= candidate_batch;
      end
    end

    assign entry_segment[e] = segment;
    assign entry_number[e]  = number;
    assign entry_batch[e]   = batch;
  end

  // batches waiting for their releases, in order
  typedef struct packed {
    logic [11:0]  crossing;
    batch_stats_t stats;
    logic [2:0]   slot_full;
  } job_t;

  job_t [JOBS-1:0] job;
  logic [1:0]      job_head;
  logic [1:0]      job_tail;
  logic [2:0]      job_count;
  logic [2:0]      turned;
  logic            job_push;
  logic            job_pop;
  job_t            head;

  assign job_push = candidate_valid && candidate_last;
  assign head     = job[job_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head  <= '0;
      job_tail  <= '0;
      job_count <= '0;
      turned    <= '0;
    end else begin
      job_head  <= job_head + 2'(job_pop);
      job_tail  <= job_tail + 2'(job_push);
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      if (job_push) begin
        turned <= '0;
      end else if (turned_away) begin
        turned <= turned + 3'd1;
      end
    end
  end

  for (genvar q = 0; q < JOBS; q++) begin : g_job
    logic job_clk;
    job_t held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((job_push && (job_tail == 2'(q))) || rst),
      .test_enable (scan_en),
      .gated_clock (job_clk)
    );

    always_ff @(posedge job_clk) begin
      held <= '{crossing: candidate_crossing, stats: candidate_stats, slot_full: turned + 3'(turned_away)};
    end

    assign job[q] = held;
  end

  // release: the head batch's entries 16 to 1,781 crossings back, found in one cycle and
  // sent from the next one a cycle, the farthest back first
  logic [ENTRIES-1:0][11:0] distance;
  logic [ENTRIES-1:0]       due;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [12:0] difference;
      difference  = {1'b0, head.crossing} - {1'b0, entry_segment[e][16:5]};
      distance[e] = difference[12] ? 12'(difference + 13'(ORBIT_CROSSINGS)) : difference[11:0];
      due[e]      = entry_valid[e] && (distance[e] >= 12'(RELEASE_NEAREST)) &&
                    (distance[e] <= 12'(RELEASE_FARTHEST));
    end
  end

  logic               prepared;
  logic               prepare;
  logic [ENTRIES-1:0] release_mask;
  logic [PAIRS-1:0]   farther;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] emptied;
  logic               last_release;
  logic [3:0]         released;
  logic [3:0]         dropped;
  logic               release_clk;

  assign prepare = (job_count != 3'd0) && !prepared;

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (prepare || prepared || rst),
    .test_enable (scan_en),
    .gated_clock (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (prepare) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          farther[pair_index(i, j)] <= distance[i] > distance[j];
        end
      end
    end
    release_mask <= prepare ? due : (release_mask & ~pick);
  end

  // the fitted crossings of the entries differ, so two due entries never lie equally far back
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = release_mask[i];
      for (int j = 0; j < i; j++) begin
        if (release_mask[j] && farther[pair_index(j, i)]) begin
          pick[i] = 1'b0;
        end
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (release_mask[j] && !farther[pair_index(i, j)]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    push_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        push_data = push_data | entry_segment[e];
      end
    end
  end

  assign push         = prepared && (release_mask != '0);
  assign emptied      = pick & {ENTRIES{push}};
  assign in_use       = entry_valid & ~emptied;
  assign last_release = prepared && ((release_mask & ~pick) == '0);
  assign job_pop      = last_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      prepared    <= 1'b0;
      released    <= '0;
      dropped     <= '0;
    end else begin
      entry_valid <= in_use | write;
      prepared    <= prepare || (prepared && !last_release);
      released    <= job_pop ? 4'd0 : report_segment;
      dropped     <= job_pop ? 4'd0 : report_queue_drop;
    end
  end

  // the batch's report, once its releases are out
  assign report_valid      = job_pop;
  assign report_stats      = head.stats;
  assign report_slot_full  = 8'(head.slot_full);
  // a batch's job releases up to all eight entries, so each count holds 0 to 8
  assign report_segment    = released + {3'd0, push && !queue_full};
  assign report_queue_drop = dropped + {3'd0, push && queue_full};

  assign busy = (job_count != 3'd0);

endmodule
