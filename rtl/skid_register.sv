module skid_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             load_output;
  logic             load_skid;
  logic             output_clk;
  logic             skid_clk;

  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;
  assign load_output = (push && (!out_valid || pop)) || (pop && skid_valid);
  assign load_skid = push && out_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= push || skid_valid || (out_valid && !pop);
      skid_valid <= load_skid || (skid_valid && !pop);
      in_ready <= accept && !(load_skid || (skid_valid && !pop));
    end
  end

  // the output register is the head; words from the pins reach either register through one mux at most
  clock_gate u_output_gate (
    .clk,
    .enable(load_output || !rst_n),
    .test_enable(scan_en),
    .gated_clock(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  clock_gate u_skid_gate (
    .clk,
    .enable(load_skid || !rst_n),
    .test_enable(scan_en),
    .gated_clock(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
