module hit_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk,
    .ce_in(enable)
  );

endmodule
