module segment_queue
  import spb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [61:0] push_data,
  output logic        full,

  output logic        seg_valid,
  output logic [61:0] seg_data,
  input  logic        seg_ready
);

  localparam int RING = QUEUE_ENTRIES - 1;

  // the head sits in the output register, the rest in a ring of seven
  logic [61:0]        ring [RING];
  logic [RING-1:0]    ring_enable;
  logic [2:0]         ring_head;
  logic [2:0]         ring_tail;
  logic [2:0]         ring_fill;
  logic               pop;
  logic               refill;
  logic               accept;
  logic               bypass;
  logic               ring_write;

  assign full       = (ring_fill == 3'(RING)) && seg_valid;
  assign pop        = seg_valid && seg_ready;
  assign refill     = !seg_valid || pop;
  assign accept     = push && !full;
  assign bypass     = accept && refill && (ring_fill == 3'd0);
  assign ring_write = accept && !bypass;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(RING - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_fill <= '0;
    end else begin
      if (refill) begin
        seg_valid <= (ring_fill != 3'd0) || accept;
      end
      if (refill && (ring_fill != 3'd0)) begin
        ring_head <= advance(ring_head);
      end
      if (ring_write) begin
        ring_tail <= advance(ring_tail);
      end
      ring_fill <= ring_fill + {2'd0, ring_write} - {2'd0, refill && (ring_fill != 3'd0)};
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((refill && ((ring_fill != 3'd0) || accept)) || rst),
    .test_enable (scan_en),
    .gated_clock (output_clk)
  );

  always_ff @(posedge output_clk) begin
    seg_data <= (ring_fill != 3'd0) ? ring[ring_head] : push_data;
  end

  for (genvar q = 0; q < RING; q++) begin : g_entry
    logic        entry_clk;
    logic [61:0] entry;

    assign ring_enable[q] = ring_write && (ring_tail == 3'(q));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_enable[q] || rst),
      .test_enable (scan_en),
      .gated_clock (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring[q] = entry;
  end

endmodule
