module reset_sync #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic synced_n,
  output logic rst_n
);

  logic [DEPTH-1:0] stage;

  sync_cell u_sync (
    .clk,
    .d(rst_pin_n),
    .q(synced_n)
  );

  // distribution registers
  always_ff @(posedge clk) begin
    stage[0] <= synced_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_n = stage[DEPTH-1];

endmodule
