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

  // each feeder's ready register and the enable of the root clock gate in front of it
  localparam int FEEDERS = 10;
  logic [FEEDERS-1:0] root_enable;

  assign root_enable = {
    tb.dut.\u_rpc_feeder1.u_root_gate.u_icg .ENA | tb.dut.\u_rpc_feeder1.u_root_gate.u_icg .SE,
    tb.dut.\u_rpc_feeder0.u_root_gate.u_icg .ENA | tb.dut.\u_rpc_feeder0.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder7.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder7.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder6.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder6.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder5.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder5.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder4.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder4.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder3.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder3.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder2.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder2.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder1.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder1.u_root_gate.u_icg .SE,
    tb.dut.\u_dt_feeder0.u_root_gate.u_icg .ENA | tb.dut.\u_dt_feeder0.u_root_gate.u_icg .SE
  };

  function automatic string ready_name(int index);
    return index < 8 ? $sformatf("dt_ready[%0d]", index) : $sformatf("rpc_ready[%0d]", index - 8);
  endfunction

  // sampled on the falling edge, where the gates' latches are open and every register output has
  // settled, so the values are those that the bench's check and the gates see at the next rising edge
  logic [FEEDERS-1:0] enable_known;
  bit                 in_reset;

  initial in_reset = 0;

  always @(negedge tb.core_clk) begin
    if (!tb.core_rst_n) begin
      if (!in_reset) begin
        $display("CORE RESET from cycle %0d", tb.core_reset_fall);
        enable_known = '0;
      end
      for (int index = 0; index < FEEDERS; index++)
        if (!enable_known[index] && !$isunknown(root_enable[index])) begin
          enable_known[index] = 1;
          $display("ROOT GATE %s enable known at cycle %0d", ready_name(index), tb.cycle);
        end
      if (tb.cycle - tb.core_reset_fall >= 3 && (tb.dt_ready !== 0 || tb.rpc_ready !== 0 || tb.sp_valid !== 0))
        $display("RESET OUTPUTS at cycle %0d: dt_ready %b rpc_ready %b sp_valid %b", tb.cycle, tb.dt_ready,
                 tb.rpc_ready, tb.sp_valid);
    end
    in_reset = !tb.core_rst_n;
  end

endmodule
