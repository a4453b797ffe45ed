// the model carries the kit cell's name, which the file name cannot
/* verilator lint_off DECLFILENAME */
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
/* verilator lint_on DECLFILENAME */
