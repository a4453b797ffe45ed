module hit_fifo #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ring_valid,
  output logic             full
);

  // the head entry is a register of its own, so that the check behind it starts at the clock;
  // the other DEPTH - 1 entries form a ring, and a word passes the ring only into an empty head,
  // which keeps the late pop out of the push path
  localparam int RING = DEPTH - 1;
  localparam int POINTER = $clog2(RING);

  logic [POINTER-1:0]         write_pointer;
  logic [POINTER-1:0]         read_pointer;
  logic [POINTER:0]           ring_count;
  logic [RING-1:0][WIDTH-1:0] entry;
  logic                       head_free;
  logic                       ring_empty;
  logic                       from_ring;
  logic                       bypass;
  logic                       ring_push;
  logic                       head_clk;

  assign ring_empty = ring_count == '0;
  assign ring_valid = !ring_empty;
  assign head_free = !head_valid || pop;
  assign from_ring = head_free && !ring_empty;
  assign bypass = !head_valid && ring_empty && push;
  assign ring_push = push && !bypass;
  assign full = head_valid && ring_count == (POINTER+1)'(RING);

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    return pointer == POINTER'(RING - 1) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk,
      .enable((ring_push && write_pointer == POINTER'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clock(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (ring_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_ring) begin
        read_pointer <= advance(read_pointer);
      end
      if (ring_push && !from_ring) begin
        ring_count <= ring_count + 1'b1;
      end else if (from_ring && !ring_push) begin
        ring_count <= ring_count - 1'b1;
      end
      head_valid <= from_ring || bypass || (head_valid && !pop);
    end
  end

  clock_gate u_head_gate (
    .clk,
    .enable(from_ring || bypass || !rst_n),
    .test_enable(scan_en),
    .gated_clock(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_empty ? push_data : entry[read_pointer];
  end

endmodule
