`timescale 1ns/1ps
module power_dump_tb;

  spb_tb tb ();

  // the pins of every cell of the block, the tiles' included, through one window of the workload
  string file;
  int    from_ns;
  int    to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%d", from_ns)
        || !$value$plusargs("dump_to_ns=%d", to_ns)) begin
      $error("power_dump_tb needs +dump_file, +dump_from_ns and +dump_to_ns");
      $finish;
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(3, tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule
